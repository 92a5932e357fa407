Runs
====

Every run of the layout flow that decided something, newest last. Setup is the worst slack at the slow
corner in functional mode, hold the worst at the slow and fast corners, both from the flow's own summary
line at the last stage reached unless marked as sign-off. TNS was 0.000 ns in every run. Overflow is the
global router's final count, DRC the detailed router's markers. Area is the standard-cell area without
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - P6: trial, TONES = 6
     - 1fbdbc3
     - placement, ideal clocks
     - +1.175
     - -0.641 / n.a.
     - n.a.
     - n.a.
     - 541,604
     - 30,202
   * - P7: trial, TONES = 7
     - 1fbdbc3
     - placement, ideal clocks
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 597,507
     - 33,606
   * - R0: first route
     - 12a786a
     - GDS
     - +0.984
     - +0.145 / +0.058
     - 0
     - 0
     - 581,307
     - 32,270
   * - R1: die grown by the measured cell growth
     - 12a786a
     - GDS, sign-off timing and layout
     - +0.945 (sign-off +1.136)
     - +0.152 / +0.053 (sign-off +0.054)
     - 0
     - 0
     - 581,775
     - 32,126
   * - R2: two sample copies per lane, lane sums split
     - 9d65fe2
     - full sign-off
     - +1.153 (sign-off +1.245)
     - +0.187 / +0.039 (sign-off +0.039)
     - 0
     - 0
     - 582,333
     - 32,139
   * - R3: scan inputs buffered
     - 6fcce29
     - GDS, sign-off timing
     - +1.079 (sign-off +1.189)
     - +0.180 / +0.070
     - 0
     - 0
     - 583,126
     - 32,618
   * - R4: port buffers kept by the repairs
     - dba3663
     - full sign-off from a clean build
     - sign-off +1.129
     - +0.173 / +0.069 (sign-off +0.065)
     - 0
     - 0 (sign-off DRC 0)
     - 582,820
     - 32,322
   * - S2: ``make signoff`` from a fresh clone
     - 539bf2f
     - full sign-off, SIGNOFF PASS
     - sign-off +1.129
     - sign-off +0.065
     - 0
     - 0 (sign-off DRC 0)
     - 582,820
     - 32,322
   * - I1: drop at the chip's TopMetal2 crossings, pairs every 151.2 um
     - cee9a9e
     - sign-off power and ir on S2's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 582,820
     - 32,322
   * - I2: the same, pairs every 302.4 um
     - cee9a9e
     - sign-off power and ir on S2's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 582,820
     - 32,322
   * - M1: core Metal5 straps joined to the rails
     - cee9a9e, changed in a scratch copy
     - global route, failed (GRT-0116)
     - +0.991 after the tree
     - +0.190 / +0.100 after the tree
     - 17,646
     - n.a.
     - 581,646
     - 32,300
   * - M2: core Metal5 straps joined to TopMetal1 only
     - cee9a9e, changed in a scratch copy
     - grid, failed (PDN-0179)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - S3: frozen outline, chip feed points, port loads and drivers
     - 1295005
     - full sign-off with --record, SIGNOFF PASS
     - sign-off +1.194
     - sign-off +0.071
     - 0
     - 0 (sign-off DRC 0)
     - 585,735
     - 32,437
   * - S4: ``make signoff`` from a fresh clone, release 1.0
     - 0dd88ae
     - full sign-off, SIGNOFF PASS, record 20 of 20 equal
     - sign-off +1.194
     - sign-off +0.071
     - 0
     - 0 (sign-off DRC 0)
     - 585,735
     - 32,437
   * - S4R: ``signoff run --release`` on S4's build
     - 0dd88ae
     - release bars, SIGNOFF PASS, nothing open
     - sign-off +1.194
     - sign-off +0.071
     - 0
     - 0 (sign-off DRC 0)
     - 585,735
     - 32,437
   * - X1: ECO 1, RTL change only, on the work build
     - (work tree)
     - full sign-off, layout groups pass, bench fails on the old model
     - sign-off +0.680
     - sign-off +0.072
     - 0
     - 0 (sign-off DRC 0)
     - 586,091
     - 32,465
   * - X2: ECO 1, whole patch, clock trunks left to the router, --record
     - (work tree)
     - full sign-off with --record, SIGNOFF PASS
     - sign-off +0.547
     - sign-off +0.072
     - 0
     - 0 (sign-off DRC 0)
     - 586,091
     - 32,465
   * - S5: ``make signoff`` from a fresh clone, release 1.0 and release 1.1
     - 30fc92a
     - full sign-off of both releases, SIGNOFF PASS twice, record 20 of 20 each
     - sign-off +1.194 (1.0), +0.547 (1.1)
     - sign-off +0.071 (1.0), +0.072 (1.1)
     - 0
     - 0 (sign-off DRC 0)
     - 585,735 (1.0), 586,091 (1.1)
     - 32,437 (1.0), 32,465 (1.1)
   * - S5E, S5R: ``signoff run --release`` on S5's build, release 1.1 and release 1.0
     - 30fc92a
     - release bars, SIGNOFF PASS, nothing open
     - as S5
     - as S5
     - 0
     - 0 (sign-off DRC 0)
     - as S5
     - as S5
   * - L1: release 1.2 trial, 28 spare clusters and reset trees with ``buf_4`` leaves
     - (work tree, a777449's parents)
     - GDS; V1, sign-off of the logic and timing groups, where ``equiv``, ``rtl``, ``structure`` and ``crossings``
       could not read the netlist (a reset-tree net named as its buffer)
     - +0.967
     - +0.174 / +0.070
     - 0
     - 0
     - 593,351
     - 32,629
   * - L2: scan chains cut at the nearer group boundary
     - (work tree)
     - GDS
     - +1.094
     - +0.188 / +0.060
     - 0
     - 0
     - 594,749
     - 32,747
   * - L3: leaves of at most 150 um, buffers sized on estimated wires, a diode in each cluster
     - (work tree)
     - GDS
     - +0.571 (layout constraints, ``scan_en`` paths)
     - +0.077 / +0.035
     - 0
     - 0
     - 593,641
     - 32,860
   * - L4: synchronizers beside the reset roots, 26 clusters
     - a777449
     - GDS; V2 and V3, sign-off of every group but DRC, all passed in V3 once the tie nets were renamed
     - +1.110
     - +0.153 / +0.070
     - 0
     - 0
     - 592,732
     - 32,583
   * - L5: port frame, pins and port nets of release 1.0
     - (work tree)
     - GDS, abstract equal to ``views/readout.lef``; spare distance 209.8 um over its limit
     - +0.735
     - +0.149 / +0.065
     - 0
     - 0
     - 591,594
     - 32,673
   * - L6: spares after the incremental placement
     - (work tree)
     - GDS; utilization 57.02%, over the band
     - +0.853
     - +0.180 / +0.073
     - 0
     - 0
     - 595,796
     - 32,796
   * - L7: 20 clusters, reset buffers sized to 0.22 ns
     - 9b0152c
     - GDS, own checks passed
     - +0.806
     - +0.109 / +0.061
     - 0
     - 0
     - 593,541
     - 32,723
   * - X3: L7's layout, full sign-off with --record
     - 9b0152c
     - full sign-off, SIGNOFF FAIL on DRC (130 NW.b and pSD markers in gaps under the frame's blockages)
     - sign-off +0.812
     - sign-off +0.078
     - 0
     - 0 (sign-off DRC 130)
     - 593,541
     - 32,723
   * - S6: ``make signoff`` from a fresh clone, release 1.2
     - 0c60e88
     - full sign-off, SIGNOFF PASS, record 20 of 20; own checks passed
     - sign-off +0.812
     - sign-off +0.078
     - 0
     - 0 (sign-off DRC 0)
     - 593,541
     - 32,723
   * - S6R: ``signoff run --release`` on S6's build
     - 0c60e88
     - release bars, SIGNOFF PASS, nothing open
     - as S6
     - as S6
     - 0
     - 0 (sign-off DRC 0)
     - as S6
     - as S6
   * - E1 to E4: ECO 2 trials on S6's layout (release 1.2.1)
     - (work tree)
     - ECO stage and final stage; E3 failed sign-off's clock-pin slew (184 ps)
     - +0.805 to +0.813
     - +0.109 / +0.046 to +0.062
     - 0
     - 0
     - 593,541 (no cell added)
     - 32,723
   * - X4: E4's layout, ECO 2 sign-off with --record
     - 307301d
     - full sign-off of release 1.2.1, SIGNOFF PASS
     - sign-off +0.810
     - sign-off +0.078
     - 0
     - 0 (sign-off DRC 0)
     - 593,541
     - 32,723
   * - S7: fresh clone, ``make signoff`` of releases 1.2 and 1.2.1
     - 81432f5
     - GDS and views of both, both sign-offs SIGNOFF PASS, own checks pass
     - sign-off +0.812 (1.2), +0.810 (1.2.1)
     - sign-off +0.078 (both)
     - 0
     - 0 (sign-off DRC 0)
     - 593,541
     - 32,723
   * - S7E, S7R: ``signoff run --release`` on S7's build, ECO 2's and 1.2's configurations
     - 81432f5
     - release bars, SIGNOFF PASS, nothing open
     - as S7
     - as S7
     - 0
     - 0 (sign-off DRC 0)
     - as S7
     - as S7
   * - F0: release 1.2's layout (S7's build) timed at 7.69 ns
     - 81432f5
     - extracted layout, layout tool, ``make path-classes`` (release-1.3.rst)
     - -0.204 (one clock-gate enable)
     - n.a. / +0.061
     - n.a.
     - n.a.
     - 593,541
     - 32,723
   * - F1: first layout at 7.69 ns, tree timed against the data paths
     - (work tree)
     - GDS and views; routed at 57.4%, over the band; 7 spare flops over 50 um from their clock, up to 209.9 um
     - +0.306
     - +0.094 / +0.058
     - 0
     - 0
     - 599,550
     - 33,713
   * - F2: balanced clock tree
     - (work tree)
     - routed at 57.0%, over the band by 0.01 points; 11 spare flops over 50 um, up to 414.5 um
     - +0.089
     - +0.145 / +0.072
     - 0
     - 0
     - 595,720
     - 33,320
   * - C1 to C4: clock-tree stage trials on F1's placement
     - (work tree)
     - clock tree stage; C1 power recovery with a setup margin (no change), C2 power recovery alone (-1,848 um2),
       C3 and C4 leaf clusters of at most 60 and 100 um (1,588 and 1,105 clock buffers, +9,170 and +7,490 um2)
     - -0.031 to +0.092 after the tree
     - +0.109 to +0.190 / +0.100
     - n.a.
     - n.a.
     - 592,236 to 601,406 after the tree
     - 32,831 to 33,920
   * - F3: balanced tree, power recovery after the repairs, spare flops' leaves within 50 um
     - (work tree)
     - GDS and views; routed at 56.8%; spare flops' clocks within 49.9 um, but three on leaves of clock gates,
       0.4 to 0.6 ns before the registers
     - +0.079
     - +0.153 / +0.064
     - 0
     - 0
     - 593,810
     - 32,993
   * - F4: F3 with spare flops on leaves that drive flip-flops alone
     - (work tree)
     - GDS and views; routed at 56.8%; spare flops' clocks within 49.6 um and inside the registers' arrivals,
       4 leaf buffers added
     - +0.083
     - +0.131 / +0.064
     - 0
     - 0
     - 593,263
     - 32,938
   * - X5: F4's layout, both grades' sign-off with --record
     - 55ad4d4
     - 115 MHz SIGNOFF PASS; 130 MHz SIGNOFF OPEN, open only on the testbench's backpressure run and the items
       that need it
     - sign-off +1.091 (115 MHz), +0.081 (130 MHz)
     - sign-off +0.075
     - 0
     - 0 (sign-off DRC 0)
     - 593,263
     - 32,938
   * - F5: F4 with no spare flop behind a clock gate
     - ee0dbfd
     - GDS and views; routed at 56.9%; spare flops' clocks within 49.6 um, 6 leaf buffers added
     - +0.076
     - +0.157 / +0.068
     - 0
     - 0
     - 594,356
     - 33,124
   * - S8: ``make signoff`` from a fresh clone, release 1.3, both grades
     - ee0dbfd
     - GDS and views; 115 MHz SIGNOFF PASS, record 20 of 20; 130 MHz SIGNOFF OPEN on the testbench's miss; own
       checks passed
     - sign-off +1.085 (115 MHz), +0.075 (130 MHz)
     - sign-off +0.072
     - 0
     - 0 (sign-off DRC 0)
     - 594,356
     - 33,124
   * - S8R, S8F: ``signoff run --release`` on S8's build, 115 MHz and 130 MHz
     - ee0dbfd
     - release bars: 115 MHz SIGNOFF PASS, nothing open; 130 MHz SIGNOFF FAIL on the five open items of
       ``tb/pending`` alone
     - as S8
     - as S8
     - 0
     - 0 (sign-off DRC 0)
     - as S8
     - as S8
   * - S9: ``make signoff`` from a fresh clone, release 1.3.1 (corrected testbench), both grades
     - caf4e25
     - GDS and views, equal to S8's apart from the GDS date stamps; 115 MHz and 130 MHz SIGNOFF PASS, record
       20 of 20 each; own checks passed
     - sign-off +1.085 (115 MHz), +0.075 (130 MHz)
     - sign-off +0.072
     - 0
     - 0 (sign-off DRC 0)
     - 594,356
     - 33,124
   * - S9R, S9F: ``signoff run --release`` on S9's build, 115 MHz and 130 MHz
     - caf4e25
     - release bars: SIGNOFF PASS at both grades, nothing open
     - as S9
     - as S9
     - 0
     - 0 (sign-off DRC 0)
     - as S9
     - as S9
   * - S10: ``make signoff`` from a fresh clone, release 1.4 (clock gates), both grades
     - a85b50d
     - GDS and views; 115 MHz and 130 MHz SIGNOFF PASS, record 20 of 20 each; own checks passed
     - sign-off +1.060 (115 MHz), +0.050 (130 MHz)
     - sign-off +0.071
     - 0
     - 0 (sign-off DRC 0)
     - 595,267
     - 33,065
   * - S10R, S10F: ``signoff run --release`` on S10's build, 115 MHz and 130 MHz
     - a85b50d
     - release bars: SIGNOFF PASS at both grades, nothing open
     - as S10
     - as S10
     - 0
     - 0 (sign-off DRC 0)
     - as S10
     - as S10
   * - S11: ``make signoff`` from a fresh clone, release 1.5 candidate
     - 7ace447
     - stopped: ``readout8``'s level could not open its log in the missing build folder, and was never built
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - S12: ``make signoff`` from a fresh clone, release 1.5, all three levels
     - 3aca45f
     - GDS and views of both blocks; ``readout``, ``readout130`` and ``readout8`` SIGNOFF PASS, record 20 of 20
       each; own checks passed at both levels
     - sign-off +1.060 (``readout``, 115 MHz), +0.050 (130 MHz), +0.479 (``readout8``)
     - sign-off +0.071, +0.096 (``readout8``)
     - 0
     - 0 (sign-off DRC 0)
     - 595,267 and 712,139 (``readout8``)
     - 33,065 and 39,698 (``readout8``)
   * - S12R, S12F, S12E: ``signoff run --release`` on S12's build, the three levels
     - 3aca45f
     - release bars: SIGNOFF PASS at all three, nothing open
     - as S12
     - as S12
     - 0
     - 0 (sign-off DRC 0)
     - as S12
     - as S12

Records of the runs that decided something:

- trial-synthesis.rst: the choice of TONES and the first fanout misses (P6, P7)
- first-full-pass.rst: from the first route to the full sign-off (R0 to R4)
- own-checks.rst: the project's own checks and their bad inputs
- signoff-s1.rst: the sign-off run that recorded the figures
- signoff-s2.rst: the clean-checkout ``make signoff`` that compared them and passed
- closure-s3.rst: the frozen outline, the drop at the chip's feed points, the core's Metal5, the port loads and
  drivers (I1, I2, M1, M2, S3)
- release-1.0.rst: the fresh-clone ``make signoff`` of release 1.0 and its ``--release`` run (S4, S4R)
- eco1.rst: ECO 1, the strict threshold compare, from its trials to its sign-off (X1, X2, T1)
- release-1.1.rst: the fresh-clone ``make signoff`` of both releases and their ``--release`` runs (S5, S5E, S5R)
- release-1.2.rst: the new base layout with spare cells, designed reset trees and the port frame, from its
  trials to the fresh-clone ``make signoff`` and its ``--release`` run (L1 to L7, V1 to V3, X3, S6, S6R)
- eco2.rst: ECO 2, the invalid-sample flag of release 1.2.1, from its trials to its sign-off and release (E1 to E4,
  X4, T2, S7, S7E, S7R)
- release-1.3.rst: the layout for both speed grades, from its trials to the fresh-clone ``make signoff`` and the
  ``--release`` runs of both grades (F0 to F5, C1 to C4, X5, S8, S8R, S8F)
- release-1.3.1.rst: the testbench's timed ring writes corrected, with the counts of timed writes, the ring
  phase probe and seed runs on the RTL (``make bench-counts-1.3``, ``make bench-seeds``, ``make bench-probe``),
  the fresh-clone ``make signoff`` and the ``--release`` runs of both grades (S9, S9R, S9F)
- power-1.3.1.rst: release 1.3.1's power by class, by instance and by register group on the workload, and the
  cycles in which each candidate clock-gate enable is high (``make power-analysis``, W0)
- release-1.4.rst: the clock gates of release 1.4, from the plan and its review to the trials, the co-simulation
  against release 1.3.1 (``make cosim``), the fresh-clone ``make signoff`` and the ``--release`` runs of both
  grades (W1 to W11, S10, S10R, S10F)
- bench-1.5.rst: the testbench at eight tones, hunk by hunk, with its runs at both sizes (B8-1 and on)
- release-1.5.rst: the eight-lane derivative ``readout8``, from its outline and plan to its trials, the
  fresh-clone ``make signoff`` of all three levels and their ``--release`` runs (A1 to A4, A4S, A4D, S11,
  S12, S12R, S12F, S12E)

Release 1.4 trials
------------------

Each trial of release 1.4 ran from the RTL with the clock gates (commit ce70ccc) through detailed routing and
extraction, since a whole run takes two to three minutes, and was judged on the flow's final timing, the routed
area against the floorplan check's band (55.0% to 57.0%) and the sign-off command's power check at each grade
(``signoff run ... --only power`` on the trial's build). Setup and hold are the flow's figures on the extracted
layout at 7.69 ns. Power is the total and then clock network / registers / logic / memories, in mW. Release
1.3.1 (S9) drew 38.35 mW (5.99 / 17.80 / 10.85 / 3.72) at 130 MHz and 34.59 mW (5.34 / 15.94 / 9.77 / 3.54) at
115 MHz. The overflow of the global routes and the detailed router's markers were 0 in every trial. A trial that
leaves the clock tree stage with its leaf buffers forced to ``sg13g2_buf_4`` stopped in that stage, because the
tree builder then put an inverter on the ring clock's port cell, which the port frame does not allow.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Area (um2) and utilization
     - Power at 130 MHz (mW)
     - Power at 115 MHz (mW)
   * - W1: the clock gates, flow of release 1.3.1
     - -0.129
     - +0.225 / +0.090
     - 596,798 (57.1%)
     - 31.18: 5.51 / 13.39 / 8.73 / 3.55
     - not run
   * - W2: W1 without the sum memories' read-data gates
     - -0.125
     - +0.305 / +0.092
     - 601,127 (57.5%)
     - 31.49: 5.60 / 13.61 / 8.73 / 3.55
     - 28.86: 5.06 / 12.42 / 7.99 / 3.39
   * - W3: W1 with a setup margin of 0.15 ns after the tree and on the global routes
     - +0.034
     - +0.224 / +0.089
     - 603,787 (57.8%)
     - 31.18: 5.52 / 13.39 / 8.73 / 3.55
     - 28.63: 5.01 / 12.23 / 8.00 / 3.39
   * - W4: W2 with W3's margin
     - -0.046
     - +0.300 / +0.088
     - 597,631 (57.2%)
     - 31.52: 5.61 / 13.61 / 8.74 / 3.55
     - 28.89: 5.07 / 12.41 / 8.01 / 3.39
   * - W5: W1 with drain_ready timed 0.2 ns late in the layout
     - -0.093
     - +0.143 / +0.068
     - 596,065 (57.04%, over)
     - 30.82: 5.19 / 13.38 / 8.71 / 3.55
     - 28.30: 4.71 / 12.22 / 7.98 / 3.39
   * - W6: W5 with power recovery on the global routes
     - -0.239
     - +0.163 / +0.076
     - 592,149 (56.7%)
     - 30.80: 5.19 / 13.38 / 8.68 / 3.55
     - 28.28: 4.71 / 12.22 / 7.96 / 3.39
   * - W7: W2 with drain_ready timed 0.2 ns late
     - -0.098
     - +0.201 / +0.091
     - 599,558 (57.4%)
     - 31.48: 5.58 / 13.64 / 8.71 / 3.55
     - 28.86: 5.05 / 12.44 / 7.98 / 3.39
   * - W8: W1 with the buffers kept in the repairs on the global routes
     - +0.039
     - +0.225 / +0.090
     - 597,974 (57.2%)
     - 31.20: 5.51 / 13.39 / 8.74 / 3.55
     - 28.64: 5.01 / 12.23 / 8.01 / 3.39
   * - W9: W8 with drain_ready timed 0.2 ns late
     - +0.064
     - +0.176 / +0.085
     - 597,025 (57.1%)
     - 30.80: 5.18 / 13.38 / 8.70 / 3.55
     - 28.28: 4.71 / 12.22 / 7.97 / 3.39
   * - W10: W9 with power recovery and a second setup repair on the global routes, buffers kept
     - +0.009
     - +0.163 / +0.074
     - 595,040 (56.9%)
     - 30.79: 5.18 / 13.38 / 8.68 / 3.55
     - 28.27: 4.71 / 12.22 / 7.95 / 3.39
   * - W11: W10 with a setup margin of 0.05 ns in the repairs on the global routes
     - +0.026
     - +0.164 / +0.080
     - 595,267 (56.97%)
     - 30.78: 5.18 / 13.38 / 8.67 / 3.55
     - 28.26: 4.71 / 12.22 / 7.94 / 3.39

Release 1.5 trials
------------------

Each trial of ``readout8`` ran from its synthesized netlist (``TONES = 8``, 8.70 ns) through detailed routing and
extraction, two to four minutes at 6 threads, and was judged on the flow's timing at global routing and after
extraction (with ``drain_ready`` timed late, as the layout constraints say), the drain gates' enables, the
routed area against the floorplan check's band (55.0% to 57.0% of 1,263,131 um2), the broadcast and strobe
fanout and the spare distances. The overflow of the global routes was 0 in every trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at global routing / extracted (ns)
     - Hold WNS slow / fast (ns)
     - Area (um2) and utilization
     - Cells
     - Result
   * - A1: first layout, pins by side, ``drain_ready`` 0.2 ns late
     - +0.626 / +0.562
     - +0.205 / +0.094
     - 712,845 (56.4%)
     - 39,527
     - sign-off's ``electrical`` failed: ``adc_valid`` met logic with no buffer. The drain gates' enables lost
       0.35 ns from global routing to extraction (+0.908 to +0.562 ns).
   * - A2: A1 with each input port's buffer held and ``drain_ready`` 0.4 ns late
     - +0.509 / +0.317
     - +0.250 / +0.078
     - 707,498 (56.0%)
     - 39,340
     - a first attempt that also held the scan inputs' nets stopped in detailed routing on an antenna violation
       (``scan_in[3]``), which the held net kept the repair from fixing. Then fanout 25 at
       ``g_lane[6].u_lane.second[1]`` and the largest spare distance 228.2 um (weighted 191.2 um), both over
       their limits.
   * - A3: A2 with the logic kept in the repairs after placement
     - +0.348 / +0.362
     - +0.183 / +0.076
     - 709,759 (56.2%)
     - 39,392
     - the same fanout of 25, already in the placement's own repairs, and the same spare distances
   * - A4: A2 with the logic kept from the first global placement on
     - +0.404 / +0.360
     - +0.207 / +0.098
     - 712,139 (56.4%)
     - 39,698
     - worst fanout 14, spares within 209.0 um (weighted 176.6 um), drain gate enables +0.646 / +0.513 ns. The
       release's layout.

Release 1.6 trials
------------------

The trials of release 1.6 recover area (the physical design notes, Area recovery). Each ran the whole flow, from
the synthesized netlist through detailed routing and extraction, in two to four minutes at 4 to 6 threads, on
the working tree of the flow with the setting named changed. Y1 to Y21 are ``readout`` at 7.69 ns, Y22 is
``readout8`` at 8.70 ns. Y1 to Y18 synthesize release 1.5's RTL, Y19 to Y22 release 1.6's. Each was judged at
global routing on the routed cells, the overflow and setup, and then after extraction. Area is at the last
stage, the standard cells without fill. No trial had a router marker, a wiring fault or an antenna violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um) and keep-outs (um2)
     - Setup WNS at global routing / extracted (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - Area (um2)
     - Result
   * - Y1: halos 10 um at the pins and 5 um elsewhere
     - 1636.32 x 1092.42, 721,617
     - +0.124 / -0.023
     - +0.262 / +0.088
     - 0
     - 596,166
     - the rule's outline for release 1.5's cells with halos by edge, 35,000 um2 smaller
   * - Y2: Y1 with the memories' tie cells shared, 8 pins to a cell
     - the same
     - -0.003 / -0.044
     - +0.172 / +0.084
     - 0
     - 593,109
     - 1,134 tie cells to 146, 7,178 um2; the other classes moved by 4,100 um2 the other way
   * - Y3: Y2 with synthesis at its highest effort
     - the same
     - +0.153 / +0.142
     - +0.185 / +0.087
     - 0
     - 583,467
     - 9,642 um2 fewer than Y2, and 0.19 ns more slack. Taken.
   * - Y4: Y2 with the repairs spending slack for area
     - the same
     - +0.017 / +0.038
     - +0.243 / +0.088
     - 1
     - 593,449
     - no saving: the clock tree stage's repairs restore the area
   * - Y5: Y2 with halos of 5 and 2 um
     - 1627.20 x 1084.86, 701,142
     - +0.036 / +0.037
     - +0.217 / +0.083
     - 1
     - 590,322
     - one Metal2 track over at the weight memory's north-west corner
   * - Y6: Y3 with the clock tree's leaves of strength 4
     - 1636.32 x 1092.42, 721,617
     - +0.053 / +0.140
     - +0.144 / +0.072
     - 1
     - 586,287
     - more buffers elsewhere than the leaves saved
   * - Y7: Y3 with leaves of strength 2
     - the same
     - +0.042 / +0.110
     - +0.240 / +0.076
     - 0
     - 583,359
     - tree 4,302 um2 smaller, hold and repair buffers 4,100 um2 larger
   * - Y8: Y3 with the memories' clock pins three buffers up the tree
     - the same
     - +0.307 / +0.175
     - +0.130 / +0.033
     - 0
     - 581,341
     - 131 hold buffers fewer, hold at the fast corner down to 0.033 ns after routing
   * - Y9: Y3 with a lower price of period in the repairs
     - the same
     - +0.141 / +0.135
     - +0.235 / +0.058
     - 2
     - 585,598
     - no saving
   * - Y10: Y3 with a power recovery at placement
     - the same
     - +0.010 / +0.035
     - +0.202 / +0.062
     - 0
     - 585,716
     - 6,300 um2 less at placement, all of it back after the tree
   * - Y11: Y3 with halos of 6 and 4 um, in the rule's outline
     - 1620.48 x 1081.08, 707,356
     - +0.015 / +0.038
     - +0.228 / +0.094
     - 1
     - 585,086
     - one Metal4 track over at the weight memory's south-west corner
   * - Y12: Y3 with halos of 4 and 3 um
     - 1616.64 x 1081.08, 699,485
     - +0.115 / +0.069
     - +0.232 / +0.090
     - 3
     - 586,516
     - two Metal2 and one Metal4 track over at the same corner
   * - Y13: Y11 with 12 um on the weight memory's west edge
     - 1620.96 x 1081.08, 708,967
     - +0.074 / +0.088
     - +0.163 / +0.076
     - 0
     - 585,235
     - no overflow
   * - Y14: Y13 with the tree's leaves at a slew of 0.15 ns
     - the same
     - -0.226 / n.a.
     - +0.143 / +0.096
     - 0
     - 588,297
     - setup missed at global routing; stopped there
   * - Y15: Y13 with the leaves at 0.12 ns
     - the same
     - +0.065 / +0.072
     - +0.211 / +0.071
     - 0
     - 582,444
     - tree 3,659 um2 smaller, 2,791 um2 fewer in all. Taken.
   * - Y16: Y15 with halos of 4 and 3 um and 12 um on the weight memory's west edge
     - 1617.60 x 1081.08, 701,270
     - +0.095 / +0.099
     - +0.200 / +0.078
     - 0
     - 580,775
     - no overflow. The halos taken.
   * - Y17: Y16 with the memories' clock pins three buffers up
     - the same
     - +0.157 / +0.125
     - +0.227 / +0.076
     - 0
     - 580,434
     - 341 um2 fewer. Not taken.
   * - Y18: Y16 with the memories' clock pins two buffers up
     - the same
     - +0.205 / +0.195
     - +0.233 / +0.098
     - 0
     - 583,083
     - no saving. Not taken.
   * - Y19: Y16 on release 1.6's RTL
     - the same
     - +0.126 / +0.216
     - +0.216 / +0.088
     - 0
     - 575,751
     - the calibration of ``readout``: growth 1.108 from 519,537 um2 of scan netlist
   * - Y20: Y19 with a placement density of 0.70
     - the same
     - +0.065 / +0.079
     - +0.143 / +0.084
     - 1
     - 580,568
     - 4,817 um2 more. Not taken.
   * - Y21: Y19 with a placement density of 0.78
     - the same
     - +0.110 / +0.128
     - +0.188 / +0.080
     - 3
     - 573,719
     - 6% less wire and 2,032 um2 fewer, within the spread of the trials, with three tracks over. Not taken.
   * - Y22: ``readout8`` on Y19's settings
     - 1708.32 x 1141.56, 701,270
     - +0.532 / +0.240
     - +0.124 / +0.033
     - 0
     - 687,384
     - the calibration of ``readout8``: growth 1.095 from 627,548 um2 of scan netlist. Hold at the fast corner
       0.033 ns, into a sum memory's write enable.

Release 1.6 layouts and sign-off
--------------------------------

Z1 to Z4 are both levels in their frozen outlines, 1610.88 x 1073.52 um (``readout``, at 7.69 ns) and 1700.64 x
1134.00 um (``readout8``), on release 1.6's RTL and settings. Area is the routed standard cells without fill,
with the utilization of the area left by the memories and halos. Overflow and router markers were 0 in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``readout`` setup at global routing / extracted, hold fast (ns), area (um2)
     - ``readout8`` the same
     - Result
   * - Z1: pins by side
     - +0.043 / +0.115, +0.067, 581,963 (56.6%)
     - +0.447 / +0.388, +0.082, 687,006 (56.0%)
     - ``clk``'s port net of 930 um carried an antenna diode, which the frame cannot hold
   * - Z1b: Z1 with the clock roots beside their pins
     - +0.035 / +0.108, +0.065, 576,362 (56.1%)
     - +0.490 / +0.328, +0.095, 687,407 (56.0%)
     - port frames and abstracts taken from this layout
   * - Z2: with the frames
     - +0.161 / +0.098, +0.070, 578,572 (56.3%)
     - +0.580 / +0.299, +0.077, 688,587 (56.1%)
     - abstracts equal byte for byte; a register of ``readout`` 228.0 um from a spare flop
   * - Z3: ``readout`` with 21 spare clusters
     - +0.147 / +0.014, +0.077, 579,521 (56.4%)
     -
     - the compare stage at +0.014 ns after extraction
   * - Z4: ``readout``'s repairs on the global routes with a 0.15 ns margin, both levels at 8 threads
     - +0.146 / +0.158, +0.082, 579,628 (56.4%)
     - as Z2
     - the release layout
   * - Z4S: sign-off of Z4 on the work build, with ``--record``
     - SIGNOFF PASS at 8.70 ns (+1.158 ns) and 7.69 ns (+0.148 ns), hold +0.079 ns
     - SIGNOFF PASS, +0.418 ns, hold +0.081 ns
     - record renewed
   * - S13: ``make signoff THREADS=8``, fresh clone of 5ac0e07
     - SIGNOFF PASS at both grades, the same figures
     - SIGNOFF PASS, the same figures
     - 68 minutes; own checks passed; builds equal to Z4 by SHA-256
   * - S13R, S13F, S13E: ``--release`` on S13's build
     - SIGNOFF PASS at both grades, nothing open
     - SIGNOFF PASS, nothing open
     - the release bars

Release 1.7 layouts
-------------------

CT1 to CT10 are both levels in release 1.6's outlines on release 1.6's RTL (CT5 on, with the kernel's spacing
assertions, which leave the netlists unchanged), run at 4 threads. The skew is ``make clock-tree``'s for ``clk``
at the slow corner, first at the tree stage on estimated wires and then routed and extracted. The spare distance
is the floorplan check's largest distance from a register to a spare flop in the routed layout. Overflow and
router markers were 0 in every routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``readout`` setup at global routing / final, hold fast (ns), area (um2), skew tree / routed (ns), spare distance (um)
     - ``readout8`` the same
     - Result
   * - CT1: release 1.6 with a sink cluster span of 50 um and no spare moves, tree stage only
     - 32,554 cells, skew 0.299 at the tree
     - stopped: the tree's root on ``ring_clk`` was an inverter where the frame has a buffer
     - 965 more cells than release 1.6 at the tree stage, dropped
   * - CT2: release 1.6 with the spare flops left where the tree builder put them
     - +0.156 / +0.086, +0.064, 578,518, 0.166 / 0.182
     - +0.561 / +0.377, +0.084, 688,572, 0.217 / 0.213
     - the post-tree spare leaves were the worst of release 1.6's skew at ``readout``
   * - CT3: spare halves at 42 and 50 sites, all cells of a half on its site
     - +0.144 / +0.131, +0.051, 579,073, 0.341 / 0.269, 146.2
     - +0.517 / +0.287, +0.069, 688,590, 0.134 / 0.223, 165.2
     - ``readout8`` over 150 um; the frame's root drove the trunk at a 0.62 ns slew
   * - CT4: CT3 with the clock roots placed at the frame before the tree
     - +0.161 / +0.163, +0.036, 578,231, 0.117 / 0.166
     - +0.488 / +0.320, +0.087, 689,728, 0.100 / 0.165
     - the tree stage's skew now agrees with the builder's own figure
   * - CT5: roots before the tree, a half's flop on its site, sites clear of the keep-outs, 32 starts
     - +0.126 / +0.046, +0.086, 574,357, 0.135 / 0.225
     - +0.359 / +0.337, +0.095, 687,342, 0.115 / 0.199
     - routing adds about 0.1 ns, mostly on the memories' gated capture and write branches
   * - CT6: CT5 with a skew bound of 0.10 ns
     - +0.133 / +0.143, +0.093, 576,371 (56.1%), 0.064 / 0.171, 139.7
     - +0.417 / +0.169, +0.088, 690,234 (56.2%), 0.084 / 0.165, 144.9
     - both under 0.20 ns
   * - CT7: CT6 with the leaf buffers resized on the global routes, three rounds
     - leaves' spread 0.099 to 0.141 ns
     - 0.138 to 0.178 ns
     - stopped at global routing, dropped
   * - CT8: the work build, CT6 with 128 starts
     - +0.149 / +0.112, +0.081, 576,542, 0.075 / 0.165
     - +0.310 / +0.020, +0.079, 686,609, 0.087 / 0.188
     - ``readout8``'s core release crossed the block through 35 buffers
   * - CT9: CT8 with the ring synchronizer's scan output behind a buffer and the core stage's net held
     - +0.111 / +0.110, +0.102, 576,575, 0.070 / 0.136, 136.4
     - +0.626 / +0.473, +0.087, 686,362, 0.109 / 0.144, 135.2
     - the core stage still reached the bypass through a buffer that placement had put on it
   * - CT10: both synchronizers' nets rebuilt, the bypass on the stage directly
     - +0.161 / +0.153, +0.086, 574,488 (55.9%), 0.080 / 0.157, 136.4
     - +0.634 / +0.452, +0.092, 686,549 (55.9%), 0.103 / 0.146, 135.2
     - the release layout, abstracts equal byte for byte

Port frame in both polarities
-----------------------------

Runs O1 to O14 (runs/port-frame-1.7.rst) check that the frame takes a buffer and an inverter in either direction
without moving the flow's results. All ran at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - ``readout``
     - ``readout8``
     - Result
   * - O1, O2: ``make place`` before the change (c999fd1)
     - setup +0.202 ns, hold -0.677 / -0.274 ns, 553,964 um2, 29,755 cells
     - +0.983 ns, -0.669 / -0.271 ns, 663,896 um2, 36,289 cells
     - reference placements
   * - O5, O6: ``make place`` with the new frame procedure (09d0a6c)
     - the same
     - the same
     - ``3_place.def`` equal byte for byte
   * - O10, O11: ``make views`` (0307ccb)
     - setup +0.158 ns, hold +0.147 / +0.082 ns, 0 DRC, 579,628 um2, 31,766 cells
     - +0.299 ns, +0.212 / +0.077 ns, 0 DRC, 688,587 um2, 37,978 cells
     - abstracts equal to the committed ones byte for byte

Short-window derivative
-----------------------

Runs H1 to H7 lay out ``readout_short`` in its frozen outline of 1477.44 x 990.36 um, each from synthesis to the
flow's final stage at 8 threads, on commits 448b402 to d0e0bc4 (H7 on the RTL of 3eeac5f). B1 rebuilt release 1.7 (commit 92ed867) on this
machine with ``make signoff THREADS=8``: SIGNOFF PASS at all three levels, and its synthesized netlists are the
reference that the new RTL's netlists of ``readout`` and ``readout8`` equal by SHA-256. Setup is at 8.70 ns under
the layout constraints, whose ``drain_ready`` is 0.4 ns later than its budget. Skew is ``clk``'s at the slow
corner on the extracted layout by ``make clock-tree``, and the spare distance the floorplan check's.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, global route / final (ns)
     - Hold slow / fast (ns)
     - Area (um2), utilization
     - Skew (ns), spare distance (um)
     - Result
   * - H1: 19 spare clusters
     - +0.569 / +0.090
     - +0.176 / +0.069
     - 569,974
     - not measured, 135.5
     - the drain gate enable's NOR3 drives a long wire, 0.48 ns lost after global routing; 0.49 ns left at the
       sign-off's budget. 19 clusters are 0.47 points
   * - H2: 20 clusters
     - +0.490 / +0.210
     - +0.279 / +0.069
     - 570,738 (56.4%)
     - 0.156, 133.6
     - lane 0's second-sample flag drives 25 loads, over the limit of 24
   * - H3: H2 with the synthesized logic kept through placement
     - +0.655 / +0.602
     - +0.234 / +0.081
     - 567,791 (56.1%)
     - 0.229, 142.5
     - fanout 16; the tree builder chose an inverter tree (996 cells, 11 levels) and the drain's gated branches
       routed 0.14 ns late
   * - H4: H3 with the tree built with the logic free
     - the same as H3
     - the same
     - the same
     - 0.229
     - no change, dropped
   * - H5: H3 with a tree of buffers alone
     - +0.343 / +0.286
     - +0.232 / +0.103
     - 568,747 (56.2%)
     - 0.188, 142.5
     - the layout taken: 859 tree cells in 8 levels, fanout 16
   * - H6: H5 with a skew bound of 0.06 ns
     - +0.432 / +0.223
     - +0.284 / +0.081
     - 569,257
     - 0.189
     - the builder gave the same tree (97 ps of its own), dropped
   * - H7: H5's settings on the RTL with the read-back copy of ``window_length`` mended
     - +0.663 / +0.450
     - +0.207 / +0.071
     - 569,150 (56.3%)
     - 0.160, 133.0
     - the release layout; its sign-off H7S passed every check but the record, which H7R wrote (SIGNOFF PASS)

In every run the global routes' overflow was 0 edges short of tracks (at most 7 tracks over the adjusted capacity,
with free tracks), and the detailed router left 0 markers, 0 wiring faults and 0 antenna violations. The latest
registers of H3 and H5 are the drain's output and buffer words behind its clock gates, 1.63 to 1.65 ns in H5
against a mean of 1.53 ns; in H5 the drain's output gate stands at the tree's root, so its branch carries the
block's width of wire behind the gate.

Eight-tone derivative at 130 MHz
--------------------------------

Run AT0 times ``readout8``'s routed layout of release 1.7 (S15's build) at 7.69 ns by ``make path-classes
LEVEL=readout8 SDC_CLASSES=constraints/readout130_func.sdc``: -0.551 ns into the kernel's products, eight classes
failing (the physical design notes, Eight-tone derivative at 130 MHz). Runs AT1 and AT2 lay out ``readout8_130``
in ``readout8``'s outline and frame, each from synthesis to the flow's final stage at 8 threads, AT1 on commit
67740b7's sources and AT2 in a copy with one setting changed. Setup is against the layout's constraints, in which
``drain_ready`` comes 0.4 ns after its budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, global route / final (ns)
     - Hold slow / fast (ns)
     - Area (um2), utilization
     - Skew (ns), spare distance (um)
     - Result
   * - AT1: synthesis and layout at 7.69 ns, ``readout``'s repair margin of 0.15 ns, ``readout8``'s settings
     - +0.128 / +0.036
     - +0.259 / +0.093
     - 695,786 (56.7%)
     - 0.194, 137.1
     - the release layout; at 7.69 ns by the sign-off's constraints the compare stage is closest (+0.037 ns),
       the sign-off AT1S gives +0.126 ns, 35.31 mW, 0.088% of drop, fanout 15
   * - AT2: AT1 with a tree of buffers alone
     - +0.148 / +0.053
     - +0.258 / +0.104
     - 696,546 (56.8%)
     - 0.224, not measured
     - skew over the bound of 0.20 ns, dropped

