Release 1.3: trials F0 to F4, runs X5, S8, S8R and S8F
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

Each trial ran the flow on the work build, under two minutes to GDS on 8 threads (runs.rst, F0 to F4, C1 to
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
     - routed at 56.8%, spare flops within 49.6 um and inside the registers' arrivals, four leaf buffers added
     - signed off as X5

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

Before and after
----------------

Release 1.2's figures are those of S6, as S7 rebuilt them from release 1.2.1's commit. Slack is the sign-off's,
in ns, worst over each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S6), 8.70 ns
     - Release 1.3 (X5), 8.70 ns
     - Release 1.3 (X5), 7.69 ns
   * - setup, functional, slow / typical / fast
     - +0.812 / +2.142 / +2.882
     - +1.091 / +2.333 / +2.985
     - +0.081 / +1.323 / +1.975
   * - hold, functional, slow / typical / fast
     - +0.129 / +0.102 / +0.078
     - +0.141 / +0.103 / +0.075
     - +0.141 / +0.103 / +0.075
   * - setup, shift, slow / typical / fast
     - +7.518 / +7.984 / +8.251
     - +6.141 / +6.787 / +7.131
     - +6.141 / +6.787 / +7.131
   * - hold, shift, slow / typical / fast
     - +0.129 / +0.102 / +0.078
     - +0.141 / +0.103 / +0.075
     - +0.141 / +0.103 / +0.075
   * - recovery, functional, slow / typical / fast
     - +6.488 / +7.218 / +7.617
     - +6.421 / +7.124 / +7.531
     - +5.411 / +6.114 / +6.521
   * - removal, functional, slow / typical / fast
     - +1.200 / +0.722 / +0.470
     - +0.990 / +0.568 / +0.356
     - +0.990 / +0.568 / +0.356
   * - sum memories' read registers, setup slow (``make path-classes``)
     - +1.233 (F0 +0.223 at 7.69 ns)
     - +1.093
     - +0.083
   * - ``clk`` registers' arrival at slow, spread (``make clock-tree``)
     - 1.342 to 1.529 ns, 0.187 ns
     - 1.239 to 1.376 ns, 0.138 ns
     - the same
   * - memories' clock pins at slow
     - 1.236 to 1.287 ns
     - 1.248 to 1.281 ns
     - the same
   * - power: total / clock network / registers / logic / memories (mW)
     - 34.67 / 5.45 / 15.68 / 10.00 / 3.54
     - 34.57 / 5.33 / 15.93 / 9.77 / 3.54
     - 38.33 / 5.98 / 17.79 / 10.85 / 3.72
   * - static drop, worst rail
     - 0.119% (1.42 mV)
     - 0.101% (1.21 mV)
     - 0.113% (1.36 mV)
   * - cell area, utilization, with / without spares
     - 593,541 um2, 56.8% / 56.3%
     - 593,263 um2, 56.8% / 56.3%
     - the same layout
   * - cells, with / without spares
     - 32,723 / 32,403
     - 32,938 / 32,618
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
the sign-off's worst over both reset trees, from the synchronizers' outputs.

Worst paths at 7.69 ns
----------------------

``make path-classes`` on the extracted layouts, at the slow corner against the 130 MHz constraints. Before is
release 1.2's layout (F0), after is F4's, which X5 signed off.

.. list-table::
   :header-rows: 1

   * - Class
     - F0 (release 1.2)
     - F4 (release 1.3)
   * - sum memories' read registers
     - +0.223
     - +0.083
   * - weight memory's read registers
     - +0.490
     - +0.298
   * - lane mixers
     - +0.177
     - +0.340
   * - kernel products
     - +0.111
     - +0.259
   * - kernel difference
     - +0.141
     - +0.345
   * - compare stage
     - +0.544
     - +0.694
   * - drain clock-gate enables
     - -0.204
     - +0.172
   * - invalid-sample flag
     - not in the layout
     - +0.846 (scan enable of ``frame_invalid``)
   * - result and drain ports
     - +2.541, +1.748
     - +2.131, +1.519

The ten worst paths in F0 were three drain clock-gate enables (-0.204 to +0.127), six kernel products and
differences (+0.111 to +0.165) and one lane mixer (+0.177). In F4 all ten are sum memories' reads, from
``u_sum_i0`` and ``u_sum_i1`` (+0.083 to +0.096): the balanced tree gives the read registers no later clock than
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
