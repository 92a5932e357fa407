ECO 1: strict threshold compare
===============================

Release 1.1 changes one bit of behaviour. The state bit becomes strict, so ``res_state`` is 1 when the
tone's 32-bit integral is greater than the window's threshold, both signed (``integral > threshold``).
Release 1.0 set it on ``integral >= threshold``. Ports, pins, register map, latency, result bus timing,
the double-buffered thresholds, the banks and the drain stay as they are. At the limits this means that a
threshold of 2,147,483,647 gives 0 for every integral, and a threshold of -2,147,483,648 gives 1 for every
integral except -2,147,483,648 (saturated or reached exactly), so no threshold forces the bit to 1 any more.

The RTL is frozen, so the new rule is made as an ECO on release 1.0's final routed database, and nothing
outside the compare moves. The RTL, model and testbench of release 1.0 stay unchanged, and ``make`` rebuilds
release 1.0's database and views from them. The change is kept in ``eco/eco1/``, outside the build and CI. It
runs at release 1.1's commit (30fc92a), where these files stand in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/eco1/strict_compare.patch``
     - the RTL, model and testbench change, applied by make to a copy of the sources in ``build/eco1/src``
   * - ``eco/eco1/find_patch.py``
     - the netlist patch, from the patched copy's synthesis and the routed layout
   * - ``eco/eco1/strict_compare.tcl``
     - the ECO stage on the routed database
   * - ``eco/eco1/eco.mk``
     - the make targets, from the patched copy to the views of release 1.1

Which logic changes
-------------------

The kernel that ECO 1 describes is that of releases 1.1 to 1.5, whose ``u_kernel.integral`` and
``u_kernel.addend`` registers release 1.6 removed (the physical design notes, Registers that no port needs).

The change reaches one register, ``u_kernel.res_state``. Its D input is a 32-bit signed compare of the
``u_kernel.integral`` register with the threshold that ``integral_tone`` and ``integral_parity`` select
from the twelve 32-bit threshold copies (two parities of six tones). Everything in that fan-in cone, from
those registers' outputs to the D pin, may change. Nothing else may, since no other register reads the
compare. The result register's clock gate is enabled by ``integral_result``, which is outside the cone,
and the register's scan connections are not part of its D input.

How the patch is found
----------------------

No tool derives a gate-level patch from an RTL change, so we let synthesis make the new logic and take
from it only what differs. The patched copy of the sources is synthesized with the same script and
settings as release 1.0. ``eco/eco1/find_patch.py`` then walks back from ``res_state``'s D pin in the patched
netlist and in the routed layout, up to registers, memories and ports, and gives every net of both cones a
structural key. A register's output is keyed by its instance name, which synthesis keeps, and its pin,
so ``Q`` and ``Q_N`` never pair. Buffers and inverter pairs are
transparent, drive strengths are ignored, and inputs that a cell's function lets swap (``A1`` and ``A2`` of
an ``a21oi``, say) are sorted. Two nets with equal keys are the same function of the same registers, so
this matching cannot pair logic that differs, although it can miss logic that is equal in another form.

Starting at the new D input, every net of the patched cone whose key already exists in the layout reuses
that net, the first found among the outputs of the old cone's cells, so a buffered copy of a register
output is taken before the register's own net. A constant reuses the net of one of the layout's tie cells. The others get a copy of their driving cell from the patched netlist, under a name that starts
with ``eco1_``, and the walk goes on through that cell's inputs. ``res_state``'s D pin then moves to the
new net, and every cell of the old cone whose outputs have lost all their loads is removed, repeated until
none is left. A port counts as a load, and only cells of the old cone can go. A register of the patched
cone that the layout lacks stops the patch.

