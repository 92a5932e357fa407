Release 1.7: spare cells within 150 um and balanced clock trees, runs CT1 to CT10, CT10S, S14, S14R, S14F and S14E
====================================================================================================================

Release 1.7 keeps release 1.6's function, port timing, outlines and abstracts and pays the debts that a chip
team would raise before it takes another change: spare cells within about 150 um of every register, clock trees
whose skew is understood and brought down, a testbench that catches every mutant of ``readout8``'s draw, and
assertions for the tone spacing that the kernel's timing rests on. CT1 to CT10 are the layout trials
(runs/runs.rst, Release 1.7 layouts), CT10S the sign-off of the work build with ``--record``, and S14 is ``make
signoff THREADS=8`` from a fresh clone of the release commit into an empty build folder. S14R, S14F and S14E are
``signoff run signoff/readout.toml --release``, ``signoff/readout130.toml`` and ``signoff/readout8.toml`` with
``--release`` on S14's build, each with its own output folder.

What set the clock skew
-----------------------

Release 1.6's ``clk`` skew at the slow corner was 0.294 ns at ``readout`` and 0.308 ns at ``readout8`` by the
sign-off's measure, and 0.281 and 0.215 ns by ``make clock-tree`` on the same layouts. We read the arrival at
every register's clock pin with the path through the tree, by branch (gated or not, by gate, by leaf) and by
position. Three causes stood out, in this order:

1. **Spare leaves added after the tree.** Release 1.6 moved 23 of ``readout``'s 42 spare flops to a leaf within
   50 um after the tree was built and hung 11 new leaf buffers on nearby feed nets. One of them,
   ``clock_leaf_spare_15``, went on a net driven by a ``buf_1`` (``clkbuf_5_8__f_clk``), which then drove three
   leaves at a 0.339 ns slew and made the drain's registers under ``clkbuf_leaf_71_clk`` and
   ``clkbuf_leaf_72_clk`` the latest in the block, at 1.702 to 1.735 ns against a mean of 1.543 ns. At
   ``readout8`` two spare leaves were the earliest and the latest sinks (1.297 and 1.512 ns). Leaving the spare
   flops where the tree builder put them (CT2) took ``readout`` to 0.182 ns routed.

2. **The root moved after the tree.** The tree builder chose its root in the middle of the die and the port
   frame then put the frame's cell at the pin in its place. In CT3 the frame's ``buf_4`` drove 0.40 pF of trunk
   at a 0.62 ns slew, so the first level's ``buf_16`` cells took 0.41 to 0.64 ns each, depending on their
   distance from the pin:

   .. code-block:: text

        7    0.401    0.619    0.420    0.449 ^ clkbuf_0_clk/X (sg13g2_buf_4)
        4    0.080    0.080    0.509    0.958 ^ clkbuf_leaf_1_clk/X (sg13g2_buf_16)
        7    0.204    0.127    0.637    8.733 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_16)
        4    0.093    0.082    0.413    8.509 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)

   The tree builder reported 0.110 ns of skew for that tree and the timer 0.341 ns at the tree stage. With the
   root placed where the frame has it before the tree is built (CT4), the two agree (0.117 ns against the
   builder's 0.117 ns).

3. **Routing adds about 0.1 ns.** The routed and extracted skew came out 0.05 to 0.1 ns above the tree stage's
   in every trial, and more of it falls on the gated branches of the memories' read-data capture and write
   registers, which stand in a row along a pin edge and are routed through the crowded channel there. In CT5
   the ungated registers averaged 1.689 ns and the gated ones 1.771 ns. A skew bound of 0.10 ns in place of
   0.20 ns leaves that room (CT6), for 4,400 um2 more cells at the tree stage and 2,000 um2 in the routed block.

The clock gates sit near their registers' centroids (within 56 um at ``readout`` and 64 um at ``readout8`` in
CT10, for registers spread over up to 527 um), so their distance from the registers was not a cause in this
layout. Their distance from the enable logic, which release 1.5 reported
at ``readout8``'s drain gates, is a data path and is timed as such. The memory clock pins are balanced apart
and stay within 0.023 and 0.069 ns of each other. The leaf slew aim of 0.12 ns was kept, and sizing the leaves
on the global routes to even their arrivals (CT7) made the spread worse, from 0.099 to 0.141 ns in three rounds,
since each resized leaf moved its neighbours, so it was dropped.

