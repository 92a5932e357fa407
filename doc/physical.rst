Physical design
===============

The readout block is laid out as one flat level on IHP SG13G2 with five SRAM macros. The layout scripts
in ``flow/`` find every object by query (memories by instance-name pattern, pins by port name), so the
memories and pins are placed from the netlist and the outline rather than from fixed coordinates.

Outline
-------

The outline is 1651.20 x 1103.76 um (1,822,528.5 um2), a 1.5:1 rectangle with its long side east-west. It was
set at RTL freeze and is now a fixed setting of the floorplan (``die_width`` and ``die_height`` in
``flow/settings.tcl``), so a later netlist cannot move it under the chip. The floorplan stage prints the
utilization that the netlist gives in it, and the floorplan check holds the die to it. If a later netlist no
longer reaches 56% in this outline, that is recorded as a finding, and the outline stays.

It was derived from the scan netlist of the freeze, so that the standard cells of the routed block, without
fill, take 56% of the area left by the memories and their halos. The halos count as their union clipped to
the die, since a memory flush with an edge has no halo outside it. The floorplan stage then knew only the
scan netlist's cell area, so it scaled that area by the growth that the clock trees, the hold buffers and the
repairs added in the first routed run (``cell_growth``, 1.099 from 529,021 to 581,307 um2), and solved for the
height ``H``:

.. code-block:: text

   free area      = cell area * growth / 0.56
   1.5 * H * H    = free area + keep-out area (depends on H through the clipped halos)

The keep-out area depends on the die only through the halos at the die edges, so a few rounds of that
equation settle it. For the scan netlist of the freeze (529,460 um2 of cells) the keep-outs are 777,634 um2
and the die came to 1651.20 x 1103.76 um, rounded up to whole rows and sites. In run S3 the routed cells take
56.1% of the 1,044,895 um2 left by the memories and halos.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Place
   * - ``u_sum_i0``, ``u_sum_q0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - MX (pins face north)
     - south edge, side by side, flush east
   * - ``u_sum_i1``, ``u_sum_q1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - R0 (pins face south)
     - north edge, side by side, flush east
   * - ``u_weights``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - R0 (pins face south)
     - east edge, at mid-height

The two bank rows take 1,391 um of the width, leaving a column of about 260 um on the west side for the ADC
input registers, the ring node and the scan pins. Between the rows the middle band is about 620 um high,
and the weight memory takes 191 um of it at the east end, with the kernel unit south of its pin edge. The
halos are 20 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Where
   * - west
     - ``clk``, ``rst_n``, ``adc_*``
     - 240 um around mid-height
   * - east
     - ``res_*``
     - between the south memories and the weight memory
   * - east
     - ``drain_*``
     - between the weight memory and the north memories
   * - north
     - ``ring_*``
     - west of the north memories
   * - south
     - ``scan_*``
     - west of the south memories

Signal pins are on Metal2 (north and south) and Metal3 (east and west). Every port has a buffer of its own.
The outputs' last stage is sized for the load of the chip's route to its neighbour (see the integration
notes): strength 4 on the result bus, 8 on the drain, ring and scan outputs, the smallest whose transition
stays under 0.2 ns at the slow corner. It is sized after timing-driven placement, which puts back the sizes
that it started from (and turned two scan outputs' buffers into pairs of inverters, so the stage keeps its
function), and is held against the later repairs, which sized it down for the paths behind it.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps north-south over the whole block, 2.2 um wide at
a 75.6 um pitch, and Metal5 straps east-west over each memory. The TopMetal1 straps are the block's supply
pins, and TopMetal2 is left to the chip.

The memories bring their supplies up on Metal4 straps, and most of the 2-port macro's VDD straps are
stubs of 39 to 47 um at the pin edge. Each memory therefore gets its own Metal5 grid whose first VDD and VSS
pair lies 12 um from the pin edge, found from the macro's placed position and orientation, with further
pairs at the strap pitch. The grid stage fails if any shape of a memory's ``VDD!``, ``VDDARRAY!`` or ``VSS!``
pin has no via up to a strap.

The specification allows a static drop of 2% per rail and shares it between the levels, since their drops
add. The block takes 0.5% (6 mV at 1.2 V), from the chip's feed points to its cells, and leaves 1.5% (18 mV)
to the chip. A sign-off goal holds the block to its share. The feed points are the crossings of the block's
TopMetal1 straps with the TopMetal2 straps that the integration notes ask of the chip, east-west pairs every
151.2 um, 330 points in all (``signoff/feed_points.toml``, written by ``make feed-points``).

.. list-table:: Static drop, worst rail
   :header-rows: 1

   * - Feed
     - Layout
     - Drop
   * - every TopMetal1 pin shape, as ideal sources
     - S2
     - 0.081% (0.97 mV at 34.05 mW)
   * - TopMetal2 pairs every 151.2 um (the assumed chip grid)
     - S2's layout, run I1
     - 0.087% (1.05 mV)
   * - TopMetal2 pairs every 302.4 um
     - S2's layout, run I2
     - 0.107% (1.29 mV)
   * - TopMetal2 pairs every 151.2 um (the assumed chip grid)
     - S3
     - 0.102% (1.23 mV at 34.35 mW)

Most of the drop lies in the Metal1 rails between the TopMetal1 straps, which are fed from both sides
37.8 um apart. The worst cell sits at the west edge, where the rails reach 56.7 um to the first ``VDD``
strap: in S3 it is an ADC input buffer at (2.85, 586.07). On S2's layout, feeding the TopMetal1 straps at the
chip's crossings rather than along their length added only 0.006 points, and halving the crossings 0.02 more.
S3 drops 0.015 points more than I1, mostly at those input buffers, which now see the slower edges of the
chip's routes.

The core therefore keeps no Metal5 straps. Metal5 runs east-west, parallel to the rails, so straps there
join only the rails beneath them and cannot shorten the rail segments that carry the drop. Both ways of
adding them were tried on S2's layout (runs M1 and M2). Joined to the rails beneath them, their via stacks walled off Metal2
to Metal4 along each strap, and global routing failed with 17,646 overflows (7,209 on Metal2, 10,319 on
Metal4). Joined only to TopMetal1, they cut the rails beneath them off from their TopMetal1 vias, and the
grid stage stopped (PDN-0179, rails left unconnected). At 0.102% against a share of 0.5%, the present grid
needs neither.

Clock trees and scan
--------------------

Both clock trees are built after placement with leaf clusters of at most 8 sinks, since the kit limits
every net to a fanout of 8, and with a skew bound that keeps the registers on port paths near the mean
arrival that the port budgets count from. The ``clk`` tree reaches the flip-flops, the clock gates and the
five memories. ``make clock-tree`` prints the trees' insertion delay and skew at both corners.

Every flip-flop is swapped for its scan twin before the grid is built, and the chains are stitched by
location after the first global placement: seven chains of about 605 flip-flops on ``clk`` and one of 738
on ``ring_clk``. The stitcher never ends a chain on a synchronizer's first stage. ``scan_en`` gets its own
buffer tree.

Routing
-------

Signals route on Metal2 to Metal5. Global routing reserves more of the crowded lower layers (adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above), and the tracks follow the cells' grid, 0.48 um across and
0.42 um up.
