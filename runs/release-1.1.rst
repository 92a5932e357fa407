Release 1.1: runs S5, S5E and S5R
=================================

Release 1.1 is commit 30fc92a. S5 is ``make signoff THREADS=8`` from a fresh clone of that commit into an
empty build folder. It rebuilt release 1.0 from the RTL to GDS and its views, signed it off with
``signoff/readout.toml`` and ran the project's own checks on it, then ran ECO 1 on that routed database,
built release 1.1's GDS and views, signed it off with ``signoff/readout_eco1.toml`` and ran the same checks
on the ECO's layout. It took 76 minutes, 30 and 37 of them in the two DRC runs. S5E and S5R are
``signoff run signoff/readout_eco1.toml --release`` and ``signoff run signoff/readout.toml --release`` on S5's
build folder, each with its own output folder.

An earlier S5 on commit d844462 signed release 1.0 off, but the ECO's ``rebuilt`` check found no built list
of removed cells, because ``make signoff`` did not build it. Commit 30fc92a adds it to ``make eco-signoff``,
and the run was started again from a fresh clone.

S5, release 1.0
---------------

.. code-block:: text

   summary final: setup wns 1.171 tns 0.000, hold wns slow 0.174 fast 0.072, cell area 585735 um2, cells 32437
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=26875 ... power_mw=34.354 period_ns=8.7 setup_slack_ns=1.1944 hold_slack_ns=0.070636 ...
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

Every figure equals S4's, and the project's own checks passed as in S4 (runs/release-1.0.rst).

S5, release 1.1
---------------

.. code-block:: text

   eco: 169 cells added, 188 removed, 188 nets removed
   eco: 216 new cells, 263 filler cells of the start replaced
   eco: 32175 nets held, 37 with a non-default rule left to the router
   eco: 0 nets with a non-default rule rerouted
   eco route: 0 router markers, 0 wiring faults, 0 antenna violations
   summary final: setup wns 0.492 tns 0.000, hold wns slow 0.174 fast 0.073, cell area 586091 um2, cells 32465
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  rtl          7 of 7 items passed, 476 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=26890 ... power_mw=34.427 period_ns=8.7 setup_slack_ns=0.54747 hold_slack_ns=0.07245 ...
   SIGNOFF PASS readout-eco1: 32 passed; not applicable: levels, faults

``rebuilt`` found the abstract built from the ECO equal to ``views/readout.lef``, no entry of either 1.1
timing model different from the committed ones, and the list of removed cells equal to the committed one.
``frozen`` gave 216 cells added, 188 removed, 0 resized, 0 moved and 654 nets rerouted, and ``record`` found
every main figure equal to X2's. The project's own checks on the ECO's layout:

.. code-block:: text

   PASS utilization: 56.1% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS outline: die 1651.20 x 1103.76 um, frozen at 1651.20 x 1103.76 um
   PASS scan: chains of 605 605 605 605 605 605 605 738 flops, 4973 of 4973 scan flops chained, clk chains within 0 flops
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets, scan_out unknown in functional mode
   PASS fanout: 324 registers within 24 loads, worst 20 at u_capture.lane_i[119]$_DFF_PP0_
   clock tree clk at slow: 4235 registers from 1.255 to 1.428 ns, mean 1.347 ns, skew 0.173 ns
   PASS liberty/fast-below-slow: 508 of 508 clock-to-output tables faster at the fast corner, largest fast/slow ratio 0.43
   PASS netlist/ports: 181 ports, 0 not in the abstract , 0 missing
   PASS views
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact

The last scan shift ran on release 1.1's hand-off netlist.

S5E and S5R
-----------

.. code-block:: text

   signoff run signoff/readout_eco1.toml --release --out build/signoff-release-eco1
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 296 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout-eco1: 32 passed; not applicable: levels, faults

.. code-block:: text

   signoff run signoff/readout.toml --release --out build/signoff-release
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

S5E took 13 minutes and S5R 12, and both ended with nothing open: ``signoff/pending`` is empty. Neither
release run checked anything that S5 did not. At a release of over 10,000 cells the kit's extra DRC
rules are left out; S5 ran them on the same GDS files and found nothing.