.. list-table:: ``clk`` at the slow corner
   :header-rows: 1

   * - Layout
     - ``readout``: sign-off skew, ``make clock-tree`` skew (ns)
     - ``readout8``: the same
   * - release 1.6 (S13, and Z4 for ``make clock-tree``)
     - 0.294, 0.281
     - 0.308, 0.215
   * - release 1.7 (CT10S, and CT10 for ``make clock-tree``)
     - 0.151, 0.157
     - 0.150, 0.146

A fourth fault turned up on the way. In CT8 ``readout8``'s worst setup path was the core reset's release, at
+0.020 ns in the flow: the synchronizer's last stage reached the scan bypass through 35 buffers that crossed the
block to the stage's neighbour in its scan chain and came back. The repairs had buffered the stage's net as one
chain with the bypass at its far end. The stage now drives the bypass directly on a held net, and its scan
output goes through a buffer of its own (CT10), which gives the core tree a recovery slack of 4.7 ns at
``readout`` and 6.4 ns at ``readout8``.

Spare cells: plan and measurement
---------------------------------

The physical design notes (Spare cells) weigh three answers and take halves of a cluster, each with one flop,
at twice the sites for the same area: 42 sites at ``readout`` and 50 at ``readout8``, 0.51 points of
utilization as in release 1.6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - ``readout``, measured
     - ``readout8``, measured
   * - Largest distance from a register to a spare flop, on the placed registers
     - about 135 um
     - 131.9 um (CT10, placement log)
     - 130.0 um
   * - The same, routed
     - within 150 um
     - 136.4 um (CT10), at ``u_sum_i1.write_address[3]``
     - 135.2 um, at ``u_config.u_fifo.g_entry[0].stored[35]``
   * - Halves of a cluster apart
     - neighbouring sites
     - 164.1 to 257.9 um
     - 131.7 to 255.1 um
   * - Spare area
     - 0.51 points
     - 5,258 um2
     - 6,260 um2
   * - Distance from a spare flop to the buffer that drives its clock
     - not bounded, timed with the tree
     - up to 312.1 um
     - up to 359.9 um

Three attempts were needed to meet the distance. With all cells of a half set on the site (CT3) the legalizer
spread them over rows and took a flop 16 um off its site, and ``readout8`` routed at 165.2 um. With the flop on
its site and the sites moved off the keep-outs inside the search (CT5, CT6, 32 starts) ``readout8`` routed at
144.9 um. With 128 starts the sites leave 131.9 and 130.0 um on the placed registers, and the registers move
by up to about 15 um after the spare step.

Function
--------

The RTL differs from release 1.6 only by the kernel's assertions, which synthesis leaves out: the synthesized
netlists of both levels equal release 1.6's by SHA-256 (runs N2 and N3, runs/kernel-spacing-1.7.rst), so
function and port timing are release 1.6's by construction, and no co-simulation against 5ac0e07 was needed.

The kernel's tone spacing
-------------------------

The kernel unit asserts that two points of one tone reach the term stage at least 8 cycles apart
(``g_spacing[d].tone_points_frame_apart`` for ``d`` from 1 to 7) and that no write to a tone's accumulator lands
in the cycle in which its integral is taken (``integral_before_next_write``). ``make kernel-spacing-bad-input``
runs three testbench runs on each of two broken copies of the RTL, points of seven samples and an integral taken
a frame late, and passes only if every run stops on its assertion (N1). Both assertions held in every
testbench run at both sizes (N5, N6), in ``make bench-seeds`` (200 runs, N7) and in ``make cosim`` (196 runs a
level, N8), and in the sign-off's bench of S14. The synthesized netlists equal release 1.6's by SHA-256 (N2, N3):
``c74f1154…`` at ``readout`` and ``7850a87d…`` at ``readout8`` (runs/kernel-spacing-1.7.rst). The kernel
itself needs only two cycles between points of one tone, so the first assertion holds the block to the
serializer's frame rule with six cycles to spare, and the second cannot fail alone with the present pipeline.

The testbench and the mutants
-----------------------------