.. list-table::
   :header-rows: 1

   * - Cone of ``res_state``
     - Cells
   * - release 1.0, synthesis
     - 436
   * - patched copy, synthesis
     - 432, of which 263 are logic of release 1.0
   * - release 1.0, routed layout
     - 453 (the same logic with the layout's buffers and sizes)
   * - cells added by the patch
     - 169
   * - cells removed by the patch
     - 188

The threshold selection is mostly kept. Synthesis builds a different comparator for ``>``, so the
comparator and the last stages of the selection are new. The patch also names 250 existing nets that gain
or lose pins (register outputs and selection nets that feed the new comparator, and inputs of removed
cells).

Where the new cells go
----------------------

Each new cell starts at the centre of the pins that it connects. A centre that falls on a memory or its
20 um halo moves to the nearest edge of the halo, so that a chain of new cells stays on one side of the
weight memory instead of zig-zagging round it. Only the new cells are then legalized: every cell of
release 1.0 is locked, filler is taken out, and the detailed placer finds the nearest free sites, in the
gaps of the removed cells and where filler was. Sites under the Metal1 and Metal2 wires of nets that keep
their pins are blocked for this step, because a new pin under such a wire could only be reached by moving
that wire. The filler goes back afterwards with its own names and places wherever no new cell landed, and
new filler (``eco1_fill_*``) fills the gaps that are left. The stage stops if a new cell connects to no
placed cell. The halo rule sends each cell to its own nearest edge, so a chain whose centres straddle the
memory's middle can still split, which the compare stage's slack after routing shows.

Timing
------

The new comparator comes from synthesis sized for its estimate of the layout, and its cells now sit round
the weight memory, where release 1.0's comparator had been sized by the layout's repairs. The stage
therefore repairs setup on the new logic alone, with every cell of release 1.0 and every net that keeps its
pins marked dont-touch, and with those cells locked, so that repair only sizes and buffers the new logic.
It aims at 0.5 ns of setup slack on the estimated wires, because routing round held wires costs the
compare stage 0.2 to 0.5 ns against the estimate. The repairs of slew, capacitance and fanout also run,
since the register outputs and selection nets that feed the new comparator gain loads. Hold of the new
paths is not repaired, and the stage prints the endpoint's hold slack at the fast corner next to its setup
slack. Release 1.0's final stage then times the whole block on extracted parasitics at both corners, and
the sign-off judges setup and hold in both modes.

Our estimate is that repair adds about 50 cells, buffers on the comparator's chain and on the nets that
gain loads, so the ECO adds about 220 cells. Resizing a new cell adds none.

Routing
-------

The wires of every signal net whose pins change are deleted, and an incremental global route gives those
nets new guides. The detailed router moves wires that are in its way, so while it runs, the wires of every
other net are held as special wiring of their net, which the router never moves, and afterwards they are
given back to their nets unchanged. Special wiring keeps only the layers' spacing, though, and held that way
the clock trunks got new wires at normal spacing beside them. The 37 clock nets with the tree's
non-default rule therefore stay ordinary nets, whose wider spacing the router keeps, and the stage prints
how many of them the router moved (none). The router's checker, the wiring trace and the antenna check must
then find nothing, or the stage fails. The router cures antenna violations itself with metal bridges, and
the block has no diodes that a removed net could leave behind. The supplies of new cells are connected by
the global connections and checked.

The stage writes the ECO's routed database, ``build/eco1/flow/5_2_route.odb``. Release 1.0's final stage
(extraction and the corner parasitics) and its views script then run on it unchanged, from a folder whose
``build/flow`` and ``build/views`` are the ECO's, and write the final database, GDS and the views of
release 1.1.

Frozen design and the ECO's targets
-----------------------------------

The sign-off configuration ``signoff/readout_eco1.toml`` holds the same locked limits as release 1.0,
the die area included, and the same supply feed points. Its frozen table starts from release 1.0's final
layout and keeps ports, pin shapes, pin order, outline, clock tree and placement. The cells that the patch
removes are listed under ``except``, from the ECO stage's own list (``make eco-removed-list`` writes
``signoff/readout_eco1_removed.toml``, and the sign-off holds the committed file equal to the one built).
The frozen check leaves filler out of its comparison and fails on filler names in the list, so the filler
that new cells replaced is not listed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (twice the estimate)
   * - ``cells_added``
     - 169 from the patch and about 50 from repair: 220
     - at most 440
   * - ``cells_removed``
     - 188
     - at most 376
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 219 new nets, 250 nets with new or lost pins and 188 removed nets: 657
     - at most 1,314

The frozen check counts a removed net as rerouted, and a held net whose wires came back in another form
would count too, so ``nets_rerouted`` at exactly the sum of new, changed and removed nets shows that every
other wire stayed.

Checks of release 1.1
---------------------

``equiv`` proves the ECO's final netlist equal to the patched copy's synthesis, and ``rtl`` compares it
with the patched RTL. The testbench, coverage and mutants run on the patched sources, with directed tie
cases at both threshold copies, several tones and both saturation limits (``+test=ties``). The project's
own checks run on the ECO's layout as on release 1.0's: floorplan and scan, scan shift through all eight
chains, outputs after reset in four states, broadcast fanout, clock trees and the views read back.

ECO 2: invalid-sample flag in the drain header
==============================================

