Closure in the frozen outline: runs I1, I2, M1, M2 and S3
==========================================================

After S2 the block was closed again under conditions that the chip sets: the outline frozen with the RTL,
the grid fed only where the chip's TopMetal2 straps cross it, and the outputs timed at the load of the
chip's routes. Every run here was on 8 threads.

Outline
-------

The floorplan now takes the frozen outline, 1651.20 x 1103.76 um, from ``flow/settings.tcl`` instead of
deriving it from the netlist. The floorplan stage reports the utilization that results, and the floorplan
check holds the die to the outline. It fails on a die one row taller (``make check-bad-input``):

.. code-block:: text

   FAIL outline: die 1651.20 x 1107.54 um, frozen at 1651.20 x 1103.76 um

The locked limits now hold ``die_area_um2`` to 1,822,600 um2, which S3 meets at 1,822,528.5 um2. S3's routed
cells take 56.1% of the area left by the memories and halos.

Supply feed and the core's Metal5 (I1, I2, M1, M2)
--------------------------------------------------

S2 fed the grid at all 22 TopMetal1 pin shapes of each rail, as ideal sources along their whole length, and
dropped 0.081%. I1 and I2 ran the sign-off's power and drop checks on S2's layout (commit cee9a9e) with
sources only at the crossings with TopMetal2 straps, east-west pairs every 151.2 um in I1 and every 302.4 um
in I2:

.. code-block:: text

   I1  note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 154 points of power.sources
   I1  ir_drop_pct=0.08742 ir_drop_mv=1.049
   I2  note: static, with ideal supplies: VDD at the 88 points of power.sources; VSS at the 66 points of power.sources
   I2  ir_drop_pct=0.10725 ir_drop_mv=1.287

The worst node lay at the west edge (x = 0.24 um), where the rails reach 56.7 um to the first ``VDD`` strap,
so most of the drop is in the Metal1 rails and little in the TopMetal1 straps. The block's share was set at
0.5% of the specification's 2%, with 1.5% left to the chip, and the 151.2 um grid went into the integration
notes and ``signoff/feed_points.toml``.

M1 and M2 added core Metal5 straps east-west at the memories' strap pitch, in a scratch copy of cee9a9e, to
see what they would cost. M1 centred each strap on a rail of its own net and joined it to that rail. Their via stacks walled off Metal2
to Metal4 along each strap, and global routing failed:

.. code-block:: text

   Metal2           82686         43418           52.51%             0 /  6 / 7209
   Metal4          236839         56369           23.80%             0 /  9 / 10319
   Total           935879        237521           25.38%            10 / 15 / 17646
   [ERROR GRT-0116] Global routing finished with congestion.

M2 joined them to TopMetal1 alone. The rails beneath them then had no way up to TopMetal1, and the grid stage
stopped with ``PDN-0179 Unable to repair all channels`` after warnings such as ``Remaining channel (0.0000,
11.1200) - (240.0000, 26.6800) on Metal1 for nets: VDD``. A first try of M1 that did not centre each strap on a
rail of its own net stopped the same way. Since Metal5 runs parallel to the rails, straps
there could not shorten the rail segments that carry the drop in any case, so the core keeps no Metal5 straps
and the grid stays as it was.

Port loads and drivers
----------------------

The outputs were timed at 10 fF and driven by 1x buffers. Each port group is now timed at the load of its route
to the neighbour that the integration notes place beside it (0.173 fF/um and 5 fF for a receiver): 92 fF on
the result bus, 178 fF on the drain, ring and scan outputs, and 17 to 173 fF on the inputs, which a 4x buffer
drives. The output stages are sized for those loads, strength 4 on the result bus and 8 elsewhere.

The first sizing was lost. Placement set the sizes before its second, timing-driven global placement, which put
back the sizes it started from, and after moving the sizing behind it, ``repair_timing -setup`` sized the stages
down again. The stages are now sized after global placement and held, and two scan outputs, which global
placement had driven from pairs of inverters, keep their function (strength 8 inverters). In S3 every output's
last stage has the strength of its group.

S3
--

S3 is ``signoff run signoff/readout.toml --record`` on the layout built from an empty build folder at the
layout inputs of commit 1295005. It took 31 minutes, nearly all of them in DRC, which runs beside the other checks.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  sdc          21 of 21 items passed, 189 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  goals        6 of 6 items passed, 0 s
   ir: drop/VDD 0.10242 % (at most 2), 1.23 mV at input14 (2.85, 586.067)
   goals: die_area_um2 1.8225e+06 (at most 1.8226e+06); ir_drop_pct 0.10242 (at most 0.5)
   SIGNOFF PASS readout: 30 passed; not applicable: frozen, levels, faults, record

No main figure moved by more than the record's 2% from S1's (a slack by 2% of the period), so
``runs/signoff.csv`` keeps S1's figures and the ``--record`` output was not committed. The own checks on the
same layout (``make check``, ``checks``, ``clock-tree`` and ``check-views``) all passed.

.. list-table:: Before (S2) and after (S3)
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Setup slack, worst (ns)
     - +1.129
     - +1.194
   * - Hold slack, worst (ns)
     - +0.065
     - +0.071
   * - Static drop, worst rail
     - 0.081%, every pin fed
     - 0.102% (1.23 mV), fed at the 330 crossings
   * - Power (mW)
     - 34.05
     - 34.35
   * - Cells, synthesized / placed
     - 26,886 / 32,322
     - 26,875 / 32,437
   * - Cell area (um2)
     - 582,820
     - 585,735
   * - Utilization of the area left by memories and halos
     - 55.8%
     - 56.1%
   * - Clock skew / port skew (ns)
     - 0.141 / 0.068
     - 0.156 / 0.068

The worst port slack of each group in functional mode, setup at the slow corner and hold at the fast one,
from the sign-off's timing tables (``timing/func/*/sta.tsv``):

.. list-table:: Port slack by group (ns)
   :header-rows: 1

   * - Ports
     - Setup, S2
     - Setup, S3
     - Hold, S2
     - Hold, S3
   * - ``adc_*``
     - 2.598
     - 2.302
     - 0.105
     - 0.160
   * - ``drain_ready``
     - 1.622
     - 1.194
     - 0.179
     - not the worst path at any endpoint
   * - ``ring_in_*``
     - 8.924
     - 8.628
     - 0.120
     - 0.134
   * - ``scan_in``
     - 2.298
     - 2.027
     - 0.113
     - 0.175
   * - ``res_*``
     - 3.843
     - 3.752
     - 0.159
     - 0.167
   * - ``drain_valid``, ``drain_data``
     - 3.023
     - 3.147
     - 0.158
     - 0.188
   * - ``ring_out_*``
     - 9.102
     - 8.684
     - 0.125
     - 0.184
   * - ``scan_out``
     - 2.563
     - 2.374
     - 0.242
     - 0.267

.. code-block:: text

   slack  max  output setup  1  3.147886  drain_data[27]  u_drain.drain_data[27]$_DFF_PP0_/Q

The input groups lost 0.27 to 0.43 ns of setup to the slower edges of the chip's routes, and the output groups
moved by at most 0.42 ns either way, the larger loads being met by the larger drivers. Hold improved on every
group. ``drain_ready`` sets
the block's worst setup slack of S3, 1.194 ns.

Not checked here
----------------

The drop is static and takes the crossings as ideal sources, so the chip's TopMetal2 and TopVia2 resistance
stays in the chip's share. Only one TopMetal2 offset was run at each pitch. DRC ran without the density rules,
since the block carries no fill.
