Release 1.3: trials F0 to F5, runs X5, S8, S8R and S8F
======================================================

Release 1.3 is one new layout for two speed grades of ``clk``: 115 MHz (8.70 ns) and 130 MHz (7.69 ns). It is
built at 7.69 ns from the RTL, which now carries release 1.2.1's invalid-sample flag, and keeps release 1.2.1's
function and cycle timing, the outline, pins, grid and abstract. ``signoff/readout.toml`` signs the layout off
at 115 MHz and ``signoff/readout130.toml`` at 130 MHz, with the testbench that signed off release 1.2.1. X5 is
both sign-offs with ``--record`` on the work build, which wrote the record rows. S8 is ``make signoff THREADS=8``
from a fresh clone of the release commit into an empty build folder, and S8R and S8F are ``signoff run
signoff/readout.toml --release`` and ``signoff run signoff/readout130.toml --release`` on S8's build. The plan
is in the physical design notes (130 MHz grade) and its review in the design review (H1 to H10).

The 130 MHz grade is not signed off. The layout meets 7.69 ns, but one run of the testbench,
``+test=backpressure``, fails at that period for a reason of its own (below), and the gate-level runs,
coverage and mutants of that grade, which need every run to pass, fail with it. These five items stand in
``tb/pending``, so ``readout130`` ends in SIGNOFF OPEN and its release run fails.

The testbench's miss at 7.69 ns
-------------------------------

The ring host sends a timed write of ``shots`` for a 2-point window that it sees open, and expects the write's
last word to reach the block in a window of core cycles 16 to 20 after the window's first cycle. It looks for
the window only after a wait of its own, so it can find one that opened up to 14 cycles before, and the write's
window then starts only 2 cycles ahead. Three ring words take 50 to 70 ns from there, 6.5 to 9.1 cycles at
7.69 ns and 5.7 to 8.0 at 8.70 ns, and the host fails the run when the predicted cycle is past the window:

.. code-block:: text

   timed write at cycle 3497 window 3499..3503 queue 0
   BENCH FAIL at 26933300 ns, core cycle 3502, ring cycle 1347: bench: a timed ring write missed cycles 3499 to 3503

The host's timing depends on its own clocks, its random waits and the model's window, and not on the design's
outputs. A copy of the testbench with a print added showed the queue empty at every failing write, and runs
with seeds 1 to 8 missed such writes for six seeds at 7.69 ns and for none at 8.70 ns. At 8.70 ns every run
passes.

Trials
------

Each trial ran the flow on the work build, under two minutes to GDS on 8 threads (runs.rst, F0 to F5, C1 to
C4). ``make path-classes`` gives the worst setup slack by class on an extracted layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Change that followed
   * - F0, release 1.2's layout (S7's build) at 7.69 ns
     - one failing endpoint, the clock-gate enable of ``u_drain.g_buffer[2]`` from ``drain_ready`` at -0.204 ns
       through a ``nor3_1`` with a 1.1 ns transition; then kernel products +0.111 ns, lane mixers +0.177 ns,
       sum memories' reads +0.223 ns
     - the budget in the physical design notes; no RTL change planned
   * - F1, first layout at 7.69 ns
     - +0.306 ns setup, but routed at 57.4%, over the band: the clock tree spent skew on the data paths and took
       1,078 buffers, against 849 balanced; seven spare flops over 50 um from their clock, up to 209.9 um
     - a balanced tree (F2)
   * - F2, balanced tree
     - routed at 57.0%, 0.01 points over; 11 spare flops over 50 um, up to 414.5 um, some clustered with far
       registers and one in a region of gated registers only
     - C1 to C4 on the tree stage
   * - C1 to C4, tree stage alone
     - power recovery after the repairs gives back 1,848 um2 at no loss of slack (C2); leaf clusters of at most
       60 or 100 um bring every spare flop near but cost 1,588 or 1,105 clock buffers (C3, C4)
     - power recovery kept; the spare flops moved to near leaves after the tree instead (F3)
   * - F3
     - routed at 56.8%, spare flops within 49.9 um, but three on leaves that drive clock gates, 0.4 to 0.6 ns
       before the registers
     - only leaves that drive flip-flops alone are taken (F4)
   * - F4
     - routed at 56.8%, spare flops within 49.6 um and inside the registers' arrivals, four leaf buffers added;
       signed off as X5, which wrote the record rows; three spare flops sat on leaves behind clock gates, where
       they would see no edge while the gate is closed
     - leaves behind clock gates are not taken, and a cluster with no free leaf near gets its own (F5)
   * - F5
     - routed at 56.9%, spare flops within 49.6 um on the free-running clock, six leaf buffers added, sum
       memories' reads +0.076 ns
     - the release layout, which S8 rebuilt and signed off