In both runs the global routes had 0 edges short of tracks (5 tracks over the adjusted capacity on 4 edges in AT1),
and AT1's router left 0 markers, 0 wiring faults and 0 antenna violations. AT1's latest registers are
``u_sum_q1``'s read registers behind their capture gate, at 1.633 ns against a mean of 1.507 ns.

The runs around AT1 on the work build:

- AT1S: ``make signoff-level LEVEL=readout8_130``. Every check of the sign-off passed but ``rebuilt`` and
  ``record``, whose files did not yet exist. The scan shift on the layout's netlist first stopped on the module's
  name (the design is ``readout8``), was mended in checks.mk, and passed on its own run, with reset-x and fanout.
- AR1: ``make views gds`` at ``readout``, ``readout8`` and ``readout_short`` after the level's changes. Their
  synthesized netlists, placed and routed DEF, netlists, parasitics and views equal S15's by SHA-256.
- AC1: ``make cosim LEVEL=readout8_130``, 98 runs at 7.69 ns against release 1.7's ``readout8``, no difference.
- AP1: ``make bench-probe bench-seeds LEVEL=readout8_130``, 128 and 100 runs at 7.69 ns, none failed.
- AE1: ``make equiv LEVEL=readout8_130``, the placed netlist equivalent to the RTL (exit 0).
- AM1: ``make mutant-equiv mutant-equiv-bad-input LEVEL=readout8_130``, mutant 101 equivalent and the stuck tone
  count told apart.
