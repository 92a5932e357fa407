Sign-off run S2
===============

S2 is ``make signoff THREADS=8`` from a fresh clone of commit 539bf2f into an empty build folder. It
synthesized, placed, routed and streamed the block again, wrote the hand-off views, and ran
``signoff run signoff/readout.toml`` and then the project's own checks. The layout inputs have not changed
since a93bf4f, and the sign-off command's ``record`` check found every figure equal to the ones that S1
recorded. The run took 45 minutes, 32 of them in the DRC decks.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  clocks       16 of 16 items passed, 209 s
   PASS  gatesim      22 of 22 items passed, 295 s
   PASS  ir           2 of 2 items passed, 414 s
   PASS  rtl          7 of 7 items passed, 434 s
   PASS  lvs          11 of 11 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1893 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=1.1289 hold_slack_ns=0.06518 power_mw=34.055 die_area_um2=1.8225e+06
   SIGNOFF PASS readout: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout all passed:

.. code-block:: text

   PASS utilization: 55.8% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS aspect: die 1651.20 x 1103.76 um, 1.496 to 1
   PASS scan: chains of 605 605 606 604 605 605 605 738 flops, 4973 of 4973 scan flops chained
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets
   PASS fanout: 324 registers within 24 loads, worst 20 at u_capture.lane_i[79]$_DFF_PP0_
   clock tree clk at slow: 4235 registers from 1.287 to 1.427 ns, mean 1.366 ns, skew 0.139 ns
   clock tree ring_clk at slow: 738 registers from 0.946 to 1.003 ns, mean 0.973 ns, skew 0.058 ns

Each Liberty view is written in a session with one corner loaded. In S2's views the clock-to-output of
``drain_valid`` is 0.76 to 1.28 ns at the fast corner against 1.85 to 3.09 ns at the slow one, so the fast
view carries fast-corner delays and shows hold at the chip level as it is.

The notes of S1 stand unchanged: 320 of 16,442 compare points of the ``rtl`` check rest on random cycles,
DRC ran without the density rules, and the IR drop is fed at the TopMetal1 pin shapes as ideal sources.
