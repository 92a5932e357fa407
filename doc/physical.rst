Physical design
===============

The readout block is laid out as one flat level on IHP SG13G2 with five SRAM macros. The layout scripts
in ``flow/`` find every object by query (memories by instance-name pattern, pins by port name), so the
floorplan follows the netlist and not fixed coordinates.

Outline
-------

The die is a 1.5:1 rectangle, long side east-west, sized so that the standard cells of the routed block,
without fill, take 56% of the area left by the memories and their halos. The halos count as their union
clipped to the die, since a memory flush with an edge has no halo outside it.

The floorplan stage knows only the scan netlist's cell area, so it scales that area by the growth that the
clock trees, the hold buffers and the repairs added in the last routed run (``cell_growth`` in
``flow/settings.tcl``, 1.099 from 529,021 to 581,307 um2). It then solves for the height ``H``:

.. code-block:: text

   free area      = cell area * growth / 0.56
   1.5 * H * H    = free area + keep-out area (depends on H through the clipped halos)

The keep-out area depends on the die only through the halos at the die edges, so a few rounds of that
equation settle it. For the scan netlist of the freeze (529,460 um2 of cells) the keep-outs are 777,634 um2
and the die is 1651.20 x 1103.76 um (1.823 mm2), rounded up to whole rows and sites.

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
