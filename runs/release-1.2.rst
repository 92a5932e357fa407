Release 1.2: trials L1 to L7, runs X3, S6 and S6R
=================================================

Release 1.2 is commit 0c60e88, a new layout built from the RTL, with release 1.1's strict compare in the RTL, 20 spare
clusters, designed reset trees and the abstract of releases 1.0 and 1.1. S6 is ``make signoff THREADS=8`` from
a fresh clone of the release commit into an empty build folder: the flow from synthesis to GDS and the views,
``signoff run signoff/readout.toml`` and the project's own checks. S6R is ``signoff run signoff/readout.toml
--release`` on S6's build, with its own output folder. X3 is the same sign-off with ``--record`` on the work
build's identical layout, which wrote the record row that S6 compares with. The plan is in the physical design
notes (Spare cells, Reset distribution) and its review in the design review (B1 to B9).

Trials
------

The trials ran the flow on the work build, about three minutes each to GDS (runs.rst, L1 to L7):

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Change that followed
   * - L1, 28 clusters, reset leaves ``buf_4`` to 0.15 ns
     - scan chains of 602 to 608 flops, over the check's spread of 4; sign-off (V1) could not read the netlist,
       because a reset-tree net had its buffer's name
     - chains cut at the nearer boundary of a group of stages (603 to 607); nets named ``..._out``
   * - L3, leaves of at most 150 um
     - root net estimated at 0.26 ns, the feed from the bypass to the root a chain of five repair buffers
     - synchronizer and bypass moved beside the root (L4)
   * - V2, V3 on L4's layout
     - tie nets named as their tie cells broke the netlist reader again; with them renamed, every group but
       DRC passed, ``equiv``, ``rtl`` and ``structure`` with the spares present, and ``constrained`` and
       ``clocks`` with the spare flops' clocks tied
     - none needed
   * - L4's views
     - the abstract differed from ``views/readout.lef`` in 917 lines: the pins had moved with the netlist, and
       the antenna figures of most pins changed with the port nets' routing
     - the port frame: pins from the abstract, release 1.0's port cells and wires held (L5)
   * - L5
     - abstract equal byte for byte; cells left under the frame's Metal2 wires had no pin access (DRT-0073)
       until the wires got placement blockages; largest spare distance 209.8 um against 200 um
     - spares inserted after the incremental placement (L6)
   * - L6, 26 clusters
     - routed at 57.02%, over the band; 26 clusters had given 56.73% in L4, so the placement and repairs move
       the figure by about 0.3 points
     - 20 clusters, the budget of about 0.5 points, and reset buffers sized to 0.22 ns at the slow corner
       on estimated wires, which the routed tree meets at the typical corner (L7)
   * - X3 on L7's layout
     - every group passed but DRC: 127 NW.b, 1 pSD.b and 2 pSD.k markers in one-site gaps that the fill left
       under the frame's placement blockages
     - the blockages are removed before the fill; the record row was written

S6
--

.. code-block:: text

   port frame: 181 pins from views/readout.lef
   spares: 20 cluster centres, weighted distance 215.0 um, largest distance 215.0 um, largest for weighted registers 178.4 um
   reset trees: core, 1270 sinks, 246 buffers in 4 levels (3 below the root), 205 buffers of synthesis removed
   reset trees: ring, 90 sinks, 24 buffers in 3 levels (2 below the root), 14 buffers of synthesis removed
   route: 181 port nets with the frame's wires
   route: 0 router markers, 0 wiring faults, 0 antenna violations
   summary final: setup wns 0.806 tns 0.000, hold wns slow 0.109 fast 0.061, cell area 593541 um2, cells 32723
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        39 of 39 items passed, 124 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  drc          3 of 3 items passed, 2187 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=5.9354e+05 wire_length_um=1.6312e+06 power_mw=34.673 period_ns=8.7 setup_slack_ns=0.81151 hold_slack_ns=0.078369 ...
   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   PASS utilization: 56.8% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/distance: largest 212.1 um (u_sum_i1.rd_data[1]$_DFF_P_, cluster 04) against 225.0 um, for weighted registers 176.8 um (u_config.u_fifo.g_entry[0].stored[29]$_DFF_P_, cluster 15) against 190.0 um
   PASS spares/fixed: 320 spares against views/readout_spares.csv, 0 moved, 0 not fixed, 0 missing, 0 not listed
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS fanout: 324 registers within 24 loads, worst 21 at u_capture.lane_q[89]$_DFF_PP0_
   PASS reset-trees: core 3 levels, fanout 8, typical transition 0.129 ns; ring 2 levels, fanout 7, typical transition 0.106 ns, no chains, with extracted parasitics
   compare stage u_kernel.res_state$_DFF_PP0_/D: setup slow 1.554 hold slow 0.848, setup fast 5.824 hold fast 0.300 ns
   PASS views

