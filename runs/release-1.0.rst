Release 1.0: runs S4 and S4R
============================

Release 1.0 is commit 0dd88ae. S4 is ``make signoff THREADS=8`` from a fresh clone of that commit into an
empty build folder. It synthesized, placed, routed and streamed the block, wrote the hand-off views, and ran
``signoff run signoff/readout.toml`` and then the project's own checks. It took 37 minutes, 32 of them in the
sign-off command's DRC. S4R is ``signoff run signoff/readout.toml --release`` on S4's build
folder, with its own output folder.

S4
--

The flow's own summaries and the sign-off verdict:

.. code-block:: text

   floorplan: die 1651.20 x 1103.76 um, cells 529221 um2, keep-outs 777634 um2, utilization 50.6% now and 55.7% once grown
   summary final: setup wns 1.171 tns 0.000, hold wns slow 0.174 fast 0.072, cell area 585735 um2, cells 32437
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed, 128 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=26875 die_area_um2=1.8225e+06 cell_area_um2=5.8574e+05 power_mw=34.354 setup_slack_ns=1.1944 hold_slack_ns=0.070636 ...
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` found the committed abstract equal to the rebuilt one and no entry of either Liberty view
different. ``record`` compared all 20 main figures with S1's record and found them within 2%. Every figure
equals S3's. The project's own checks on the same layout:

.. code-block:: text

   PASS utilization: 56.1% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS outline: die 1651.20 x 1103.76 um, frozen at 1651.20 x 1103.76 um
   PASS scan: chains of 605 605 605 605 605 605 605 738 flops, 4973 of 4973 scan flops chained, clk chains within 0 flops
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets, scan_out unknown in functional mode
   PASS fanout: 324 registers within 24 loads, worst 20 at u_capture.lane_i[119]$_DFF_PP0_
   clock tree clk at slow: 4235 registers from 1.254 to 1.416 ns, mean 1.341 ns, skew 0.162 ns
   clock tree ring_clk at slow: 738 registers from 1.099 to 1.154 ns, mean 1.134 ns, skew 0.056 ns
   PASS lef/obstructions: on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, missing 0 signal layers , TopMetal2 free
   PASS liberty/fast-below-slow: 508 of 508 clock-to-output tables faster at the fast corner, largest fast/slow ratio 0.43
   PASS netlist/ports: 181 ports, 0 not in the abstract , 0 missing
   PASS views
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact

The last scan shift ran on the hand-off netlist itself. The views check read the abstract (size, 181 signal
pins on their sides and layers, 22 TopMetal1 shapes for each supply, obstructions), both timing models (an
arc against its clock for each of the 181 signal ports, and the fast corner below the slow one on every
clock-to-output table) and the netlist's ports. Its bad input, a fast model with the slow delays and an
abstract with a TopMetal2 shape, fails it as it must (``make check-views-bad-input`` on S3's views, which
equal S4's):

.. code-block:: text

   FAIL liberty/fast-below-slow: 0 of 508 clock-to-output tables faster at the fast corner, largest fast/slow ratio 1.00
   FAIL lef/obstructions: on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, missing 0 signal layers , TopMetal2 used

S4R
---

S4R took 13 minutes and ended in SIGNOFF PASS with nothing open: 31 groups passed, ``signoff/pending`` is
empty, and frozen, levels and faults had nothing to judge (no frozen database, no hardened block inside, no
fault of the project's own listed).

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

At a release of over 10,000 cells the kit's extra DRC rules are left out, so S4R's DRC took 13 minutes against
S4's 32. S4 ran them on the same GDS and found nothing.

The sign-off printed these notes on what its checks left out or estimated, the same as in S4:

.. code-block:: text

   corners   IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   crossings mode shift only shifts scan chains, and was not searched
   crossings listed with a reason, and not verified: other/rst_n
   crossings structure only: Gray coding, pulse widths and the data's stability are left to the bench
   equiv     compared only with scan_en = 0, scan_mode = 0; outputs not compared: scan_out[0] to scan_out[7]
   mutants   set aside by rule, without proof, and redrawn: 2, 12
   rtl       not a full proof: 320 of 16442 compare points rest on 20000 random cycles
   routing   the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   power     activity comes from a run without cell delays, so glitch power is left out
   ir        static, with ideal supplies at the 176 VDD and 154 VSS points of power.sources
   drc, lvs  black boxes, not checked inside: the kit's two memories; density was not checked

Not checked
-----------

DRC ran without the density rules, since the block carries no metal fill. The sign-off has no faults of the
project's own to plant (none is listed). The GDS, the SPEF and the netlist are rebuilt by every run and not
committed, so only the abstract and the timing models are compared with a committed copy.