- AL1: ``make views-library`` on AT1's views with ``readout`` and ``readout8``: 1,144 shared inner cells with equal
  shapes, and its bad input failing. With ``readout_short``'s views added it fails on 42 of the kit's memory cells.

Ring node mend
--------------

The mend of the ring node (a served write whose FIFO is flushed before its last word is dropped and counted)
changes the RTL of every configuration, so each level is laid out again.

- N0: the sign-off's design and bench groups at commit ca276f0, the new testbench on release 1.9's RTL. The
  resets run fails at ``readout``: ``writes_discarded after a write across a core reset reads 13, expected 14``,
  with ``threshold[0]`` at 0x80000000 and tone 0's state 1 for an integral of -399,250 against a threshold of 0.
  N0m: the same groups with the mended RTL pass at ``readout``, ``readout8`` and ``readout_short`` (16 of 16).
- N1: ``make signoff THREADS=8`` on the mended RTL with release 1.9's flow. Every level closed timing, but the
  routed ``clk`` skew was 0.247 ns at ``readout`` and 0.203 ns at ``readout8_130`` (0.173 and 0.192 ns at
  ``readout8`` and ``readout_short``), and ``readout8`` failed the reset crossing check: synthesis had built a
  copy of the core reset's bypass that read the raw ``rst_n`` into 14 clock gate enables. The routing check of
  ``readout8_130`` was killed for memory with four sign-off runs side by side.
