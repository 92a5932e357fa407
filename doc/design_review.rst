Design review
=============

The plan was reviewed before any design work, in a review that had no part in the plan and was given only
the requirements and the plan. Each finding below is a failing case that the review could show. A second set
of cases (S1 to S3) came from a later reading of the plan, a third (C1 to C3) from closing the block
against the chip's conditions, and a fourth (E1 to E14) from a separate review of the plan of ECO 1
(doc/eco.rst), given only the requirements, the specification and that plan, a fifth (B1 to B9) from a
separate review of release 1.2's plan for spare cells and reset trees (the physical design notes), given only
the requirements, the specification and those sections, a sixth (G1 to G8) from a separate review of the
plan of ECO 2 (doc/eco.rst), given only the requirements, the specification and that plan, and a seventh (H1 to
H10) from a separate review of the 130 MHz grade's plan (the physical design notes), given only the
requirements, the specification and those notes. One more case (J1) is a fault of the testbench itself, found
when its ``backpressure`` run failed at 7.69 ns in the sign-off of release 1.3. An eighth set (K1 to K7) came from
a separate review of release 1.4's power plan (the physical design notes, Power), given only the requirements and
that plan, and a ninth (D1 to D5) from a separate review of the plan of the eight-lane derivative ``readout8``
(the physical design notes, Eight-tone derivative), given only the requirements and the plan. A tenth set (E15 to
E22, numbered on from ECO 1's) came from a separate review of release 1.6's area plan (the physical design notes,
Area recovery), given only the requirements and the plan, and an eleventh (Q1 to Q9) from a separate review of the
plan of the short-window derivative ``readout_short`` (the specification, Window depth, and the physical design
notes, Short-window derivative), given only the requirements and the plan. A twelfth set (Q10 to Q19) came from a
separate review of the plan of ``readout8_130``, the eight-lane block at 130 MHz (the physical design notes,
Eight-tone derivative at 130 MHz), given only the requirements, the specification and the plan. The test column
names the testbench run (``+test=NAME``) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back windows with a threshold written during window w: the settings switched when window
       w+1's first sample was taken, while window w's state bits were still being computed, so all of
       them used the new threshold. A window-length change at a bank start sent the old bank's last
       point into the new bank as a first-shot write.
     - serious
     - Every point carries a tag with its window's settings. Thresholds are double-buffered by window
       parity, and window length and tone count travel in the tag, so each unit switches when the next
       window's first point reaches it.
     - ``boundary``: a threshold change at every window boundary of back-to-back 2-point windows, and
       window length 64, 2, 64 at bank starts
   * - R2
     - The ring-to-core FIFO was reset one side at a time. A ring reset alone dropped the Gray write
       pointer from 0111 to 0000, so the core could see 0100 and apply stale entries. A core reset alone
       replayed entries, and writes that arrived during a core reset were applied after it.
     - serious
     - Either reset empties both sides through a flush request that is synchronized into the other
       domain and held until acknowledged. Until both sides are out of reset the ring node discards and
       counts writes to the block.
     - ``resets``: each reset alone in a write burst and in back-to-back windows, with a ring write and
       a window strobe in the first cycle after release
   * - R3
     - The drain read the whole bank. With 2-point windows at six tones and 16 shots a bank fills in 256
       cycles and its drain takes over 512, so two banks of three were dropped.
     - serious
     - The drain reads only the used words, with the window length and tone count latched with the bank.
     - ``workload`` (``overrun_count``) and ``boundary``
   * - R4
     - The drain's two-entry skid buffer was shallower than its read loop, so a word was lost when
       ``drain_ready`` fell, and reading only with room halved the rate.
     - serious
     - Reads are issued against credits of an output FIFO deep enough for the whole loop, and draining
       ends when the last read is issued.
     - ``backpressure`` and the ``random`` runs, with random ``drain_ready``, and ``workload``
       (``overrun_count``)
   * - R5
     - With the plan's estimates the lane-count rule picked seven lanes, so the last tone came at 16
       cycles with no margin, 17 at eight lanes, and at eight lanes the weight memory had no free slot.
     - serious
     - ``tone_count`` packs the active tones into the first slots, so six active tones meet the latency
       limit whatever ``TONES`` is. The FIFO depth, the weight-write rate at each tone count and the
       dropping of weights that find the queue full are specified.
     - ``workload`` latency figures, and ``weights``, a full weight load during back-to-back windows at
       ``tone_count = TONES``
   * - R6
     - The weight memory turned by 90 degrees put its pins toward the die edge, laid its Metal4 supply
       straps parallel to Metal5, and took 457 um of the 570 um band.
     - serious
     - ``u_weights`` is placed unrotated against the east edge at mid-height with its pins facing south.
     - the grid stage's strap check, and ``make check`` (orientation, pin sides) in CI and on S3's routed
       block
   * - R7
     - With writes landing two or three cycles after the read, at eight tones slot 7's add and the next
       frame's slot 0 first-shot write reached port B in the same cycle.
     - serious
     - Every point is written exactly 5 cycles after its slot, first shot included.
     - ``backpressure`` at ``tone_count = TONES`` with back-to-back 2-point windows and bank swaps, and
       the averager's port assertions
   * - R8
     - The die counted the halos outside the die, so utilization would come out near 51.6%.
     - moderate
     - Halos count as their union clipped to the die.
     - ``make check`` utilization on S3's routed block
   * - R9
     - The quarter-wave table was not defined: with ``sin(2 pi k / 256)`` and a mirrored index, index 127
       read entry 0 instead of 13, and index 64 had no entry.
     - minor
     - Half-step samples ``sin(2 pi (k + 1/2) / 256)``. The specification lists all 64 values.
     - ``table``: all 256 phase indices against the model, with saturated points and integrals
   * - R10
     - 2-point windows start every 139 ns, 7 ring cycles, so a copy taken at a window start could hold
       half of a new 24-bit increment.
     - minor
     - A register reaches the core only when its frame's last word has arrived.
     - ``timing``: an increment rewritten during back-to-back windows
   * - R11
     - Register fields could hold illegal values: a length of 65 mapped point 64 onto the next tone's
       point 0, zero shots never completed a bank, and the plan gave two rules for when the length changes.
     - minor
     - Clamping as the interface description states, legal reset values, window length only at a bank
       start.
     - ``illegal``: 0, 1, 65 and 127 points, 0 shots, tone counts 0 and ``TONES + 1``
   * - R12
     - A core reset asserted near an edge during a weight write could change the macro's control pins
       inside its setup and hold window.
     - minor
     - The wrappers drive MEN, WEN and REN from flip-flops whose reset is synchronous.
     - the wrappers' structure, held by the sign-off's ``rtl`` check in S3, and a core reset during a
       weight load in ``resets``
   * - R13
     - About 260 macro inputs need 0.7 to 0.9 ns more hold at the slow corner, up to 8,500 um2 of delay
       cells that were not in the cell estimate.
     - minor
     - Counted in the estimate.
     - S3 ``slack``: hold at the slow and fast corners in both modes
   * - R14
     - 32 of 40 VDD straps of the 2-port memory are 47 um stubs at the pin edge, so a fixed-pitch Metal5
       grid reaches them only by chance.
     - minor
     - A VDD and VSS pair of Metal5 straps at a fixed offset from each memory's pin edge, placed by query.
     - the grid stage's strap check, and S3 ``grid`` and ``ir``
   * - S1
     - After a live window-length change the host could not tell whether the next bank was 384 or 12
       words long, since the drain carried no header, last flag or length. A dropped bank moved the
       change again.
     - serious
     - Each bank's frame starts with a header word holding the bank sequence number, shots, window
       length and tone count. The header takes one FIFO credit and is counted in the smallest shot count.
     - ``boundary`` (window length 64, 2, 64), with the host side of the bench finding the frames from
       the headers alone
   * - S2
     - A ring reset alone could write garbage or stale entries into the running core: an asynchronously
       crossed reset cleared the read pointer mid-pop, and a synchronized one let the cleared write
       pointer arrive one cycle before the flush.
     - serious
     - The flush request is synchronized into the surviving domain and held until acknowledged, accesses
       there stop first, and the pointers cross through two more stages than the flush request.
     - ``resets``. The race itself does not show in zero-delay simulation, so the crossing structure is
       held by the sign-off crossing check
   * - S3
     - At eight tones during back-to-back windows a weight write at the head of the FIFO waited for a free
       slot forever, and every register write behind it, including a lower ``tone_count``, never arrived.
     - serious
     - Weight writes leave the FIFO into a weight queue of their own and are dropped and counted when it
       is full, so register writes always proceed.
     - ``weights``: a weight write followed by a threshold and a ``tone_count`` write at the highest tone
       count
   * - C1
     - The floorplan sized the die from each netlist's cell area, so a rebuild after any later change
       would have moved the outline under the chip.
     - serious
     - The outline frozen with the RTL is a fixed setting. The floorplan reports the utilization that
       results, and the floorplan check holds the die to the outline.
     - ``make check`` (outline) in CI and on S3's routed block, and its bad input, a die one row taller
   * - C2
     - The drop check fed the grid at every TopMetal1 pin shape, which no chip does, so 0.081% said
       little about the block's share of the 2%.
     - moderate
     - The sign-off feeds the grid only where the chip's TopMetal2 straps cross the TopMetal1 pins, and a
       goal holds the block to 0.5%.
     - S3 ``ir`` and ``goals``
   * - C3
     - The outputs were timed at 10 fF, under 100 um of wire, while the result bus and the drain reach the
       feedback controller and the host link over the chip's routes, all from 1x buffers.
     - moderate
     - Each port group is timed at the load of its route and receiver, and the output stages are sized for
       it.
     - S3 ``sdc`` (the loads) and ``slack``, ``electrical`` at those loads
   * - E1
     - A tie (integral = threshold = 1000) gives 0 in release 1.1, while the specification and the interface
       description still said ``integral >= threshold``. The plan also said that only a saturated integral
       of -2,147,483,648 gives 0 against a threshold of -2,147,483,648, but an unsaturated integral can reach
       that value exactly.
     - serious
     - The specification, the interface description and the integration notes give the rule of each
       release, the limits by value, and the fact that no threshold forces the bit to 1 in release 1.1.
     - ``ties`` on the patched sources (X2 ``bench``), and ``make eco-ties-on-1.0`` (T1), where it fails
   * - E2
     - If the old logic read a register's inverted output while the new logic reads the true one, a key by
       register name alone would reuse the wrong net and invert the sign bit.
     - moderate
     - Register outputs are keyed by instance and pin, so ``Q`` and ``Q_N`` never pair. A register of the
       patched cone that the layout lacks stops the patch.
     - X2 ``equiv`` and ``rtl``
   * - E3
     - New cells that connect only to other new cells have no placed pin to start from, and cells whose
       centres straddle the weight memory's middle go to opposite sides of it.
     - moderate
     - The centres are computed over eight rounds, so such cells take their neighbours' places, and the
       stage stops if one is left unplaced. The split is left, and shows in the compare stage's slack.
     - X2 ``slack``: compare stage +0.49 ns at the slow corner after routing
   * - E4
     - Hold of the new paths is neither repaired nor checked, and the sign bit reaches the D pin through
       few gates, captured behind the result register's clock gate.
     - moderate
     - The stage prints the endpoint's hold slack, release 1.0's final stage times hold at both corners on
       the extracted layout, and the sign-off judges hold in both modes. No repair was needed.
     - X2 ``slack``: hold +0.072 ns overall; the compare endpoint +0.34 ns at the fast corner
   * - E5
     - A path repaired to 0.5 ns on estimated wires that loses 0.5 ns in routing ends at 0, and nothing is
       timed after routing inside the stage.
     - moderate
     - The final stage times the routed layout at both corners and prints its worst slacks, and the
       sign-off judges them. The 0.5 ns aim was set from trial runs that lost 0.2 to 0.5 ns.
     - X2 ``slack``: setup +0.49 ns
   * - E6
     - A rerouted net may break an antenna ratio with no repair step, and a diode of a removed net would
       be left behind.
     - moderate
     - The router cures antennas with metal bridges as it routes, the stage fails on any antenna
       violation, and the block has no diodes.
     - X2 ``antenna``, and the stage's antenna check (0 violations)
   * - E7
     - The ``except`` list comes from the stage that removes the cells, so a wrong removal could pass the
       frozen check.
     - moderate
     - Only cells of the old cone whose outputs drive nothing, ports counted as loads, can be removed.
       A wrong removal changes function, which ``equiv`` and ``rtl`` would show.
     - X2 ``frozen``, ``equiv``, ``rtl``
   * - E8
     - A constant input of the new logic has no key and no cell to copy, so its pin would float.
     - minor
     - Constants reuse the net of one of the layout's tie cells, and the patch stops if there is none.
     - not exercised: the patched cone has no constant input
   * - E9
     - Taken literally, the supply nets are nets whose pins change, so their wires would be deleted.
     - minor
     - Only signal nets are rerouted and held. The supplies are joined by the global connections.
     - X2 ``grid`` and ``lvs``
   * - E10
     - Of several nets with equal keys the plan does not say which is reused. The register's own net
       could take dozens of new loads while its buffer is swept.
     - minor
     - A buffered copy from the old cone is taken first, and fanout repair runs on the nets that gain
       loads.
     - X2 ``electrical``
   * - E11
     - Nothing checks that the held wires come back unchanged.
     - minor
     - ``nets_rerouted`` counts every net whose wires changed, so a figure equal to the sum of new, changed
       and removed nets shows that all others came back.
     - X2 ``frozen``: 654 = 216 + 250 + 188
   * - E12
     - The estimates did not say whether repair sizes add cells, nor whether the frozen check counts
       removed nets as rerouted.
     - minor
     - The plan counts buffers only, and counts removed nets as the check does.
     - X2 ``goals``
   * - E13
     - The tie cases cover only some tones, so a wrong threshold copy for another tone and parity would
       pass.
     - minor
     - None in this release. ``ties`` covers tones 0 to 3 in both parities, with thresholds changed at
       every window boundary, and ``boundary`` covers copies written during a window. Tones 4 to 7 rely
       on the random tests, which almost never meet a tie.
     - ``ties``, ``boundary``; listed as open in runs/eco1.rst
   * - E14
     - The plan left out the reason for an RTL change after freeze, the review record, the run record, a
       testbench run on the ECO's netlist and how ``make signoff`` and CI take the ECO in.
     - minor
     - The RTL in ``rtl/`` is not changed, the change is a patch in ``eco/``. The review, the run record
       and the README cover the ECO. The sign-off's gate simulation runs the testbench on the ECO's
       netlists, ``make signoff`` signs off both releases, and CI applies the patch and runs the bench.
     - X2 ``gatesim``; ``make ci`` (``eco-ci``)
   * - B1
     - The spare flops' clock pins are tied low, so the timing tools list 56 unclocked registers, and a spare
       taken into the function later needs a free, ungated load on a leaf of the ``clk`` tree.
     - serious
     - The clocks stay tied, as the spares' requirements ask. The placement stage's own check of the
       constraints leaves out exactly the spare flops' clock pins (it had stopped on them in the first trial),
       and the sign-off's ``constrained`` and ``clocks`` checks pass with them. Which leaf feeds a used spare is
       left to the change that uses it, which must state the skew.
     - T5 ``constrained``, ``clocks``; S6
   * - B2
     - The plan had removal backwards: it is a hold check, so a faster reset tree takes slack from it, and
       shift mode was not stated.
     - serious
     - The text is corrected. In shift mode the constraints leave the resets without a hold relation (the
       tester holds them through shift), so there is no removal check there. Functional removal at every
       corner is read from the sign-off.
     - S6 ``slack`` (removal and recovery by mode and corner, in the release record)
   * - B3
     - The budget left out the reset trees' area, and ``buf_4`` leaves would have put the routed block about
       0.13 points from the band's ceiling.
     - moderate
     - Leaves start at ``buf_2`` and grow only where the estimated transition asks for it, the trees are in
       the utilization figure, and the cluster count is the largest that leaves 0.2 points to the ceiling
       (26, trial at 56.73%).
     - ``make check`` on the routed layout; S6
   * - B4
     - The distance limits left 8 um for centres moved off a memory's halo and for registers that move after
       the spare step.
     - moderate
     - Centres within 20 um of a halo move out before the cells are made, and the limits are 200 um and
       170 um against estimates of 191 um and 159 um. The release record gives the figures reached.
     - ``make check`` (``spares/distance``); S6
   * - B5
     - A used spare joining a chain needs a free ``scan_en`` load, the nearest chain can be on the other clock,
       and a scan check that finds spares by name keeps counting a spare that has joined a chain.
     - moderate
     - ``SCE`` stays tied, as the inputs must be. A used spare joins a chain of its own clock, and the change
       states the coverage given up where no ``scan_en`` load is free. The scan checks count a flop as a
       spare only if it is named so and its ``SCD`` and ``SCE`` are on its cluster's ties.
     - ``make check`` (``scan``), scan shift on the layout's netlist
   * - B6
     - Equivalence and the structure check might not accept 56 extra registers and gates that nothing reads.
     - moderate
     - Run on the first routed trial: ``equiv``, ``rtl`` and ``structure`` pass with the spares present. The
       name of a spare taken into the function is a question for the change that uses it.
     - T5 ``equiv``, ``rtl``, ``structure``; S6
   * - B7
     - Tree buffers at centroids could land on a memory, upper nets could miss the transition limit, and
       ``dont_touch`` keeps the repairs off the trees.
     - moderate
     - Buffers are moved off the halos, leaves span at most 150 um, and every buffer is sized on estimated
       wires before it is marked. ``make clock-tree`` judges the routed trees' levels, fanout, chains and
       transitions at the typical corner.
     - ``make clock-tree``; S6 ``electrical``, ``antenna``
   * - B8
     - A metal-only change cannot add antenna diodes, and the plan was not tried against the first change
       that is meant to use it.
     - minor
     - Each cluster holds an ``sg13g2_antennanp``. A trial of the next change before release 1.2 was not
       made; that change's own plan and review take it up.
     - open
   * - B9
     - The chip team gets no spare list, and the spares' effect on test coverage and the reset ports' timing
       by mode are not in the integration notes.
     - minor
     - ``views/readout_spares.csv`` is a hand-off view held by the ``rebuilt`` check, and the integration notes
       describe the spares, their place outside the fault list and the reset constraints by mode.
     - S6 ``rebuilt``; doc/integration.rst
   * - G1
     - A spare flop clocked from a leaf below a clock gate would miss ``bank_done`` while the gate is closed,
       and a leaf far from the cluster adds tens of femtofarads of wire, not 3 fF.
     - serious
     - The stage takes only leaves that drive flip-flops alone, fewer than 8, whose path to ``clk`` passes
       buffers alone, one flop at a time, and the leaf's distance counts four times when the cluster is
       chosen. Release 1.2's leaves are mostly full: a trial that ignored the leaves put the flops 380 to
       700 um from them and slowed 15 clock pins to 184 ps, over the limit. With the weight the flops lie 79 to
       114 um from their leaves. A later base should keep free leaf loads near the clusters.
     - the ECO stage's log; ``eco-clock-tree`` before and after; sign-off ``clocks`` and ``slack``
   * - G2
     - The used flops stay out of the chains, so test patterns see them as unknown, and a release 1.2 pattern
       that loads ``slot_header[2]`` high now captures an unknown in ``word[16]``.
     - serious
     - Patterns are generated anew for release 1.2.1. The integration notes and the specification name the
       three registers as non-scan, to be modelled as unknown, with ``word[16]`` masked where they reach it.
       Joining them to chains needs free ``scan_en`` loads and is left out, and the coverage lost is stated.
     - integration notes (Test); scan checks and shift simulation on the ECO layout
   * - G3
     - The window strobes would each gain two loads, and a net already at 8 would go to 9; two flops could take
       the same reset leaf.
     - moderate
     - The strobes feed only the ``nand2``, whose inverse gives the bank end to the ``a21oi``. A net with no free
       load is tapped where its buffer tree has one, and each flop takes its leaves after the one before.
     - sign-off ``electrical``; ``eco-clock-tree`` (reset-tree fanout)
   * - G4
     - A cluster chosen near the drivers would send header bit 16's path from the sum memories on a long round
       trip.
     - moderate
     - The drain-side cluster is the one nearest the gate of bit 16 and its five loads (``spare_02``), and the
       stage reports the slack of the new and moved endpoints before and after.
     - ``make eco-timing``; sign-off ``slack``
   * - G5
     - New long nets end on small inputs, and a diode added by antenna repair would break the frozen check.
     - moderate
     - The stage runs no antenna repair; the router's check and the sign-off's find no violation. Each cluster's
       diode stays for a later change.
     - ECO stage log (0 antenna violations); sign-off ``antenna``, ``frozen``
   * - G6
     - Clock gating in the patched synthesis and spare names in the ECO's netlist could defeat the register
       proof.
     - moderate
     - ``frame_invalid`` is written with a reset and a load enable, so synthesis gives it no clock gate, and
       the proof matches the spare flops with the patched synthesis's registers.
     - sign-off ``equiv`` and ``rtl``
   * - G7
     - Nothing proves at the masks that the change is metal-only, and a host that checks bits 31:16 for zero
       rejects a flagged header.
     - moderate
     - The frozen check's ``base_layers`` holds every cell, fill included, in its place. A layer-by-layer GDS
       comparison was not run. The integration notes tell the host about bit 16.
     - sign-off ``frozen``; integration notes; open for the GDS comparison
   * - G8
     - A window's first sample cannot be invalid, since a strobe with ``adc_valid`` low opens no window, so the
       specification's case could not be tested as written.
     - minor
     - The specification says so, and the test drives the sample after the strobe; it also covers the other
       cases listed, a dropped bank and two core resets.
     - ``invalid_flag``
   * - H1
     - The sum memories' read path keeps +0.223 ns in F0 only if the 5% late derate was left off the memory's
       6.925 ns clock-to-output. With it, the path would fail by 0.12 ns at 7.69 ns.
     - serious
     - The layout tool and the sign-off read the same functional constraints, whose ``set_timing_derate``
       applies to the memories' arcs too, so F0's figures already carry the derate. The plan says so. No
       read register's clock is moved (see H2). F5 keeps +0.076 ns on the sum memories' reads and +0.290 ns on
       the weight memory's.
     - ``make path-classes`` on F5; sign-off ``slack`` of ``readout130`` (X5, S8)
   * - H2
     - A read register's clock made up to 0.3 ns later was checked only against the write-data stage, not
       against the drain's word path and the first-shot select that start at the same registers.
     - moderate
     - The clock tree is balanced and moves no register's clock on purpose, so the rule is not used. The
       paths from the read registers keep their slack in the tree's skew of 0.08 ns.
     - F2 and F5 (``make clock-tree``); sign-off ``slack``
   * - H3
     - The plan's hold rule at the memories points the wrong way: a later memory clock, not an earlier one,
       takes hold margin from the write inputs, which had +0.061 ns in F0.
     - serious
     - The rule is reversed in the plan: the memories' clock must not come later against their write-data and
       address registers. The hold repair after the tree works to a margin of 0.10 ns at both corners.
     - sign-off ``slack`` (hold at the fast corner, both modes), X5
   * - H4
     - A clock moved on purpose breaks hold on the scan path at ``SCD`` in shift mode, which the repairs never
       see if the layout reads only the functional file.
     - serious
     - The layout's constraints leave ``scan_en`` and ``scan_mode`` free, so the repairs see the shift paths,
       and no clock is moved on purpose (H2).
     - sign-off ``slack`` in mode ``shift`` (X5); ``make checks`` (scan shift on the routed netlist)
   * - H5
     - The drain's clock-gate enables from ``drain_ready`` fail by 0.204 ns in F0, and their siblings have
       +0.043 and +0.127 ns on a placement that will change.
     - serious
     - The repairs at 7.69 ns size the enable logic. Cloning a gate per leaf stays the fallback before any RTL
       change, and was not needed. F5 keeps +0.323 ns on the worst enable.
     - ``make path-classes`` on F5; sign-off ``slack`` (X5, S8)
   * - H6
     - The upsizing at 7.69 ns has no area budget, and the band leaves about 0.12 points above release 1.2.
     - serious
     - Run F1 routed at 57.4%, over the band, since the tree builder spent 1,078 buffers on skew for timing.
       The tree is now balanced (849 buffers in F2), and the repairs give back area that their paths do not
       need. F4 routes at 56.8% and F5 at 56.9%.
     - floorplan check ``utilization`` on F1, F2, F4 and F5
   * - H7
     - The bound of 12 core cycles from a ring write to the staging copy has a part in ``ring_clk`` cycles,
       which covers more core edges at 7.69 ns, so the bound could become 13.
     - serious
     - The testbench's model holds the bound of 12 cycles in every run, and the testbench runs at the grade's
       period in ``readout130``. In release 1.3 every run there but ``backpressure``, which failed for the
       testbench's own reason (J1), passed. From release 1.3.1 every run passes, and the phase probe starts
       ``ring_clk`` 0, 5, 10 and 15 ns after ``clk`` at both periods.
     - sign-off ``bench`` of ``readout130`` (``timing``, ``random``, ``weights`` and the rest), and
       ``make bench-probe``
   * - H8
     - The spare flops' clock check cannot pass before the tree, where the port drives them, and the 50 um
       target has no mechanism behind it. The flops also lack ``dont_touch`` until the tree.
     - moderate
     - The check judges the distance only once a cell drives the clock, and before the tree only that each
       spare flop is on the core clock. After the tree, a spare flop that the tree clustered far away moves to
       a free leaf of the clock within reach, and a cluster with none gets a leaf buffer of its own on the
       branch of the nearest leaf (six in F5). Only leaves that drive flip-flops alone and are not behind a clock
       gate are taken: in F3 three spare flops took leaves of clock gates and came 0.4 to 0.6 ns early, and in F4
       three sat behind clock gates. The placement's repairs have no path
       through the flops, and the floorplan check holds their masters and places.
     - floorplan check ``spares/clock``, ``spares/mix`` and ``spares/fixed`` on the placed and routed layout;
       ``make check-bad-input`` (far and unclocked spare flops)
   * - H9
     - The budget at 7.69 ns was taken from release 1.2's layout, which has no invalid-sample flag.
     - minor
     - The flag's paths were timed in the new layout. Their worst is a scan enable, of ``bank_invalid`` at
       +1.052 ns in F5, and the data paths keep several nanoseconds.
     - ``make path-classes`` on F5
   * - H10
     - The figures that depend on the core period (the phase-increment step, the longest window, the ADC and
       host-link rates) are not given for the 130 MHz grade.
     - minor
     - The integration notes give them for each grade, and tell the host to compute the phase increment from
       its grade's clock.
     - integration notes (Releases)
   * - J1
     - The testbench's ring host queued a timed write without checking that its slot could still be reached. In
       ``backpressure`` it queued the ``shots`` write for cycles 16 to 20 of a 2-point window that had opened up
       to 14 cycles before, so the slot could start 2 cycles ahead while the frame's three ring words take 6.5 to
       9.1 core cycles at 7.69 ns (5.7 to 8.0 at 8.70 ns). The host then failed the run before the block was
       involved, for 6 of seeds 1 to 8 at 7.69 ns, so the 130 MHz grade could not sign off.
     - serious
     - A timed write is queued only when the worst-case arrival of its last word, from the period, the ring
       period, the words ahead and the worst ring-edge phase, is no later than the slot's first cycle. Otherwise
       it moves to the same slot of the next window, shot or bank. Each run counts the timed writes of every
       kind and fails when a planned kind never lands. The ring clock's phase is a plusarg
       (specification, Verification).
     - ``backpressure``, ``boundary`` and ``timing`` at both periods (``make bench-seeds``, seeds 1 to 8), the
       phase probe (``make bench-probe``), and the sign-off runs of release 1.3.1 (runs/release-1.3.1.rst)
   * - K1
     - The plan does not state the lane's pipeline, and for pipelines that it allows the gates break the function:
       with one capture stage and a phase restarted by the port strobe, the lane's gate is still closed when the
       strobe is at the ports, so the table loads from the held phase; with a second capture stage behind the
       port-time gate, the last sample of a window followed by a gap is replaced by the one before; with a free-running
       phase, every window after a gap starts behind. The claim that the table holds index 0 out of a window is
       false for some of these.
     - serious
     - The plan now states the pipeline stage by stage. The lane has one capture stage, loaded on the edge that
       takes a window sample from the ports, which the port-time enable covers. The lane's start strobe is raised
       on that same edge, and the first sample is mixed with the table values looked up a cycle earlier, at index
       0, which every cycle without an open window and every window's last cycle look up, and which the core reset
       term loads before the first window. The phase is not carried between windows (the increment stands in on
       the second sample), so a held phase is never used.
     - ``make cosim``: every output port of release 1.3.1's RTL and the new RTL compared at every edge over every
       test, seeds 1 to 8, at both periods, which include idle gaps of many lengths, back-to-back windows and
       resets in mid-run (``workload``, ``random``, ``boundary``, ``resets``)
   * - K2
     - Gating the window control's strobe copies with the strobe as enable holds each copy high after its strobe.
     - serious, in the third trial as first worded
     - The strobe copies stay ungated, and the third trial's list names only groups with enables from registers.
     - the plan (Order of trials)
   * - K3
     - The memory wrappers' saving (2.3 mW) does not follow from the plan's figures: the read data gate is open in
       about 50% of cycles, not 23%, and the read address share leaves out the drain's reads. A read address gate
       built from the averager's share alone would return a stale word to the drain.
     - minor
     - The figures are 1.9 mW for the wrappers and 7.4 to 9.4 mW in all. The read address gate takes the
       wrapper's own read request, which carries the drain's reads as well as the averager's.
     - ``make cosim`` (``backpressure`` and ``workload`` drain one bank while the other fills); run W1's power
   * - K4
     - The savings are not 10% less at 115 MHz but 11.5% less, and the 115 MHz target is the harder one.
     - minor
     - The plan says so, and every trial's power is taken at both grades.
     - the trials' power at both grades (runs/release-1.4.rst)
   * - K5
     - The count of newly gated registers (1,350) leaves out the wrappers' 401, so the spare flops' leaves are
       understated: 328 registers stay on ``clk``.
     - minor
     - The plan gives 1,744. The spare leaves come from the placed trial and are in its power.
     - floorplan check ``spares/clock`` and the trials' power
   * - K6
     - The fanout check looks at the enables' nets, while the enable logic adds loads to the lane's start strobe
       copies, whose clones were chosen from placed timing.
     - minor
     - The broadcast and strobe fanout check is run on every placed and routed trial.
     - ``make fanout`` on the placed and routed layout
   * - K7
     - The rule that a gate is open in every cycle in which its registers' value is used is wrong by a cycle: a
       register must be clocked in the cycle at whose end it loads a value used later.
     - minor
     - The plan and the specification state the load rule.
     - specification, Clock gating
   * - D1
     - At its reset settings (``tone_count`` 8, ``shots`` 1) with ``drain_ready`` held high, ``readout8`` drops
       every second bank: the drain is idle again ``8*W + 2`` cycles after a completion, and the next bank
       completes ``8*W`` cycles after it (514 against 512 with 64-point windows, 18 against 16 with 2-point ones).
       No drain can help, since ``8*W + 1`` words do not fit in ``8*W`` cycles at a word a cycle.
     - serious
     - No RTL change. The specification already gives the rule (Smallest shot count), and the reset settings are
       not an operating point: the weight memory has no reset value, so no window gives a defined result until the
       host has written the weights, and it writes ``shots`` in the same pass. The specification, the interface
       description and the integration notes now state that ``readout8`` with eight active tones needs at least 2
       shots a bank, and that 1 shot drops every second bank, counted in ``overruns``.
     - ``workload`` at eight tones (2 shots a bank, no bank dropped, and the run fails on any overrun); ``illegal``
       at eight tones keeps 1 shot a bank with 64-point windows, and each of its 9 dropped banks is predicted by
       the model, sequence gap included
   * - D2
     - At eight active tones back-to-back windows leave no cycle for weight writes, so loading a kernel while
       windows stream drops all but the 4 writes that the queue holds, and those land in the first idle cycles.
       The plan does not say how ``readout8``'s kernels are loaded.
     - minor
     - The integration notes give the loading rule for eight active tones: load weights while no window runs, or
       with gaps between windows, and read ``weights_dropped`` afterwards.
     - ``weights`` at eight tones: 512 writes during back-to-back windows, of which exactly 508 must be dropped,
       then a load at six active tones that must drop none
   * - D3
     - The drain's clock-gate enables were timed before routing with a margin (``drain_ready`` 0.2 ns late, and
       0.05 ns in the repairs) smaller than the 0.35 ns that run A1's extracted wires took from those paths, so a
       later trial whose enables ended at the repair margin would miss at sign-off.
     - minor
     - ``constraints/readout8_layout.sdc`` times ``drain_ready`` 0.4 ns late, and every trial of ``readout8`` is
       judged on the drain gates' enables at global routing and after extraction.
     - runs A2 to A4 (runs/runs.rst, Release 1.5 trials) and the sign-off's slack check
   * - D4
     - ``readout8`` has no power goal, and from the figures of release 1.4 its two added lanes would take it to
       about 31.4 mW at 115 MHz, above readout's goal of 31.1 mW.
     - minor
     - The release sets no power goal for ``readout8``. Its power on the eight-tone workload is reported by class
       from the sign-off, beside readout's.
     - the sign-off's power check of ``readout8`` (runs/release-1.5.rst)
   * - D5
     - Figures of the plan that change at eight tones are not stated: the latency reaches its limit exactly
       (10 + 7 = 17); the next window's first sum write comes 1 cycle after the bank decision (3 at six tones);
       a threshold copy of the same parity reloads 1 to 2 edges after tone 7's compare with 2-point windows; the
       last points stay in the kernel unit and averager for up to 16 cycles, not 14; the capture enable of the
       clock gates reaches eight gates, not six; and the register slots 0x006, 0x007, 0x00E and 0x00F become
       real registers, with ``block_id`` 0x5208.
     - minor
     - The specification and the plan state these figures for eight tones. Every one of them holds, and each is
       exercised by a testbench run at eight tones.
     - at ``readout8``: ``workload`` (latency exactly 17 in every shot), ``backpressure`` and ``boundary``
       (back-to-back 2-point windows with threshold changes at every boundary), ``ties``, and the read-back of
       all eight tone slots and ``block_id`` at the end of every run
   * - E15
     - The plan's growth of 1.105 for ``readout`` is below the 1.1082 that its own calibration trial Y19 measured
       (575,745 um2 at global routing from 519,537 um2). At 1.108 the rule, with both sides rounded up, gives
       1610.88 x 1077.30 um (1,735,401 um2), 4,001 um2 over the target, and a 284-row die holds at most a growth
       of 1.1074.
     - serious
     - The growth is measured on the routed calibration trial of the final netlist and settings (Y19, 575,751
       um2 routed, 1.108). ``make outline`` takes the smallest die of whole rows and sites within 1% of 1.5:1
       whose free area holds the grown cells at 56%: 1610.88 x 1073.52 um (1,729,312 um2), 2,088 um2 under the
       target and at 55.99%.
     - ``make outline``; the floorplan check's utilization on the routed block, and the sign-off's die-area goal
   * - E16
     - ``readout8``'s growth of 1.100 was not measured on any trial, and its outline of about 1704 x 1136 um is
       not whole rows. At 1.100 the exact outline leaves 469 um2 of margin, and at ``readout``'s growth it is
       over the target.
     - serious
     - A routed calibration trial of ``readout8`` (Y22) measured 1.095 (687,384 um2 from 627,548 um2), and
       ``make outline`` gives 1701.12 x 1134.00 um (300 rows, 1,929,070 um2), 9,630 um2 under the target.
     - ``make outline LEVEL=readout8``; the floorplan check and the sign-off's die-area goal of ``readout8``
   * - E17
     - With the point tag's window length and shot count gone, back-to-back runs with a bank swap and a window
       length written between them could give bank A's record bank B's values, if the record loaded from the
       window control's current settings after the next window had started.
     - none
     - No change: the record loads from the window control's frame tag on the edge that issues the bank's last
       point, which is the edge on which the point tag took the same fields in release 1.5, so the values are
       the same by construction. At eight tones the next window's fields replace the frame tag on that edge,
       which is why the record cannot wait for the point's slot.
     - ``make cosim`` against release 1.5 at both sizes, every test and seed (196 runs a level), with
       ``boundary`` (window length 64, 2, 64 at bank starts, back-to-back 2-point windows) and ``backpressure``
   * - E18
     - With ``integral`` gone the result stage reads the accumulator a cycle later, and the plan does not bound
       the next write to that accumulator at a window boundary with back-to-back short windows at eight tones.
     - minor
     - The plan and the specification state the bound: a tone's accumulator is next written by its next point,
       one frame (six or eight cycles) after its last, and the result stage reads it one cycle after the term
       stage's write.
     - ``make cosim`` at both sizes; ``boundary`` runs back-to-back 2-point windows at eight tones
   * - E19
     - The register figures do not add up: 39 + 32 + 23 bits are 94, not 93, and 6,300 um2 of scan netlist is
       about 12,400 um2 of die, not 8,000 to 10,000.
     - minor
     - The plan counts 94 bits out and one (``term_first``) in, 93 registers fewer, and about 12,500 um2 of die.
     - synthesis register count (4,976 to 4,883 at ``readout``)
   * - E20
     - The halos taken (4, 3 and 12 um) were judged only at global routing, and no trial of ``readout8`` or of
       DRC and antennas was run on them.
     - minor
     - Y19 and Y22 were routed to the end on the halos taken, at both sizes, with no router marker, wiring fault
       or antenna violation, and both levels' sign-off runs DRC and the antenna check.
     - Y19 and Y22 (runs/runs.rst), the sign-off of every level
   * - E21
     - The clock tree's slew of 0.12 ns was judged on setup and area only. Hold at the registers after the
       memories and the power at both grades were not shown, and Y8 showed that hold there moves with the tree.
     - minor
     - The release records hold at the fast corner after routing and the workload power against 31.1 and
       34.5 mW from the sign-off of every level.
     - Y19 (hold +0.088 ns at the fast corner after routing), the sign-off's hold and power figures
   * - E22
     - The plan puts both outlines "within 0.2%" of their targets, which hides that ``readout8``'s margin was
       a tenth of a row.
     - minor
     - The plan states each outline's margin in um2 and against a row of its die.
     - the physical design notes, Outlines by the rule
   * - Q1
     - The plan says its outline follows the Outline section's rule, which rounds 1.5 times the height up to
       whole sites and gives 1481.76 x 990.36 um (1.4962 to 1). The frozen 1477.44 um is nine sites narrower.
     - minor
     - The plan names the rule it used, that of Outlines by the rule (the least whole-site width that holds the
       grown cells at 56%, within 1% of 1.5:1), and gives the older rule's result beside it.
     - ``make outline LEVEL=readout_short``, the floorplan check's aspect item (1.492 to 1)
   * - Q2
     - The growth window that keeps the routed cells within 55.0 to 57.0% is 1.0755 to 1.1147, not 1.077 to
       1.115: a growth of 1.115 gives 57.02%.
     - minor
     - The plan states 1.076 to 1.114.
     - the floorplan check's utilization item after routing
   * - Q3
     - Over 32 points the kernel sum stays within 2**36 - 2**20, so the integral never saturates. The two
       saturating branches and the accumulator's top bits can never be exercised, a mutant there survives, and a
       threshold of -2,147,483,648 gives 1 for every integral, which the plan did not list.
     - major
     - The specification's table of what changes at 32 points lists it. The kernel keeps its width and
       saturation, so that the other levels keep their netlists, and the testbench record judges coverage and
       survivors at ``readout_short`` with the unreachable branches named.
     - coverage and mutants of ``readout_short`` (the testbench record of release 1.8)
   * - Q4
     - The verification plan selects levels only through ``readout8`` and runs at 7.69 ns as well, so nothing
       tests the new behaviour at 32 points. An RTL that forms the weight word from the low five point bits
       alone would let a write to point 32 + k overwrite point k and pass every run that writes only below 32.
     - major
     - The testbench takes ``readout_short`` under its own define, at 8.70 ns only, and its boundary runs write
       ``window_length`` at 0, 1, 2, 31, 32, 33, 64 and 127 and weights at points 0, 31, 32 and 63 of tones 0,
       5 and 7, with distinct values, and check read-back, ``block_id`` and ``weights_dropped``.
     - ``+test=boundary`` and ``+test=weights`` at ``readout_short``, and the broken copies that they must fail on
   * - Q5
     - The grid plan gives no Metal5 pitch over the new macros, whose ``VDDARRAY!`` starts 45.5 um (weights) and
       53.4 um (sums) from the pin edge, and does not show that a TopMetal1 strap crosses the 66 um west strip.
     - minor
     - The plan states the second Metal5 pair at 87.6 um, which reaches ``VDDARRAY!`` on both macros, and the
       first TopMetal1 pair at 18.9 and 56.7 um, inside the strip.
     - the grid stage's supply check, the sign-off's grid and ir groups at ``readout_short``
   * - Q6
     - The plan calls the header's window length field 7 bits wide, while the header table gives bits 15:8.
     - minor
     - The plan refers to the field by its bits (15:8), unchanged.
     - the drain's header checks of every run
   * - Q7
     - The plan does not say what a weight write beyond the depth does where ring requests meet: whether it is
       served, takes a FIFO entry, or counts in ``writes_discarded`` during a reset or with the FIFO full.
     - minor
     - The specification states it: the write is served, takes a FIFO entry and crosses like any write, is
       dropped in the core before the weight queue, and is discarded and counted like any write where the ring
       node discards writes.
     - ``+test=weights`` and ``+test=resets`` at ``readout_short``
   * - Q8
     - The wrapper's registers are ``u_readout.*`` while the netlist is ``readout`` renamed, without that level,
       so a check that pairs registers by name finds none.
     - minor
     - The plan states the map, as for ``readout8``: synthesis reads ``readout`` at the level's parameters and
       names the module, so the registers keep ``readout``'s names, which the sign-off's own checks pair.
     - the sign-off's equiv and rtl groups at ``readout_short``
   * - Q9
     - The new parameter changes ``readout``'s RTL text after its freeze, so the sign-off's mutant draws of
       ``readout`` and ``readout8``, and the survivor patches under ``tests/cases``, can move even with the
       netlists unchanged.
     - minor
     - The netlists are shown equal to release 1.7's by SHA-256, ``make cosim`` compares against release 1.7
       at both sizes, and the mutant checks of ``readout`` and ``readout8`` and ``make bench-mutants`` run on
       the new text.
     - synthesis checksums, ``make cosim``, the mutants groups of the sign-off at every level
   * - Q10
     - The plan takes an outline of 1700.64 x 1134.00 um, while the specification gives ``readout8`` as 1747.20 x
       1168.02 um (release 1.5) and the block's frozen outline as 1651.20 x 1103.76 um (release 1.2). If the part
       that the chip holds a place for had another outline, the new part would not fit it, and the free area and
       utilization would be wrong.
     - major
     - The specification states the frozen outline of every level, and the plan names its source, the settings of
       ``readout8`` and its committed abstract (``SIZE 1700.64 BY 1134``), which the new part must equal.
     - ``make lef-compare LEVEL=readout8_130`` (every line of the abstract, its size included), the sign-off's
       die area goal of 1,928,600 um2, the floorplan check's outline item (AT1)
   * - Q11
     - The utilization budget gives no base for the growth of 1.108 and about 0.2 points of room below 57.0%. A
       growth of 1.112 fills it, and the area that synthesis at 7.69 ns adds is not counted.
     - major
     - The plan takes the base from the 7.69 ns scan netlist (628,933 um2 in AT1's floorplan) and the free area
       of 1,227,256 um2, gives the window of growth that keeps 55.0 to 57.0% (1.073 to 1.112), and counts spares,
       tree and hold buffers inside the routed figure.
     - AT1: 695,786 um2 routed, 56.7% (growth 1.106), the floorplan check's utilization item after routing
   * - Q12
     - The stage budget leaves out the 5% late derate and the clock pessimism removal, so its figures do not add
       up (the mixer path reads -0.43 ns from the table against -0.332 ns reported), and the memory read's
       margin is smaller than stated.
     - major
     - The plan states that every figure carries the constraints' 5% derate and the pessimism removal (0.02 to
       0.07 ns), and gives the memory's clock-to-output with the derate (6.959 ns, 6.63 ns in its library) and
       the read's margin of 0.18 ns from it.
     - AT0 and AT1 by ``make path-classes``, which reads the sign-off's functional constraints, and the
       sign-off's slack group
   * - Q13
     - Power and static IR drop at 130 MHz are not budgeted. The clock alone raises the dynamic power by 13%, so
       37.2 mW is missed if the cells grow at all beyond ``readout8``'s, and the frozen grid cannot be
       strengthened.
     - major
     - The plan estimates both from ``readout8`` 1.7 (32.94 mW scaled to 37.2 mW, and 0.08% of drop), with the
       power recovery of the repairs kept on, and judges every trial's routed power and drop.
     - AT1S: 35.31 mW and 0.088% of IR drop (sign-off power and ir groups)
   * - Q14
     - An RTL change for this part changes the shared RTL of every level, whose netlists then no longer match
       their released layouts.
     - minor
     - The plan states that such a change must leave the other configurations' netlists equal by SHA-256 and pass
       ``make cosim`` against release 1.7 at both periods. None was needed.
     - AR1 (the other three levels rebuilt equal to S15), AC1 (``make cosim LEVEL=readout8_130``)
   * - Q15
     - A later clock on the memory read registers takes time from the averager's write data, which fails in AT0,
       uses up the skew bound and works against the balanced tree.
     - minor
     - The plan allows that lever only within the skew bound, after the write data class is closed, and only
       where a routed report shows the read failing. AT1 did not need it.
     - AT1: sum memory read +0.206 ns, write data (other) +0.486 ns, skew 0.194 ns by ``make clock-tree``
   * - Q16
     - The trials are judged on setup alone, so a trial could pass with hold, fanout, skew, spares or
       utilization broken, and an offset on ``drain_ready`` could shift hold repair.
     - minor
     - Each trial's row gives setup, hold at both corners, area and utilization, skew and spare distance, and the
       release layout runs the floorplan, fanout and clock tree checks. The ``drain_ready`` offset is a maximum
       input delay alone.
     - the AT rows of runs/runs.rst, ``make check``, ``make fanout``, ``make clock-tree``
   * - Q17
     - The point registers feed the kernel and the averager, so placing them with the kernel could lengthen the
       averager's write data paths.
     - minor
     - The routed report decides. In AT1 the kernel's products close at +0.078 ns (from the weight reads) and
       the write data at +0.486 ns, so the points are not split.
     - AT1 by ``make path-classes``
   * - Q18
     - The eight-lane block has not been run at 7.69 ns across ring phases, where release 1.3 once found a
       testbench fault that could not be fixed here with the testbench locked.
     - minor
     - The probe and the seed runs take ``readout8_130`` at 7.69 ns.
     - AP1 (``make bench-probe bench-seeds LEVEL=readout8_130``: 128 and 100 runs, 0 failed), AC1
   * - Q19
     - The netlist module is ``readout8`` and the views are named ``readout8_130``. A chip library with both parts
       could hold two definitions of one name, in the netlists or among the GDS's inner cells.
     - major
     - Every hand-off view takes the level's name (GDS top cell, abstract macro, timing model cell, netlist
       module, SPEF design), in ``flow/views.tcl`` and the views rules. ``make views-library`` reads the views
       of ``readout``, ``readout8`` and ``readout8_130`` as one library and requires each name alone and every
       shared inner cell to have the same shapes. It found that the kit's 256-word memories share 42 inner cell
       names with the 512-word ones, with other shapes, so ``readout_short`` cannot share a library with the other
       parts without renaming, which the integration notes state.
     - ``make views-library`` and its bad input (AL1), the scan shift on the hand-off netlist