X5
--

X5 ran both sign-offs with ``--record`` on F4's layout, side by side, and wrote the record rows of ``readout`` and
``readout130`` in runs/signoff.csv. Lines from the reports:

.. code-block:: text

   summary final: setup wns 0.083 tns 0.000, hold wns slow 0.131 fast 0.064, cell area 593263 um2, cells 32938
   spares: 11 spare flops moved to a nearer clock leaf, 4 leaf buffers added beside their clusters
   PASS  lock         3 of 3 items passed, 0 s
   OPEN  bench        15 of 16 items passed, 98 s
   PASS  drc          3 of 3 items passed, 2132 s
   figures: ... cell_area_um2=5.9326e+05 power_mw=38.333 period_ns=7.69 setup_slack_ns=0.080916 hold_slack_ns=0.074872 ...
   SIGNOFF OPEN readout130 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=5.9326e+05 power_mw=34.574 period_ns=8.7 setup_slack_ns=1.0909 hold_slack_ns=0.074872 ...
   SIGNOFF PASS readout: 30 passed; not applicable: frozen, levels, faults, record
   PASS utilization: 56.8% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/clock: 0 of 40 spare flops off the core clock, 0 over 50.0 um from the cell that drives their clock, largest 49.6 um of 40 judged

S8
--

S8 built the release commit from a fresh clone into an empty build folder in 41.5 minutes on 8 threads. Its
layout equals F5's: the flow printed the same summaries, and the views read back the same. Lines from the
log:

.. code-block:: text

   summary final: setup wns 0.076 tns 0.000, hold wns slow 0.157 fast 0.068, cell area 594356 um2, cells 33124
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN readout130 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
   PASS utilization: 56.9% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/clock: 0 of 40 spare flops off the core clock, 0 over 50.0 um from the cell that drives their clock, largest 49.6 um of 40 judged
   PASS spares/fixed: 320 spares against views/readout_spares.csv, 0 moved, 0 not fixed, 0 missing, 0 not listed
   PASS scan-shift: 8 chains, 4976 scan flops, every pattern intact
   PASS fanout: 324 registers within 24 loads, worst 24 at u_capture.lane_i[89]$_DFF_PP0_
   PASS reset-trees: core 3 levels, fanout 8, typical transition 0.130 ns; ring 2 levels, fanout 7, typical transition 0.117 ns, no chains, with extracted parasitics
   compare stage u_kernel.res_state$_DFF_PP0_/D: setup slow 0.686 hold slow 0.991, setup fast 4.889 hold fast 0.345 ns

S8R and S8F
-----------

S8R and S8F ran the release bars of each grade on S8's build, each with its own output folder. At 115 MHz
nothing was open. At 130 MHz the five items of ``tb/pending`` count as failures under the release bars, and
nothing else failed:

.. code-block:: text

   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL readout130 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults

Before and after
----------------

