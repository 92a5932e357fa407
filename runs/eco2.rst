ECO 2, invalid-sample flag: trials E1 to E4, runs X4 and T2
===========================================================

ECO 2 puts the bank's invalid-sample flag into bit 16 of the drain header on release 1.2's routed database,
from spare cells and metal alone. The plan is doc/eco.rst (ECO 2) and its review doc/design_review.rst (G1 to
G8). The plan and its estimate were written, and the plan sent to review, before the first run of the stage;
the review's findings came back after the first two trials and went into the stage. X4 is ``signoff run
signoff/readout_eco2.toml --record`` on the work build, whose release 1.2 layout is S6's. T2 is ``make
eco-flag-on-1.2``, the patched testbench on release 1.2's RTL.

Estimate against the frozen check
---------------------------------

The plan estimated 32 nets rerouted (11 new nets between spare cells, 8 tie nets that lose pins, 5 existing
nets that gain a load, the net of ``push_word[16]`` and the new net that takes its loads, 3 clock and 3 reset
leaf nets) and up to 4 more for buffers, and set the goal at twice that, 72, before the first run. The stage
found 29 nets with new or lost pins and 23 more whose Metal1 and Metal2 wires covered the used spares' open
pins, which the estimate had left out.

X4's frozen check and goals:

.. code-block:: text

   frozen | placement | 0 changes
   frozen | base_layers | 0 changes
   frozen | clock_tree | 0 changes (frozen.except allows 3 changes: the three flops)
   goals | cells_added | 0 (at most 0)
   goals | cells_removed | 0 (at most 0)
   goals | cells_resized | 0 (at most 0)
   goals | cells_moved | 0 (at most 0)
   goals | nets_rerouted | 50 (at most 72)

The check counts 50 nets rerouted; the stage gave 52 to the router (29 with new or lost pins and 23 over the
used spares).

Trials of the stage
-------------------

Each trial ran the stage on the work build in about 20 seconds, then release 1.2's final stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Change that followed
   * - E1, clusters nearest the registers they read, any leaf with a free load
     - the router found no access point for a spare ``mux2``'s output (DRT-0073): release 1.2 had routed other
       nets' Metal2 over the open pins
     - nets over the used spares are routed anew (10 to 23 nets)
   * - E2, after the review
     - the window strobes fed two gates each, and the drain-side cluster lay far from header bit 16's loads;
       two flops took leaves that feed clock gates and were clocked 0.5 ns early (skew 0.651 ns)
     - strobes into the ``nand2`` alone, nets tapped where a load is free, the drain-side cluster near bit 16's
       gate, clock leaves that drive flip-flops alone
   * - E3
     - the nearest free flip-flop leaves lay 380 to 700 um away; sign-off's clock check found 15 clock pins at
       184 ps at the typical corner, over 150 ps
     - the leaf distance counts four times in the choice of cluster
   * - E4, the stage as committed
     - clusters ``spare_05`` and ``spare_02``, flops 79 to 114 um from their leaves, register skew 0.188 ns
       (0.187 in release 1.2)
     - none

The stage's log of E4:

.. code-block:: text

   eco: push_word[16] is _19949_, with 5 loads
   eco: window side spare_05, drain side spare_02
   eco: spare_05_dff0 clocked by clknet_leaf_221_clk (97 um), reset by reset_core_3_205_out (85 um)
   eco: spare_05_dff1 clocked by clknet_leaf_226_clk (114 um), reset by reset_core_3_205_out (81 um)
   eco: spare_02_dff0 clocked by clknet_leaf_184_clk (79 um), reset by reset_core_3_209_out (36 um)
   eco: 12 spare cells used, 29 nets with new or lost pins
   eco: 23 nets over the used spares routed anew
   eco route: 0 router markers, 0 wiring faults, 0 antenna violations

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - ``spare_05`` (flops at 1382.40, 302.40 and 1379.04, 306.18 um)
     - ``dff0``, ``dff1``, ``nand2``, ``inv0``, ``inv1``, ``nor2``, ``aoi21``, ``mux2``
     - ``bank_invalid``, ``last_bank_invalid`` and their next states
   * - ``spare_02`` (flop at 1511.52, 774.90 um)
     - ``dff0``, ``mux2``, ``aoi21``, ``inv0``
     - ``frame_invalid`` and header bit 16

Every place is in ``views/readout_spares.csv``. The picture shows the used spares (first highlight colour),
the other spares (second) and the new nets (third), ``make eco-picture``:

.. image:: readout_eco2.png

Slack of the new and moved endpoints
------------------------------------

``make eco-timing`` on the extracted layouts:

.. code-block:: text

   release 1.2 u_drain.drain_data[16]$_DFF_PP0_/D: setup slow 4.566 hold slow 0.709, setup fast 7.035 hold fast 0.245 ns
   release 1.2 u_drain.g_buffer[0].word[16]$_DFF_P_/D: setup slow 5.030 hold slow 1.291, setup fast 7.199 hold fast 0.417 ns
   release 1.2.1 spare_02_dff0/D: setup slow 6.537 hold slow 0.690, setup fast 7.730 hold fast 0.248 ns
   release 1.2.1 spare_05_dff0/D: setup slow 6.382 hold slow 0.677, setup fast 7.673 hold fast 0.241 ns
   release 1.2.1 spare_05_dff1/D: setup slow 6.421 hold slow 0.665, setup fast 7.681 hold fast 0.239 ns
   release 1.2.1 u_drain.drain_data[16]$_DFF_PP0_/D: setup slow 3.273 hold slow 0.710, setup fast 6.609 hold fast 0.246 ns
   release 1.2.1 u_drain.g_buffer[0].word[16]$_DFF_P_/D: setup slow 3.769 hold slow 1.095, setup fast 6.793 hold fast 0.349 ns

The other three FIFO entries' bit 16 are within 10 ps of entry 0. Header bit 16's path from the sum memories
lost 1.3 ns at the slow corner to the new gate and its wires and keeps 3.27 ns.

X4
--