ECO 2's patch and stage are kept in ``eco/eco2/``, outside the build and CI. They run at release 1.2.1's commit
(81432f5), where they stand in ``eco/`` beside the ECO's sign-off configuration. From release 1.3 the flag is in
the RTL, model and testbench as the patch made them.

Release 1.2.1 sets bit 16 of the drain header word to the bank's invalid-sample flag, which is 1 when at
least one sample of the bank's windows was taken as zero because ``adc_valid`` was low (the specification,
Trace drain, gives the cases). Nothing else changes: ports, register map, latency, result bus, drain timing
and frame length. Release 1.2's base layers are fixed, so the change is made with its spare cells and new
metal only. Release 1.2's RTL, testbench, model and flow stay in the tree unchanged, and ``make`` still
rebuilds release 1.2.

The RTL change
--------------

The change is one patch, ``eco/eco2/invalid_flag.patch``, of the RTL, the model, the testbench and
``design.json``, which ``make`` applies to a copy in the build folder. It adds three registers on ``clk``
with the core reset, all resetting to 0, and keeps every existing register:

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
     - Next state
   * - ``u_window.bank_invalid``
     - the bank whose windows are arriving has taken an invalid sample
     - ``(bank_invalid | invalid_sample) & ~(last & tag_last_shot)``
   * - ``u_window.last_bank_invalid``
     - the last bank to end had one
     - ``bank_invalid | invalid_sample`` when ``last & tag_last_shot``, else held
   * - ``u_drain.frame_invalid``
     - flag of the frame being sent
     - ``last_bank_invalid`` when ``bank_done``, else held

Header bit 16 is ``frame_invalid``, so ``push_word[16]`` becomes ``slot_header[2] ? frame_invalid :
sum_rd_i[slot_bank[2]][16]``. ``last`` is high for the cycle after a window's last sample and
``tag_last_shot`` is the window's last-shot tag, the bit on which the averager completes a bank, so the
flag's bank boundaries are the averager's. The last sample's ``invalid_sample`` is high in the same cycle as
``last``, so it counts in the ending bank and not in the next. ``frame_invalid`` loads 8 to 15 cycles after
``last_bank_invalid``, on the same edge as the other header fields, and the next bank can end no sooner
than 16 cycles after the last, so the flag is taken before it changes (3 cycles of margin at 6 tones, 1 at
8). A dropped bank raises no ``bank_done``, so its flag never reaches ``frame_invalid`` and is overwritten
when the refilled bank ends. A core reset clears all three.

Which logic changes
-------------------

The cone that changes is the three new registers' inputs and the loads of ``push_word[16]``: the D pins of
the four ``u_drain.g_buffer[*].word[16]`` registers and the gate in front of ``drain_data[16]``. The
patched copy, synthesized the same way as release 1.2, is the ECO's ``files.synth``; in it the new logic is
3 registers and 8 gates, and ``push_word[16]`` changes form.

How the patch is found and built
--------------------------------

The patched copy, synthesized as release 1.2 is, has 4,976 registers against release 1.2's 4,973: the three
above, with 8 gates of new logic before them, and header bit 16's gate in a new form. The stage finds the
signals that the new logic reads by their registers in the routed layout (``u_window.last``,
``u_window.tag_last_shot``, ``u_window.invalid_sample``, ``u_averager.bank_done``, ``u_drain.slot_header[2]``)
and ``push_word[16]`` as the net on the D pin of ``u_drain.g_buffer[0].word[16]``, which reaches the four
FIFO entries and the output register of bit 16. The synthesis's own gates cannot be used, since a
metal-only change has only the spare clusters' cells, so the stage builds each new function from spare
cells by a fixed mapping:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``bank_open = ~(last & tag_last_shot)``, ``bank_end = ~bank_open``
     - ``nand2``, ``inv1``
   * - ``open_clear = ~(invalid_sample | bank_invalid)``, ``open_flag = ~open_clear``
     - ``nor2``, ``inv0``
   * - ``bank_invalid`` D ``= ~(bank_end | open_clear)``
     - ``aoi21`` with both AND inputs on ``bank_end``
   * - ``last_bank_invalid`` D ``= bank_open ? last_bank_invalid : open_flag``
     - ``mux2``
   * - ``frame_invalid`` D ``= bank_done ? last_bank_invalid : frame_invalid``
     - ``mux2`` of the second cluster
   * - ``push_word[16] = ~(~((slot_header[2] & frame_invalid) | old))``, old being the net of release 1.2
     - ``aoi21`` and ``inv0`` of the second cluster
   * - the three registers
     - ``dff0`` and ``dff1`` of the first cluster, ``dff0`` of the second