Release 1.2's figures are those of S6, as S7 rebuilt them from release 1.2.1's commit; release 1.3's are S8's.
Slack is the sign-off's, in ns, worst over each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S6), 8.70 ns
     - Release 1.3 (S8), 8.70 ns
     - Release 1.3 (S8), 7.69 ns
   * - setup, functional, slow / typical / fast
     - +0.812 / +2.142 / +2.882
     - +1.085 / +2.433 / +3.044
     - +0.075 / +1.423 / +2.034
   * - hold, functional, slow / typical / fast
     - +0.129 / +0.102 / +0.078
     - +0.152 / +0.099 / +0.072
     - +0.152 / +0.099 / +0.072
   * - setup, shift, slow / typical / fast
     - +7.518 / +7.984 / +8.251
     - +6.067 / +6.743 / +7.106
     - +6.067 / +6.743 / +7.106
   * - hold, shift, slow / typical / fast
     - +0.129 / +0.102 / +0.078
     - +0.152 / +0.099 / +0.072
     - +0.152 / +0.099 / +0.072
   * - recovery, functional, slow / typical / fast
     - +6.488 / +7.218 / +7.617
     - +6.441 / +7.147 / +7.550
     - +5.431 / +6.137 / +6.540
   * - removal, functional, slow / typical / fast
     - +1.200 / +0.722 / +0.470
     - +1.009 / +0.580 / +0.364
     - +1.009 / +0.580 / +0.364
   * - sum memories' read registers, setup slow (``make path-classes``)
     - +1.233 (+0.223 at 7.69 ns, F0)
     - +1.086 (F5)
     - +0.076 (F5)
   * - ``clk`` registers' arrival at slow, spread (``make clock-tree``)
     - 1.342 to 1.529 ns, 0.187 ns
     - 1.242 to 1.376 ns, 0.134 ns (F5)
     - the same
   * - memories' clock pins at slow
     - 1.236 to 1.287 ns
     - 1.250 to 1.309 ns (F5)
     - the same
   * - power: total / clock network / registers / logic / memories (mW)
     - 34.67 / 5.45 / 15.68 / 10.00 / 3.54
     - 34.59 / 5.34 / 15.94 / 9.77 / 3.54
     - 38.35 / 5.99 / 17.80 / 10.85 / 3.72
   * - static drop, worst rail
     - 0.119% (1.42 mV)
     - 0.102% (1.22 mV)
     - 0.114% (1.36 mV)
   * - cell area, utilization, with / without spares
     - 593,541 um2, 56.8% / 56.3%
     - 594,356 um2, 56.9% / 56.4%
     - the same layout
   * - cells, with / without spares
     - 32,723 / 32,403
     - 33,124 / 32,804
     - the same layout
   * - spare flop to the cell that drives its clock
     - no clock
     - at most 49.6 um
     - the same layout
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

The clock-network figure is the sign-off's clock power, the registers' its sequential power, the logic its
combinational power and the memories its macro power. No clock was moved on purpose at the memories or their
read registers: the memories' clock pins sit inside the registers' arrivals. The recovery and removal rows are
the sign-off's worst over both reset trees, from the synchronizers' outputs. The rows marked F5 come from the
project's reports on the work build's identical layout.

Worst paths at 7.69 ns
----------------------

``make path-classes`` on the extracted layouts, at the slow corner against the 130 MHz constraints. Before is
release 1.2's layout (F0), after is F5's, the release layout.

.. list-table::
   :header-rows: 1

   * - Class
     - F0 (release 1.2)
     - F5 (release 1.3)
   * - sum memories' read registers
     - +0.223
     - +0.076
   * - weight memory's read registers
     - +0.490
     - +0.290
   * - lane mixers
     - +0.177
     - +0.355
   * - kernel products
     - +0.111
     - +0.289
   * - kernel difference
     - +0.141
     - +0.348
   * - compare stage
     - +0.544
     - +0.686
   * - drain clock-gate enables
     - -0.204
     - +0.323
   * - invalid-sample flag
     - not in the layout
     - +1.052 (scan enable of ``bank_invalid``)
   * - result and drain ports
     - +2.541, +1.748
     - +2.129, +1.594

The ten worst paths in F0 were three drain clock-gate enables (-0.204 to +0.127), six kernel products and
differences (+0.111 to +0.165) and one lane mixer (+0.177). In F5 all ten are sum memories' reads
(+0.076 to +0.095): the balanced tree gives the read registers no later clock than
the memory, and the memory's 6.93 ns clock-to-output leaves little else.

What failed or went unchecked
-----------------------------

- The 130 MHz grade is not signed off: ``+test=backpressure`` fails at 7.69 ns for the testbench's own reason
  (above), and with it the gate-level runs of that grade, coverage and mutants. These stand in ``tb/pending``.
  Coverage and mutants ran in full at 8.70 ns on the same RTL (100% lines, 99.7% branches, 30 of 30 and 20 of
  20 mutants caught).
- The test of the 12-cycle bound from a ring write to the staging copy runs at both periods, but no sweep of the
  ring clock's phase against the core clock was run.
- The spare cells stay outside the scan chains, the largest distance from a register to a spare flop is 220.1 um
  against the target of about 150 um, and DRC ran without the density rules, as in every release.
- The reset trees' figures above are the sign-off's. The project's reset-tree report holds both trees to their
  limits at the layout's constraints.