- N1c: ``make clock-tree-bad-input LEVEL=readout_short`` on N1's layout after the clock repair stage: the
  skew bound fails at 1.216 ns with two delay cells at one drain register's clock pin, and passes the layout
  itself at 0.192 ns.
- N2: ``make signoff THREADS=8`` from a fresh clone of 8aa441b (ideal reset nets in synthesis, clock repair
  stage). ``readout`` and ``readout_short`` passed every sign-off check but ``rebuilt`` and ``record``; skew
  0.166 and 0.126 ns. ``readout8`` and ``readout8_130`` stopped in placement, since their core reset now ran
  through two inverters, which the reset tree step did not pass.
- N3: ``make signoff THREADS=8`` from a fresh clone of c308fff (reset trees through inverter pairs). At all
  five configurations every sign-off check passed but ``rebuilt``, since release 1.9's views were committed, and
  ``record`` at ``readout8`` and ``readout_short``, whose setup slack moved more than the record's 2% of the
  period. Setup +1.113, +0.103, +0.209, +0.102 and +0.265 ns (``readout``, ``readout130``, ``readout8``,
  ``readout8_130``, ``readout_short``), hold +0.076, +0.076, +0.077, +0.076 and +0.069 ns, 27.11, 29.52, 32.68,
  35.04 and 25.88 mW, ``clk`` skew by ``make clock-tree`` 0.166, 0.166, 0.165, 0.161 and 0.126 ns. Its views,
  spare lists and timing models are committed at 83b6762.