The two window strobes feed only the ``nand2``, so each gains one load. Since ``push_word[16]`` is 0 in every
header slot of release 1.2, the OR with ``slot_header[2] & frame_invalid`` leaves the data words as they are.
A net that already drives 8 loads is tapped where its buffer tree still has a free load, nearest the spare
that reads it.

The clusters are found by query. The window-side cluster is the one nearest the three window registers, and
the drain-side one the one nearest the gate of bit 16 and its five loads, whose path from the sum memories
is the longest that the change touches. For each, the distance from the cluster's flop to its nearest free
clock leaf counts four times, since that wire loads the leaf and slows the clock edge at its other registers,
while a data wire has most of the cycle. On release 1.2's layout the stage takes
``spare_05`` for the window side and ``spare_02`` for the drain side; every place is in
``views/readout_spares.csv``.

Clocks, resets and scan of the used flops
-----------------------------------------

Each used spare flop takes its clock from the nearest leaf net of the ``clk`` tree that drives flip-flops
alone, fewer than 8, with only buffers between it and the ``clk`` pin, and its reset from the nearest leaf of
the core reset tree, each of which keeps a free load. A net that feeds clock gates lies higher in the tree:
the first trial took two such nets and clocked its flops 0.5 ns before the other registers. Release 1.2's
tree fills most leaves to 8, so free leaves are sparse. In a trial with the clusters chosen near their
registers alone, the nearest free leaves lay 380 to 700 um away, and the long clock wires slowed the edge at
15 clock pins to 184 ps at the typical corner, over sign-off's 150 ps. Weighting the leaf distance chose
clusters whose flops lie 79 to 114 um from their leaves. The clock-tree report gives the skew before and
after, and the sign-off times every path of the touched leaves.
The clock tree's cells and places stay, and the three flops join its sinks, so the frozen check keeps
``clock_tree`` with these three flops under ``except``. A later base layout should leave a free load on a
leaf near each cluster, as the reset trees do.

The used flops stay out of the scan chains: their ``SCD`` and ``SCE`` stay on their cluster's tie.
Joining a chain would take a free load of a ``scan_en`` net near each flop, which the stage would first have
to find, and would cut a chain between two neighbours and reroute both their wires. Release 1.2.1 therefore
loses scan coverage of the three registers and the nine spare gates that build their logic, and the chain
lengths stay those of release 1.2.

Timing
------

Every new path starts and ends within one ``clk`` cycle of 8.70 ns and crosses at most about 500 um, so the
slow corner leaves several nanoseconds, and no spare buffer was needed. Hold at the fast corner is the risk
on the short paths from ``frame_invalid`` and ``last_bank_invalid`` into the next register and on header bit
16's gate, whose wires got shorter delays than the old gate. ``make eco-timing`` gives setup and hold at the
three new registers and the five moved endpoints in both releases. No new cell and no resize is allowed,
so a miss would have to be mended with a cluster's ``buf_1`` or inverters, and one that spares cannot mend
fails the sign-off.

Routing and the estimate of rerouted nets
-----------------------------------------

The stage detaches the used spares' pins from their tie nets, connects them, and routes only the nets
whose pins changed, with every other net's wires held as special wiring, as ECO 1 did. The spares' outputs
were open in release 1.2, so other nets' Metal1 and Metal2 wires may cover them, and those nets are routed
anew as well. The estimate of nets rerouted, made before the first run of the stage: the 11 new nets between
spare cells, the 8 tie nets that lose pins (4 a cluster), the 5 existing nets that gain a load, the net of
``push_word[16]`` and the new net that takes its 5 loads, the 3 clock leaf nets and the 3 reset leaf nets,
about 32 in all, and up to 4 more for buffers on long wires. The goal is twice that, ``nets_rerouted`` at
most 72. The nets over the used spares were not in the estimate; the run record gives their count.

Frozen design and sign-off
--------------------------

``signoff/readout_eco2.toml`` includes the locked limits, the feed points and the common settings, and has
its own record row. Its ``[frozen]`` table starts from release 1.2's final DEF and keeps ports, pins,
pin_order, outline, placement, base_layers and clock_tree, with the three used flops under ``except`` for
``clock_tree``. Its goals are ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0
and ``nets_rerouted`` at most 72, set before the first ECO run. ``equiv`` proves the ECO's netlist equal to
the patched copy's synthesis and ``rtl`` compares it with the patched RTL. The bench, coverage and mutants
run on the patched sources, whose directed test ``+test=invalid_flag`` covers every case of the
specification and fails on release 1.2's RTL.
