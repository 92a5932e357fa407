Release 1.8: the short-window derivative
=========================================

Release 1.8 adds ``readout_short``, the block for feedlines whose windows end within 32 points (2.2 us at
115 MHz). It is the same RTL at six tone lanes with the window depth ``POINTS`` at 32, built on the kit's 256-word
memories in an outline of its own, 15% smaller than ``readout``'s. ``readout``, ``readout130`` and ``readout8`` stay
as release 1.7 built them. The specification (Window depth) states what changes at 32 points, and the physical
design notes (Short-window derivative) give the plan and its reasons.

The RTL change
--------------

The depth became the parameter ``POINTS`` of ``readout`` (64 by default). Memory addresses, the point counters,
``window_length``'s reset and clamp, the weight write filter and ``block_id`` follow it, and each level's file
list takes the 512-word or 256-word memory wrappers, which share their module names so that no instance path
moves. Synthesis of ``readout`` and ``readout8`` gave netlists equal by SHA-256 to those of B1, the rebuild of
release 1.7 (commit 92ed867, whose design is 1c11290's) on this machine, which ended in SIGNOFF PASS at all three
levels with S14's figures.

The testbench of release 1.8 (runs/testbench-1.8.rst) found one fault at the new level: the ring node's read-back
copy of ``window_length`` reset to a constant 64, so ``readout_short`` read back 64 after a reset while its core ran
32-point windows. ``illegal`` and ``invalid_flag`` failed at every seed (T3). The copy now resets to ``POINTS``
(3eeac5f), and the netlists of the other levels stayed equal, so they needed no new sign-off beyond this release's.

Outline
-------

``make outline LEVEL=readout_short`` applies the rule of the physical design notes (Outlines by the rule) to the
level's scan netlist:

.. code-block:: text

   outline: readout_short, cells 517140 um2 grown by 1.095 to 566269 um2, keep-outs 451918 um2,
   die 1477.44 x 990.36 um (1463197 um2, 1.4918 to 1, 56.00% used)

The growth is ``readout8``'s, the other level built at 8.70 ns. The outline was frozen before the first trial and
holds as a goal of ``signoff/readout_short.toml`` (1,463,200 um2). The routed cells of H7 take 56.3% of the free area.

Trials
------

The trials are rows H1 to H7 of runs/runs.rst. H1 ran with 19 spare clusters, 0.47 points, and H2 took 20 (0.50
points). H2's lane 0 second-sample flag drove 25 loads, over the limit of 24, the fault that ``readout8`` met in
release 1.5, and H3 kept the synthesized logic through placement as ``readout8`` does (worst 16 loads). On H3's
placement the tree builder chose an inverter tree, 996 cells in 11 levels, and routing left 0.229 ns of skew, all
of it on the drain's gated branches:

.. code-block:: text

   clock tree clk at slow: 4163 registers from 1.297 to 1.526 ns, mean 1.388 ns, skew 0.229 ns
   u_drain.g_buffer[0].word[43]$_DFF_P_/CLK 1.526 clkbuf_leaf_3__00367_/Y sg13g2_inv_8

Building the tree with the logic free changed nothing (H4). A tree of buffers alone (H5) has 859 cells in 8 levels
and routed at 0.188 ns. A tighter skew bound (H6) gave the builder's same tree and was dropped. H7 is H5's settings on
the mended RTL, at 0.160 ns. Every trial reached detailed routing with no global-route edge short of tracks, and
routed with no router marker, wiring fault or antenna violation.

.. list-table:: Before and after, ``readout_short``
   :header-rows: 1

   * - Figure
     - H2
     - H3
     - H7
   * - Worst strobe fanout
     - 25
     - 16
     - 16
   * - Tree cells, levels
     - 799, 7
     - 996, 11
     - 809, 8
   * - Routed ``clk`` skew (``make clock-tree``)
     - 0.156 ns
     - 0.229 ns
     - 0.160 ns

Sign-off
--------

S15 is ``make signoff THREADS=8`` from a fresh clone of the release commit into an empty build folder. It took
33.6 minutes (2,015 s) and built all three blocks, ran the sign-off command for the four configurations, and ran the
project's own checks at every block, which passed:

.. code-block:: text

   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout_short: 30 passed; not applicable: lock, frozen, levels, faults
   PASS utilization: 56.3% of 1011280 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/distance: largest 133.0 um (g_lane[1].u_lane.mix_q[7]$_DFF_P_, cluster 10) against 150.0 um
   PASS fanout: 324 registers within 24 loads, worst 15 at u_capture.lane_i[29]$_DFF_PP0_
   clock tree clk at slow: 4163 registers from 1.313 to 1.473 ns, mean 1.394 ns, skew 0.160 ns

S15R, S15F, S15E and S15S, ``signoff run signoff/NAME.toml --release`` for ``readout``, ``readout130``,
``readout8`` and ``readout_short`` on S15's build, each with its own output folder, ended in SIGNOFF PASS with
nothing open:

.. code-block:: text

   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout_short: 30 passed; not applicable: lock, frozen, levels, faults

 The record of ``readout_short`` was written by H7R on the work build H7, which S15 rebuilt equal by
SHA-256 (DEF and timing models), and the records of the other levels are release 1.7's. R18a to R18d then renewed
the record of all four levels with ``--record`` on S15's build, each in a copy of the release commit with its own
output folder. Each ended in SIGNOFF PASS, and the figures they wrote equal the committed ``runs/signoff.csv`` row
for row, so the file did not change.

readout_short against readout
-----------------------------

.. list-table:: ``readout_short`` (S15) against ``readout`` 1.7 (S14, equal to B1)
   :header-rows: 1

   * - Figure
     - ``readout`` 1.7
     - ``readout_short``
   * - Die
     - 1610.88 x 1073.52 um, 1,729,312 um2
     - 1477.44 x 990.36 um, 1,463,197 um2 (-15.4%)
   * - Memories, and with their halos
     - 682,320 um2, 701,270 um2
     - 434,555 um2, 451,918 um2
   * - Cells synthesized, placed; registers
     - 26,293, 31,698; 4,883
     - 26,218, 31,013; 4,861
   * - Standard cell area, utilization of the free area
     - 574,488 um2, 55.9%
     - 569,150 um2, 56.3%
   * - Setup at 8.70 ns, hold (slow and fast corners)
     - +1.212 ns (built at 7.69 ns), +0.072 ns
     - +0.717 ns, +0.062 ns
   * - Power on its workload, typical corner
     - 26.86 mW
     - 25.94 mW (goal 27.4 mW)
   * - of which memories, clock tree, registers, logic
     - 3.39, 3.73, 11.90, 7.85 mW
     - 2.42, 4.06, 11.59, 7.87 mW
   * - Static drop, worst rail
     - 0.096%
     - 0.116% (1.39 mV)
   * - Worst broadcast and strobe fanout, routed
     - 24
     - 15
   * - Farthest register from a spare flop
     - 136.4 um
     - 133.0 um
   * - ``clk`` skew, slow corner: ``make clock-tree``, sign-off
     - 0.157 ns, 0.151 ns
     - 0.160 ns, 0.178 ns
   * - ``clk`` insertion, mean at the registers (sign-off)
     - 1.456 ns
     - 1.435 ns
   * - Scan chains on ``clk``, on ``ring_clk``
     - 590 to 594, 738
     - 588 to 590, 738
   * - Coverage, mutants
     - 100% and 99.7%, 30 of 30 and 20 of 20
     - 100% and 99.4%, 29 of 30 and 19 of 20

The derivative draws 0.92 mW less than ``readout``. The memories give 0.97 mW of it, since the 256-word macros
draw less for each access. The registers give 0.31 mW, from their smaller counters and the shorter workload windows.
The clock tree costs 0.33 mW more with fewer cells (809 against 923). It is built from buffers alone (H5), and a
buffer switches two stages where an inverter switches one, which we take to be most of it. The tree's power was not
split further. Each workload has its own length (87.3 us against
98.4 us), so the figures are average power on different stimulus, not energy for the same work. The drop is larger
than ``readout``'s because the die has 253 feed points against 301, and it stays a fifth of the block's 0.5%.

The other levels
----------------

S15's synthesized netlists, DEF, SPEF at every corner, final netlists, abstracts, timing models, constraints and
spare lists of ``readout`` and ``readout8`` equal B1's by SHA-256, 37 files in all, with the timing models compared
under their release 1.7 names. Their GDS files differ only in their date stamps (``scripts/gds_compare.py``: 0 other
records differ among 4,260,636 and 5,030,742 records). The sign-off figures of S15 at ``readout``, ``readout130`` and
``readout8`` equal S14's: setup +1.212, +0.202 and +0.554 ns, hold +0.072, +0.072 and +0.079 ns, 26.86, 29.24 and
32.94 mW. ``readout8``'s mutant draw moved with the RTL's text: survivor 100 of release 1.7 is now numbered 101, and
the sign-off's own proofs closed 7 and 13 this time, so it caught 29 of 30 and 19 of 20 (27 and 19 in S14).

Not run
-------

- ``readout_short`` has no port frame, so its pins may move in a later layout, and no frame swap test runs at it.
- The co-simulation of ``readout_short`` compares it with the commit that brought it in, since release 1.7 has no
  32-point level, so it shows no difference by construction.
- Over 32 points the integral never saturates, so the kernel's two saturating branches and the accumulator's two
  top bits are never exercised at ``readout_short``. They stay in the RTL so that the other levels keep their
  netlists.
- S14's build was on another machine, so the checksums of the other levels are compared with B1, the rebuild of
  release 1.7 here, whose sign-off figures equal S14's.
- The items carried from release 1.7 stay open: DRC without the density rules, static drop with the chip's
  crossings as ideal sources, corner parasitics scaled from the nominal rules, and timing models without the
  ``-through`` and ``-to`` exceptions.