S6 took 43 minutes, 36 of them in the sign-off command's DRC. The lock check found nothing to compare in S6's
folder, and S6R, run with the lock in place, passed it. S6's figures equal X3's, and the
abstract, the timing models and the spare list it built equal the committed ones (``rebuilt``).

S6R
---

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

S6R took 24 minutes, beside another sign-off run, and ended with nothing open: ``signoff/pending`` is empty.
Every group passed, the lock included.

Before and after
----------------

Release 1.1's figures are S5's (runs/release-1.1.rst). Its reset figures were read from S5's layout with a
one-off query, since the reset-tree report needs the designed trees' names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S5)
     - Release 1.2 (S6)
   * - Cell area without fill, with spares
     - 586,091 um2
     - 593,541 um2
   * - Cell area without spares
     - 586,091 um2
     - 588,533 um2
   * - Utilization of the area left by memories and halos
     - 56.1%
     - 56.8%, 56.3% without spares
   * - Cells as placed
     - 32,465
     - 32,723, 32,403 without spares
   * - Spare clusters, cells, area
     - none
     - 20 clusters of 16 cells, 320 cells, 5,008 um2
   * - Largest distance from a register to a spare flop
     - no spares
     - 212.1 um (``u_sum_i1.rd_data[1]``); weighted registers 176.8 um
   * - Core reset tree: sinks, buffers, levels
     - 1,269 sinks, 241 repair buffers, 19 levels
     - 1,270 sinks, 246 buffers, 3 levels below the root
   * - Core reset insertion, slow / typical / fast (ns)
     - 0.38 to 4.82 / n.a. / 0.15 to 1.89
     - 0.71 to 0.90 / 0.44 to 0.57 / 0.29 to 0.37
   * - Core reset spread, slow / fast (ns)
     - 4.44 / 1.74
     - 0.19 / 0.08
   * - Ring reset tree
     - 90 sinks, 15 buffers, 6 levels, 0.00 to 1.89 ns at slow
     - 90 sinks, 24 buffers, 2 levels below the root, 0.49 to 0.63 ns at slow
   * - Worst reset-tree transition at the typical corner
     - not measured
     - 0.129 ns (limit 0.150)
   * - Recovery, functional, slow / typical / fast (ns)
     - +2.539 / +4.785 / +6.080
     - +6.488 / +7.218 / +7.617
   * - Removal, functional, slow / typical / fast (ns)
     - +0.831 / +0.479 / +0.290
     - +1.200 / +0.722 / +0.470
   * - Recovery, shift, slow / typical / fast (ns)
     - +14.145 / +16.384 / +17.689
     - +16.581 / +17.865 / +18.575
   * - Removal, shift
     - not timed (no hold relation in shift)
     - not timed
   * - Setup, slow corner, functional
     - +0.547 ns
     - +0.812 ns
   * - Hold, worst corner
     - +0.072 ns
     - +0.078 ns
   * - Compare stage, setup slow / hold fast
     - +0.492 / +0.368 ns (1.0: +1.494 / +0.304)
     - +1.554 / +0.300 ns
   * - Mean clock arrival, ``clk``, slow / fast
     - 1.385 / 0.602 ns
     - 1.467 / 0.633 ns
   * - Power, typical, workload
     - 34.43 mW
     - 34.67 mW
   * - Static IR drop, worst rail
     - 0.102% (1.23 mV)
     - 0.119% (1.42 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Abstract
     - ``views/readout.lef``
     - built equal to ``views/readout.lef`` byte for byte

The compare stage has its release 1.0 margin back, since the new layout placed the synthesized comparator
afresh. Recovery grows because the longest reset path fell from 4.82 to 0.90 ns at the slow corner, and
removal because the shortest one rose from 0.38 to 0.71 ns: in release 1.1 a few sinks hung on the first repair
buffer next to the bypass. The drop's worst point is again an ADC input buffer at the west edge, at
(1.41, 608.75) um.

What failed or went unchecked
-----------------------------

- The spares meet the budget of about 0.5 points but not the distance of about 150 um: the layout reaches
  212 um, and 150 um would take about 36 clusters, which the floorplan check's band does not leave room for.
- At S6, no metal-only change had been made on this layout, so the spares were shown to be tied, placed and
  listed, not to be usable. ECO 2 (release 1.2.1, runs/eco2.rst) later used 12 cells of two clusters.
- DRC ran without the density rules, as in every release.
- The spare cells are outside the scan chains and untestable until a change uses them.
- The reset figures of release 1.1 come from a one-off query on S5's layout, not from a committed target.
- The tie cases (``+test=ties``) take the number of tones from the block's identification register, so a
  build that reported fewer tones would plan and pass with fewer; each case runs once on one fixed schedule,
  the tie at zero comes at one parity per tone only, and a saturated integral is never compared with the
  opposite extreme threshold. The model stops after 8 errors, so a failing run shows its first cases only.
- X3 failed on DRC, and the fix came before S6; X3's figures, which the record holds, are those of the same
  layout less the fill, which changes no figure that the record compares.