.. code-block:: text

   PASS  equiv        6 of 6 items passed (4976 of 4976 registers' next states proved equal to the synthesised netlist)
   PASS  rtl          7 of 7 items passed (4656 of 4976 proved, the rest on 64 random runs of 20000 cycles)
   PASS  frozen       8 of 8 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2059 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... cell_area_um2=5.9354e+05 wire_length_um=1.6371e+06 power_mw=34.704 period_ns=8.7 setup_slack_ns=0.81013 hold_slack_ns=0.07821 ...
   SIGNOFF PASS readout-eco2: 31 passed; not applicable: levels, faults, record

.. list-table:: Release 1.2 (S6) and 1.2.1 (X4)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.2.1
   * - Setup, slow corner, functional
     - +0.812 ns
     - +0.810 ns
   * - Hold, worst corner
     - +0.078 ns
     - +0.078 ns
   * - Registers
     - 4,973
     - 4,976
   * - Cells, cell area
     - 32,723, 593,541 um2
     - the same cells
   * - ``clk`` register skew, slow (``make eco-clock-tree``)
     - 0.187 ns
     - 0.188 ns
   * - Power, typical, workload
     - 34.67 mW
     - 34.70 mW
   * - Static IR drop, worst rail
     - 0.119% (1.42 mV)
     - 0.119% (1.42 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Line and branch coverage, mutants
     - 100%, 99.7%; 30 of 30, 20 of 20
     - 100%, 99.7%; 30 of 30, 20 of 20
   * - Abstract
     - ``views/readout.lef``
     - built equal to it byte for byte

T2
--

On release 1.2's RTL the patched bench fails ``invalid_flag`` and the four runs whose random traffic has invalid
samples, all on header bit 16, and passes the other eleven:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        11 of 16 items passed, 32 s
           fail run/test=random,seed=1: BENCH FAIL at 26182650 ns, core cycle 3010, ring cycle 1309: drain header ...
           fail run/test=random,seed=2: ...
           fail run/test=backpressure: ...
           fail run/test=illegal: ...
           fail run/test=invalid_flag: BENCH FAIL at 27026550 ns, core cycle 3107, ring cycle 1352: drain header of bank 1 is 0001_0003_0000_0461, expected 0001_0003_0001_0461 (invalid-sample flag 0, expected 1)

On the patched RTL all runs pass, ``invalid_flag`` with every one of its 15 cases seen.

What failed or went unchecked
-----------------------------

- The flag's three registers are in no scan chain: joining them would need free ``scan_en`` loads near each
  and a cut in a chain. Their logic, 9 spare gates, and header bit 16's new gate lose stuck-at coverage.
- The bench may hold at most 12 runs, so the patch drops ``+test=random +seed=3`` to make room for
  ``invalid_flag``. Random seeds 4 to 33 and more ``backpressure`` and ``illegal`` seeds passed on the patched
  RTL in a scratch copy but are not in the bench.
- No layer-by-layer comparison of the two GDS files was made; the frozen check's ``base_layers`` holds every
  cell, fill included, in its place.
- Release 1.2's clock leaves are mostly full, so the flops' clock wires run 79 to 114 um; the next base should
  keep free leaf loads near its clusters.
- The estimate of rerouted nets left out the nets over the used spares.

S7, S7E and S7R: the release runs
---------------------------------

S7 is ``make signoff THREADS=8`` from a fresh clone of commit 81432f5 into an empty build folder. It rebuilt
release 1.2 from the RTL, signed it off with ``signoff/readout.toml``, built ECO 2 on its routed database and
signed release 1.2.1 off with ``signoff/readout_eco2.toml`` in a make of its own beside it, and ran the
project's own checks on both layouts. It took 29 minutes, 25 of them in the two sign-offs' DRC side by side,
and ended with exit status 0. The lock was in place beside the clone, so both sign-offs ran their lock check.

.. code-block:: text

   summary final: setup wns 0.806 tns 0.000, hold wns slow 0.109 fast 0.061, cell area 593541 um2, cells 32723
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   eco: window side spare_05, drain side spare_02
   eco: 12 spare cells used, 29 nets with new or lost pins
   eco: 23 nets over the used spares routed anew
   eco route: 0 router markers, 0 wiring faults, 0 antenna violations
   summary final: setup wns 0.805 tns 0.000, hold wns slow 0.110 fast 0.062, cell area 593541 um2, cells 32723
   PASS  frozen       8 of 8 items passed, 231 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=5.9354e+05 wire_length_um=1.6371e+06 power_mw=34.704 period_ns=8.7 setup_slack_ns=0.81013 hold_slack_ns=0.07821 ...
   SIGNOFF PASS readout-eco2: 32 passed; not applicable: levels, faults
   PASS spares/tied: 0 inputs off their cluster's ties, 0 ties over 8 pins, 0 outputs in use, 12 of 12 used spares exempt
   PASS spares/fixed: 320 spares against views/readout_spares.csv, 0 moved, 0 not fixed, 0 missing, 0 not listed
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets
   PASS fanout: 324 registers within 24 loads, worst 21 at u_capture.lane_q[89]$_DFF_PP0_
   clock tree clk at slow: 4238 registers from 1.342 to 1.530 ns, mean 1.434 ns, skew 0.188 ns; ...
   PASS reset-trees: core 3 levels, fanout 8, typical transition 0.129 ns; ring 2 levels, fanout 7, typical transition 0.106 ns, no chains, with extracted parasitics
   PASS views

The frozen check's items and goals in S7 equal X4's: ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement``, ``base_layers`` and ``clock_tree`` 0 changes (the three flops allowed under ``except``), 0
cells added, removed, resized or moved, 50 nets rerouted against 72. Every figure of both releases equals
X3's and X4's record rows (``record``), and the abstract, the timing models and the spare list rebuilt from
each layout equal the committed files (``rebuilt``); the abstract of release 1.2.1 is therefore
``views/readout.lef`` byte for byte. The core reset tree of release 1.2.1 has 1,273 sinks, three more than
1.2's: the used flops' reset pins.

S7E is ``signoff run signoff/readout_eco2.toml --release --out build/signoff-release-eco2`` and S7R is
``signoff run signoff/readout.toml --release --out build/signoff-release``, both on S7's build side by side,
11 minutes each. Both ended in SIGNOFF PASS with nothing open (``signoff/pending`` has no rows) and no group
left unrun:

.. code-block:: text

   S7E  PASS  lock         1 of 1 items passed, 0 s
   S7E  PASS  frozen       8 of 8 items passed, 280 s
   S7E  PASS  drc          3 of 3 items passed, 645 s
   S7E  PASS  goals        11 of 11 items passed, 0 s
   S7E  PASS  record       20 of 20 items passed, 0 s
   S7E  SIGNOFF PASS readout-eco2: 32 passed; not applicable: levels, faults
   S7R  PASS  lock         2 of 2 items passed, 0 s
   S7R  PASS  drc          3 of 3 items passed, 609 s
   S7R  PASS  record       20 of 20 items passed, 0 s
   S7R  SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

Release 1.2.1 is commit 81432f5. Later commits add only the release record and its notes.