None of ``readout8``'s four survivors of S13 is caught by ``readout``'s runs either, once put into the RTL as a
patch: none of them ever changes a port (runs/testbench-1.7.rst, U2 and U3). Survivor 100 is proved equal to the
design by the equivalence checker on the window control and the kernel's weight reads. Survivors 7 and 13, which
the equivalence checker left undecided, rest on two properties of the design proved in an open prover from a
start of zeros with every input free. Survivor 31 has neither a test nor a proof and is the one row of
``tb/pending``. Two review draws at ``readout8`` (seeds 2 and 3) found a case that escaped at eight lanes only (a
tone-count clamp that misread bit 2, which the ``illegal`` run never wrote at eight lanes) and one that escaped at
both sizes (a FIFO read count that restarts after a flush). The ``illegal`` and ``resets`` runs now catch both,
and ``make bench-mutants`` keeps them as patches that must stay caught. ``make bench-probe`` now also runs at
``readout8`` (128 runs, none failed, U11).

The port frame
--------------

``apply_port_frame`` now takes a port cell that is a buffer where the frame has an inverter, and an inverter pair
or a lone inverter where the frame has a buffer, and keeps the port's polarity. ``make frame-swap`` swaps six
ports of the placed design in each direction, applies the frame and checks master, place, orientation, hold and
polarity, and fails on a frame entry that cannot be matched and on a dropped inverter (O7, O8,
runs/port-frame-1.7.rst). No routed layout contains such a swap yet.

Sign-off
--------

CT10S, the sign-off of the work build with ``--record``, ended in SIGNOFF PASS at all three levels and renewed the
record (``runs/signoff.csv``). S14, ``make signoff THREADS=8`` on a fresh clone of 1c11290, took 59 minutes and
ended in SIGNOFF PASS at ``readout``, ``readout130`` and ``readout8``, with the record at 20 of 20 each and the
project's own checks passed at both blocks. Its netlists, DEFs, parasitics, timing models and spare lists equal
CT10's by SHA-256. S14R, S14F and S14E, ``--release`` on S14's build, each in its own output folder, ended in
SIGNOFF PASS with nothing open.

.. code-block:: text

   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout8: 31 passed; not applicable: frozen, levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``readout`` 1.6 (S13)
     - ``readout`` 1.7 (S14)
     - ``readout8`` 1.6 (S13)
     - ``readout8`` 1.7 (S14)
   * - Setup at 8.70 ns (7.69 ns), hold (ns)
     - +1.158 (+0.148), +0.079
     - +1.212 (+0.202), +0.072
     - +0.418, +0.081
     - +0.554, +0.079
   * - Spare distance, routed (um)
     - 208.3
     - 136.4
     - 212.2
     - 135.2
   * - ``clk`` skew, sign-off / ``make clock-tree`` (ns)
     - 0.294 / 0.281
     - 0.151 / 0.157
     - 0.308 / 0.215
     - 0.150 / 0.146
   * - Power on the workload (mW)
     - 27.31 (29.72 at 130 MHz)
     - 26.86 (29.24)
     - 32.84
     - 32.94
   * - Utilization, cells
     - 56.4%, 31,766
     - 55.9%, 31,698
     - 56.1%, 37,978
     - 55.9%, 37,776
   * - Mutants
     - 30/30, 20/20
     - 30/30, 20/20
     - 27/30, 19/20
     - 27/30, 19/20

What was not run, and what stays open
-------------------------------------

- ``readout8`` catches 27 of 30 and 19 of 20 in S14. Survivors 7, 13 and 100 change no output and are listed
  with their proofs; the sign-off's own proof closed 7 in CT10S but not in S14, so its counts move between runs.
  Survivor 31 has neither a test nor a proof and stays in ``tb/pending``; the target of every mutant caught is
  missed by it.
- No co-simulation against 5ac0e07 was run, since the netlists are equal by SHA-256.
- No routed layout contains a swapped port cell of the port frame's new cases.
- A spare flop can sit up to 360 um from its clock driver; the wire is timed and balanced by the tree builder.
- ``readout``'s worst broadcast fanout is still 24, at the limit.
- The earlier open items stand: DRC without density rules, static IR drop, scaled corner parasitics and timing
  models without the ``-through`` and ``-to`` exceptions.