- R20a to R20e: ``signoff run signoff/NAME.toml --record`` with the checks that give the recorded figures
  (bench, size, placement, routing, power, slack, constrained, exceptions, goals; ir too at ``readout``,
  ``readout130`` and ``readout8_130``) on N3's build, each in a clone of 329d369 with its own output folder. The
  rows written for each configuration make up ``runs/signoff.csv`` at 8ec4c8e. The runs of ``readout8`` and
  ``readout_short`` left out ir, so their goals check stopped on the missing drop figure, which does not enter
  the record.
- C21 to C24: ``.ci/run`` from clean clones of 329d369 with an empty HOME: in a folder without a specification
  lock (C21), beside one (C22), with a bare environment (C23, which stopped in synthesis for want of the flow's
  home folder, so it tested nothing) and with the system's own Python first on the path (C24). C21, C22 and C24
  passed. A CI run of the same commit elsewhere had failed after 450 s, and its output did not show the part,
  so ``make ci`` now ends with a line that names each failed part.
- MP1: ``make mutant-proofs mutant-invariants-bad-input mutant-equiv-bad-input LEVEL=readout8`` at 8ec4c8e. The
  drain header and FIFO flush properties and survivor 101's equivalence were proved, and the three bad inputs
  failed.
- MP2: ``make mutant-invariants mutant-invariants-bad-input LEVEL=readout_short`` at 88f67c5, with the weight
  queue's proof for survivor 110. All three properties were proved, and all three bad inputs failed.
- S17: ``make signoff THREADS=8`` from a fresh clone of 8ec4c8e, 89 minutes. SIGNOFF PASS at ``readout``,
  ``readout130``, ``readout8_130`` and ``readout_short``; at ``readout8`` the routing check's rule pass was killed
  for memory (exit -9) and every other check passed. The project's own checks passed at every level. Its builds
  equal N3's by SHA-256. S17a to S17e: the ``--release`` runs on its build at 88f67c5 (runs/release-1.10.rst).
