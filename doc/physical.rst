Physical design
===============

The readout block is laid out as one flat level on IHP SG13G2 with five SRAM macros. The layout scripts
in ``flow/`` find every object by query (memories by instance-name pattern, pins by port name), so the
memories and pins are placed from the netlist and the outline rather than from fixed coordinates.

Outline
-------

From release 1.6 the outline is 1610.88 x 1073.52 um (1,729,311.9 um2), a 1.5:1 rectangle with its long side
east-west, which the area recovery of that release derived (Area recovery, below). Releases 1.0 to 1.5 had
1651.20 x 1103.76 um (1,822,528.5 um2), whose derivation this section keeps. The outline is set at RTL freeze and
is then a fixed setting of the floorplan (``die_width`` and ``die_height`` in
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

The two bank rows take 1,374 um of the width in release 1.6 (1,391 um before), leaving a column of about 237 um
on the west side for the ADC input registers, the ring node and the scan pins. Between the rows the middle band
is about 634 um high, and the weight memory takes 191 um of it at the east end, with the kernel unit south of its
pin edge. The halos are 4 um on the pin edges, 3 um on the other edges and 12 um on the weight memory's west
edge, where releases 1.0 to 1.5 had 20 um all round (Area recovery).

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

From release 1.2 to 1.5 the pins and everything on the ports' nets were frozen, and from release 1.6 they are
frozen again in the new outline, so that a new layout keeps the
abstract byte for byte and the chip can take any release in place of another. The abstract's antenna
figures come from each port's net, so the pins alone would not do: in the first release 1.2 trial the pins
moved with the netlist, and the antenna figures of most pins changed with the routing. The floorplan
therefore takes every signal pin's shape from ``views/readout.lef``, and the flow gives every port's net the
cell and the wires that the level's first layout in its outline has on it: release 1.0's until release 1.5,
and release 1.6's first layout from then on, recorded in ``flow/port_frame.txt`` and, for ``readout8``,
``flow/port_frame8.txt`` (``make port-frame`` writes them from that layout's routed DEF). That first layout
places the pins by side, as ``readout8`` did in release 1.5, and its clock roots beside their pins. The port cells take their master and place from the frame once they exist
(the data ports' after the scan chains are stitched, the two clock roots after the tree), and are held fixed
and ``dont_touch`` with their nets. Where the netlist's port cell and the frame's differ only in polarity, the
netlist's function is kept behind the port cell. An inverter pair, which the repairs can leave on a port (two of
release 1.0's scan outputs had one), gives way to the frame's buffer, and any other mix of buffer and inverter gets
an inverter added behind the frame's cell, while a cell of another function stops the flow (``make frame-swap``
shows each case on the placed design). No cell may sit under the frame's Metal1 and Metal2 wires, which get
placement blockages, and the router gets the frame's wires as special wiring that it neither routes nor moves.
They become the nets' own wires again once it has finished.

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
151.2 um, 301 points in the outline of release 1.6 (``signoff/feed_points.toml``, written by ``make
feed-points``).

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
five memories, and from release 1.3 the spare flip-flops too. ``make clock-tree`` prints the trees' insertion
delay and skew at both corners, and fails when the routed ``clk`` tree's skew at the slow corner is above
0.20 ns.

From release 1.7 each clock port's root buffer is placed before the tree is built, with the master and place
that the port frame gives it (beside the pin when a level has no frame), and the tree is built from that
buffer's output. Up to release 1.6 the tree builder chose its own root in the middle of the die and the frame
moved it to the pin afterwards, so the tree was balanced from a root that no longer existed. In run CT3 the
frame's ``buf_4`` at the west pin drove 0.40 pF of trunk at a 0.62 ns slew, the first level's buffers took
0.41 to 0.64 ns each, depending on their distance from the pin, and the slow-corner skew at the registers was
0.34 ns against the 0.11 ns that the builder had reported. Release 1.6's post-tree spare
leaves (below) added the rest. A spare flop's leaf buffer was hung on the nearest feed net with a free load,
which on ``readout`` was a ``buf_1`` that then drove three leaves at a 0.34 ns slew and made the drain's
registers the latest in the block.

The tree builder's own skew bound (``clock_max_skew``) counts a reserve for routing, but routing adds about
0.1 ns to what the builder reports. The extra delay falls on the gated branches whose registers stand in a
row along a memory's pin edge (the read-data capture and write registers of the memory wrappers), which are
routed through the crowded channel at the pins. With the bound at 0.20 ns the builder left 0.135 ns and
``readout`` routed at 0.225 ns (CT5), and at 0.10 ns it left 0.064 ns and routed at 0.171 ns (CT6). The tighter
bound cost 4,400 um2 of cells after the tree stage and 2,000 um2 in the routed block. Sizing the
leaf buffers on the global routes to even out their arrivals was tried as well (CT7). Each resized leaf
changed its parent's load and so its neighbours' arrivals, and the spread grew from 0.10 to 0.14 ns in three
rounds, so it was dropped.

Routing still adds up to 0.16 ns on those branches, where the builder gives each capture register a pair of
inverters of its own, so a stage after detailed routing (``5_3_clock_repair``) evens out both trees against the
extracted wires. It resizes and moves tree cells, routes the changed nets again and places the fill anew, keeps a
round only where no met timing check fails, and spends no skew on the data paths. On the first layouts of release
1.10 (run N1) it took the routed skew of ``readout`` from 0.247 to 0.169 ns and of ``readout8_130`` from 0.203 to
0.144 ns.

.. list-table:: ``clk`` at the slow corner, ``make clock-tree`` on the routed and extracted layout
   :header-rows: 1

   * - Layout
     - ``readout`` skew, insertion from and to (ns)
     - ``readout8`` skew, insertion from and to (ns)
   * - release 1.6 (Z4, equal to S13)
     - 0.281, 1.454 to 1.735
     - 0.215, 1.297 to 1.512
   * - spare flops as sinks of the tree, release 1.6's root (CT2)
     - 0.182, 1.450 to 1.631
     - 0.213, 1.304 to 1.517
   * - roots placed before the tree, bound 0.20 ns (CT5)
     - 0.225, 1.621 to 1.846
     - 0.199, 1.466 to 1.664
   * - release 1.7, bound 0.10 ns (CT10)
     - 0.157, 1.355 to 1.512
     - 0.146, 1.289 to 1.435
   * - release 1.10, clock repair after routing (N3, equal to S17)
     - 0.166, 1.731 to 1.897
     - 0.165, 1.421 to 1.587

The memories' clock pins are timed apart from the registers, since they are balanced against their own
insertion delay. In CT10 they lie within 0.023 ns of each other at ``readout`` and 0.069 ns at ``readout8``, and in
N3 within 0.039 ns and 0.080 ns. The repair stage holds the skew but not the insertion delay, which rose by about
0.38 ns at ``readout`` in release 1.10. We did not trace which branch sets it.

Every flip-flop is swapped for its scan twin before the grid is built, and the chains are stitched by
location after the first global placement: seven chains of about 605 flip-flops on ``clk`` and one of 738
on ``ring_clk``. The stitcher never ends a chain on a synchronizer's first stage. ``scan_en`` gets its own
buffer tree.

Routing
-------

Signals route on Metal2 to Metal5. Global routing reserves more of the crowded lower layers (adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above), and the tracks follow the cells' grid, 0.48 um across and
0.42 um up.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later change of function can be made in the metal
layers alone. They come in clusters of 16 cells, and from release 1.7 each cluster is placed as two halves of 8
cells, each with one flip-flop, at sites of their own:

.. list-table:: One cluster, by half
   :header-rows: 1

   * - Half
     - Cells (name suffix)
     - Area (um2)
     - Use
   * - first
     - ``sg13g2_sdfrbpq_1`` (``dff0``), ``sg13g2_inv_1`` (``inv0``), ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_a21oi_1`` (``aoi21``), ``sg13g2_mux2_1``, ``sg13g2_tielo`` (``tielo0``), ``sg13g2_tiehi``
       (``tiehi0``)
     - 125.19
     - a register with a hold or load select, an enable folded into an AND-OR-invert, or any two-input
       function from the NAND2 or NOR2 and the inverter
   * - second
     - ``sg13g2_sdfrbpq_1`` (``dff1``), ``sg13g2_inv_1`` (``inv1``), ``sg13g2_xor2_1``, ``sg13g2_buf_1``
       (``buf1``), ``sg13g2_buf_4`` (``buf4``), ``sg13g2_antennanp`` (``diode``), ``sg13g2_tielo``
       (``tielo1``), ``sg13g2_tiehi`` (``tiehi1``)
     - 125.19
     - a register with a compare, toggle or parity bit, a buffer for a light load or for a long wire or a
       fanout of up to 8, and a diode for a long new wire, since a metal-only change cannot add one
   * - cluster
     - 16 cells
     - 250.39
     - both registers and every gate, as in releases 1.2 to 1.6

The flip-flops are the scan twin that every core register uses, so a spare flop has the same clock-to-output,
setup and reset arcs as the registers around it and can join a scan chain by metal. The gates are the smallest
of their kind, since a spare that is too weak can be helped by a ``buf_4`` while a strong one costs area at
every site.

What a change can build
~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 (release 1.2.1, doc/eco.rst) is the one change that has used spare cells: three registers with eight
gates of next-state logic, taken from two clusters. Its window side took both flops, both inverters, the NAND2,
the NOR2, the AND-OR-invert and the MUX2 of one cluster, and its drain side one flop, the MUX2, the
AND-OR-invert and an inverter of another. ECO 1 (release 1.1) made its change in the base layers and used no
spares. In the halves of release 1.7, the drain side fits in one first half, and the window side takes one
cluster, that is a first half and the second half paired with it. A change of one register with a select and a
gate or two fits in the first half nearest it. A compare or toggle bit fits in a second half, and two
registers or more take a cluster or neighbouring halves of several clusters. The halves of a cluster are
paired among neighbouring sites, 132 to 258 um apart in run CT10, so the wires of
a change that spans both stay within a few hundred microns, which an 8.70 ns cycle absorbs.

Where the halves go
~~~~~~~~~~~~~~~~~~~

The physical design notes ask for every register within about 150 um of a spare flip-flop, Manhattan between
cell centres, at a budget of about 0.5 points of utilization. Releases 1.2 to 1.6 placed whole clusters, and
36 of them would have taken 0.86 points and pushed the routed block out of the floorplan check's band, so the
distance was left at about 210 um. Three answers were weighed for release 1.7:

- More whole clusters. 36 to 40 are needed, at 0.86 to 0.96 points.
- Smaller pieces at the same area. A half with one flop costs half a cluster, so the same 0.51 points give
  twice the sites. A smaller piece still, a flop with two gates, would give about three times the sites but
  leave a change of ECO 2's size spread over four or five sites.
- The sites themselves. They are not taken from a grid. They minimize the largest distance from any
  register to its nearest site (``flow/spare_sites.py``: farthest-point starts, then rounds in which each site
  moves to the minimax point of the registers nearest to it, 128 fixed starts), so they follow the
  standard-cell area that the memories leave, and a site that falls on a memory's keep-out moves to its edge
  within each round, as the placement would move it.

We take the halves, 21 clusters (42 sites) at ``readout`` and 25 (50 sites) at ``readout8``, the counts of
release 1.6, so the area stays 5,258 um2 (0.51 points) and 6,260 um2 (0.51 points). On the placed registers
of run CT10 the sites leave every register within 131.9 um at ``readout`` and 130.0 um at ``readout8``. The
registers then move by up to about 15 um in the tree and repair stages, and the routed layout of CT10 has every
register within 136.4 um and 135.2 um of a spare flop. The floorplan check holds the routed layout to 150 um.
With 32 starts in place of 128 the sites had left 137.8 um and 130.8 um, and 144.9 um at ``readout8`` once
routed (CT6). Release 1.6 counted the registers that changes are most likely to touch 1.2 times, which no
longer serves once every register is held to the same distance, so the weighting is gone.

How they are built and held
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare step runs in the placement stage (``flow/spares.tcl``), after the stitching of the scan chains, so
that the spares are outside the chains. It runs after the incremental global placement, so the registers barely
move afterwards. It reads the registers' places and the memories' keep-outs from the database, finds the
sites and creates each half's cells under the names ``spare_NN_KIND`` (``spare_07_dff0``, ``spare_07_xor2``),
the two halves of cluster ``NN`` at two sites, and each tie net as ``spare_NN_tieKIND_out``. The flop is
centred on its site and the gates stand in the row above it, since the first trial set all eight cells on the
site and the legalizer spread them over rows, 16 um from it (CT3). A detailed placement legalizes them, and
from then on they are fixed (``FIRM``) and ``dont_touch``, with their tie nets ``dont_touch`` too. The later
legalizations place the other cells round them, the repairs can neither resize, buffer nor remove them, and
the fill goes round them. The flip-flops take ``dont_touch`` only once the clock tree is built.

``make spare-list`` writes every spare cell with its master and place to ``views/readout_spares.csv``, which
is committed as a hand-off view for the chip team's later changes and held by the sign-off's ``rebuilt``
check. The floorplan check compares the layout with it as well, so a spare that moved or went missing fails.

Every input but the flip-flops' clock is tied within its half and every output left open. The flip-flops'
``D``, ``SCD`` and ``SCE`` go low and their ``RESET_B`` high, so they are not held in reset. The ties drive at
most 8 pins each, the kit's fanout limit: in the first half one ``tielo`` takes the flop's three pins, the
AND-OR-invert's and the MUX2's data inputs, and one ``tiehi`` the reset, the inverter, the NAND2, the NOR2
and the MUX2's select. In the second half one ``tielo`` takes the flop's three pins and the XOR2, and one
``tiehi`` the reset, the inverter, both buffers and the diode. The tie nets stay within the half, and the
router's antenna check covers them. In a four-state simulation a spare flop loads its tied 0 on the first
clock edge, and nothing reads it.

Scan leaves the spare flops out. They are created after the chains are stitched, their ``SCE`` is tied low
rather than joined to ``scan_en``, and the scan checks count them apart. They and the spare gates are
therefore outside the stuck-at fault list until a change uses them.

The spare flops' clock
~~~~~~~~~~~~~~~~~~~~~~

Every spare flop's ``CLK`` is on ``clk`` from placement on, and from release 1.7 the tree builder takes the
spare flops as sinks like every other register, so their leaves are balanced with the rest of the tree and a
change that uses one needs no clock wire. Releases 1.3 to 1.6 moved each spare flop after the tree to a leaf
within 50 um, or hung a new leaf buffer for it on the nearest feed net. Those leaves were never balanced, and
in release 1.6 they set the block's latest and earliest arrivals (Clock trees and scan). A spare flop may now
sit up to about 260 um from the buffer that drives it, on a wire that the tree builder sized and the sign-off
times like any other. The floorplan check holds every spare flop to ``clk`` through buffers alone, never
behind a clock gate, where it would see no edge while the gate is closed, and reports the largest distance.

A spare flop taken into the function later gets its reset from the nearest leaf of the reset tree, each of
which keeps one free load for it, and it joins the nearest chain of its own clock by metal: the chain is cut
between two neighbouring flops, the spare's ``SCD`` takes the first one's output and the second one's ``SCD``
takes the spare's ``Q``. Its ``SCE`` needs a ``scan_en`` net with a free load. Where no reset leaf or
``scan_en`` net with a free load lies near enough, the change states the coverage that it gives up. The shift
simulation counts chain lengths from the netlist, so it follows such a change.

Reset distribution
------------------

Each reset enters at its pin, is synchronized to its clock by a two-stage synchronizer, and passes the
scan-mode bypass, a ``mux2`` that hands the pin straight through while ``scan_mode`` is high. From the bypass
it reaches its registers through a buffer tree of its own (``flow/reset_trees.tcl``), built in the placement
stage after the incremental global placement and before the repairs. Up to release 1.1 the repairs buffered
these nets as a side effect: in release 1.0 the core reset ran through 243 buffers in up to 19 levels, 203 of
them ``buf_1``, with 0.3 ns transitions and 5.2 ns of insertion at the slow corner.

The tree's sinks are found by query: every input pin that the bypass's output reaches through buffers or
through a pair of inverters. Synthesis takes the reset nets as ideal, so it builds no logic to outrun their
fanout, and at the eight-lane levels it drives the core reset through two inverters. The
core reset (``rst_n``) reaches about 1,255 flip-flop resets and 15 to 25 gate inputs, since most datapath
registers have no reset, and the ring reset (``ring_rst_n``) 90 flip-flop resets. The step takes out the
buffers that synthesis put on the net (about 230 on both), then clusters the sinks by recursive bisection,
cutting the wider side of each set at the point that keeps every part a whole number of groups, into groups of
at most 7 sinks that span at most 150 um (half-perimeter), and puts a buffer at each group's centroid, moved
off any memory's halo. The same is done on those buffers' inputs, with groups of at most 8, until a single
buffer, the root, remains. The root lies near the centroid of the sinks, and the synchronizer and its bypass
are moved beside it, so that the long wire from the pin lies on the asynchronous path into the synchronizer
and not between the bypass and the root.

From release 1.7 the synchronizer's last stage drives the bypass directly, on a held net, and reaches its
neighbour in the scan chain through a buffer of its own beside it. The placement's timing repairs had buffered
that net as one chain out to the scan neighbour, wherever it stood, and the bypass hung on the chain's far end.
In run CT8 the core release of ``readout8`` crossed the block and came back through 35 buffers, 4.6 ns of its
recovery path, which left +0.020 ns of slack where release 1.6 had had +0.299 ns in the same flow. With the
stage held, the core tree's worst recovery slack at the slow corner in CT10 is 4.7 ns at ``readout``, on the
path from the ``rst_n`` pin through the bypass, and 6.4 ns at ``readout8``.

.. list-table:: Reset trees, planned
   :header-rows: 1

   * - Reset
     - Sinks
     - Levels below the root
     - Buffers
   * - core (``rst_n``)
     - about 1,270
     - 3
     - about 245: ``buf_16`` at the root and the first level, ``buf_8`` at the second, leaves from ``buf_2``
       by load
   * - ring (``ring_rst_n``)
     - 90
     - 2
     - about 25: ``buf_8`` above the leaves, leaves from ``buf_2`` by load

A leaf of 7 sinks leaves one load for a spare flip-flop that joins the function later, and the kit's limit of 8
holds at every stage. The core tree has 3 levels below its root, against a limit of 5, and no buffer drives a
single buffer, so there is no chain. Each buffer starts at the size of its level (``buf_2`` for a leaf) and,
leaves first, takes the next size up until the transition at its loads is at most 0.22 ns at the slow corner
on wires estimated from the placement, about 150 ps at the typical corner. The estimates read the long upper
nets up to twice their extracted transition, so the limit is judged on the routed tree: ``make clock-tree``
holds every tree pin to the 150 ps that the sign-off allows at clock pins at the typical corner. With
``buf_4`` leaves and a target of 0.15 ns the trees took 1,000 um2 more and reached 0.10 ns. The buffers and nets are then
``dont_touch``, and the buffers ``FIRM`` once legalized, so no later repair, legalization or hold fix changes
them. The trees' area is part of the utilization above: about 3,100 um2 against 1,900 um2 for the buffers that
the repairs gave the core reset in release 1.0.

Recovery and removal
~~~~~~~~~~~~~~~~~~~~

In functional mode the release of each reset is launched by the synchronizer's last stage on the clock of the
registers it reaches. Recovery has several nanoseconds to spare at the slow corner. Removal is a hold check:
the release must reach a register after that register's clock edge plus its removal time, so it rests on the
synchronizer's clock-to-output and the tree's insertion against the clock skew between the synchronizer and
the sink. A faster tree takes removal slack, and release 1.0's slow chains had more of it. In scan-shift mode the
tester holds each reset through shift, so the constraints bound only its assertion (a maximum delay of half a
shift cycle from the pin) and leave it without a hold relation, and there is no removal check in that mode.
The release record gives recovery and removal at every corner in both modes, from the sign-off.

130 MHz grade
-------------

This section records release 1.3's closure at 130 MHz. Its kernel is that of releases 1.0 to 1.5, with the
``addend`` and ``integral`` registers that release 1.6 removed (Registers that no port needs).

Release 1.3 adds a faster speed grade, with ``clk`` at 130 MHz (7.69 ns at the slow corner). Everything else
stays as in release 1.2.1: the port budgets, the uncertainty, ``ring_clk``, the shift clock, the cycle timing at
every port, the outline, the pins and their order, the grid and its feed points, and the abstract. One layout is
built at 7.69 ns and must sign off at both 8.70 ns and 7.69 ns. The testbench fixes the latency in cycles, so no
path can be fixed by adding a stage, and logic may move between stages only where every port stays cycle-exact.

The budget below comes from run F0, release 1.2's routed and extracted layout from run S7 timed at 7.69 ns in the
layout tool at the slow corner. That layout was built and repaired for 8.70 ns, where its sign-off (S6) gave
+0.812 ns setup and +0.078 ns hold, so its repairs never worked on the paths that 7.69 ns makes critical. At
7.69 ns F0 fails on one endpoint by 0.204 ns. Register to register the worst slack is +0.111 ns, a minimum
period of 7.58 ns. Hold does not depend on the period, and F0's worst is +0.061 ns, into the write data of
``u_sum_q1`` at the fast corner.

.. list-table:: Budget at 7.69 ns from run F0, slow corner
   :header-rows: 1

   * - Path class
     - Worst in F0
     - What the path needs
     - Levers
   * - sum memories' read into their read registers (``u_sum_*.rd_data``)
     - +0.223 ns at ``u_sum_q0.rd_data[5]``, and +0.22 to +0.35 ns over the class
     - The memory's clock-to-output of 6.925 ns, the register's setup of 0.313 ns and the uncertainty leave
       0.19 ns. F0 spends 0.110 ns on one ``buf_1`` and gains 0.049 ns because the register's clock comes
       later than the memory's (1.348 against 1.299 ns), plus 0.094 ns of common clock path.
     - read registers along the pin edge with at most one buffer, and their clock at least as late as the
       memory's and up to 0.3 ns later, which the next stage (read register to write data, +0.579 ns) can give
   * - weight memory's read into its read registers (``u_weights.rdata``)
     - +0.490 ns at ``u_weights.rdata[9]``
     - clock-to-output 6.759 ns, with no buffer on the way
     - read registers along the pin edge. Their clock stays, since they launch the kernel's products.
   * - lane mixers (table registers to ``mix_i``, ``mix_q``)
     - +0.177 ns at ``g_lane[1].u_lane.mix_i[19]``, and +0.18 to +0.27 ns over the class
     - 6.49 ns of logic after 0.419 ns of clock-to-output. In F0 1.22 ns of it is five repair buffers and
       inverters on one table bit before the multiplier's first gate, and the capture clock comes 0.139 ns
       before the launch clock.
     - each lane's table and mixer registers placed together, sizing of the table bits' buffers, and the
       mixer registers' clock no earlier than the table registers', since the next stage (mix to 8-sample
       sum) has +0.717 ns
   * - kernel's partial products (point and weight registers to ``u_kernel.product_*``)
     - +0.111 ns at ``u_kernel.product_q_high[23]``, and +0.11 to +0.22 ns over the class. The difference
       stage after it (``u_kernel.term``) has +0.141 ns.
     - 6.23 ns of logic after 0.584 ns. The point register ``u_serializer.pt_q[1]`` drives 85 fF of wire,
       and the capture clock comes 0.198 ns before the launch clock.
     - kernel unit, point registers and weight read registers placed together south of the weight memory's
       pin edge, and sizing of the point registers' fanout. The point registers' clock can come earlier,
       since their own stage has +1.570 ns, and the weight read registers' by less, from their +0.490 ns.
       The product registers' clock cannot move later, because the difference stage after them has only
       +0.141 ns.
   * - drain's clock-gate enables from ``drain_ready``
     - -0.204 ns at ``u_drain.g_buffer[2].u_gate``, then ``g_buffer[0]`` +0.043 ns, the output gate
       +0.127 ns, ``g_buffer[1]`` and ``[3]`` +0.21 ns
     - The input arrives 4.35 ns after the mean register clock (1.513 ns), while the gate's clock arrives at
       0.825 ns, so the gate has 0.69 ns less than a register and 2.39 ns remain for the input buffer, five
       gates and the gate's setup. F0's failing path spends 1.19 ns up to and through the ``o21ai`` and
       0.977 ns in a ``nor3_1`` whose output has a 1.095 ns transition into 0.055 pF, which also raises the gate's setup
       to 0.423 ns.
     - the enable logic and the four buffer gates placed beside the drain pins, and sizing. ``g_buffer[1]``
       shows what sizing gives. Its enable shares the path up to the ``o21ai`` and ends in two strength-2
       gates, which drive 67 fF at a 0.444 ns transition, and it passes by 0.211 ns. The gates' clock cannot
       move, since their registers' clock moves with it.
   * - drain and result ports, ADC bus
     - ``drain_data[29]`` +1.748 ns, ``drain_valid`` +1.892 ns, ``res_state`` +2.541 ns, ``adc_valid`` to
       ``u_capture.lane_i[38]`` +1.358 ns
     - An output has the period less its budget and the uncertainty, 3.08 ns on the drain and 3.53 ns on the
       result bus, from the mean clock arrival. F0's drain output takes 1.19 ns from its register's clock to
       the pin.
     - none needed. The port cells and wires are frozen, and the skew bound keeps the port registers near the
       mean arrival.
   * - compare stage (``u_kernel.res_state``)
     - +0.544 ns, against +1.554 ns at 8.70 ns in S6
     - 5.77 ns of logic after 0.709 ns. The integral register drives 134 fF at a 0.438 ns transition, followed
       by two ``buf_1`` of 0.79 ns together.
     - placement and sizing, reported by ``make compare-stage``
   * - reset trees' recovery
     - +5.495 ns at ``g_lane[0].u_lane.sum_last``, and removal +0.437 ns at the fast corner
     - The release reaches the last leaf 1.52 ns after the synchronizer's clock, through the bypass, the root
       and three levels.
     - none. The trees are built as in release 1.2, and removal does not depend on the period.

The layout tool reads the same functional constraints as the sign-off, whose late derate of 5% applies to the
memories' arcs too, so the figures above carry it. Two rules keep any clock change safe. A register's clock may
come later only by what the stage after it can give, and the hold repairs run after every clock change. The
memories' clock must not come later against their write-data and address registers, since F0's worst hold is at
the sum memories' write inputs.

Logic is restructured only where a placed or routed report at 7.69 ns still shows a failing path once the
placement, the clock arrival and the sizing above are in. It then stays inside its existing stage, so every port
keeps its cycle. In F0 only the drain's clock-gate enable fails, and its sibling ``g_buffer[1]``, on the same
path up to the ``o21ai`` with strength-2 gates after it, already passes, so we expect no RTL change from it.

The trials at 7.69 ns (runs F1 to F5) changed the plan in two places. A tree that spends skew on the data paths
took 1,078 buffers in place of 849 and routed at 57.4%, over the floorplan check's band, so the tree is built
balanced, without looking at the data paths, and no clock is moved on purpose. The repairs after the tree then
give back the area that their paths do not need (``repair_timing -recover_power``), which took the routed block
to 56.8% (56.9% in F5). With the balanced tree the sum memories' reads are the closest class, at +0.076 ns in F5, and no RTL
change was needed.

The spare flops get their clock from the tree from release 1.3 on. The spare step (``flow/spares.tcl``) joins
their clock pins to ``clk`` before the clock tree is built, so the tree builder puts each of the 40 flops into a
leaf near its cluster, and a later change that uses one needs no clock wire. Release 1.2.1's ECO 2 had to run 79
to 114 um of new clock wire to its three flag registers, because release 1.2's spare flops had no clock and most
of its leaves were full. The target is that the cell driving each spare flop's clock stands within 50 um of it
(``spare_clock_distance_max`` in ``flow/settings.tcl``), and the floorplan check holds the layout to it as
``spares/clock``. The tree builder clusters some spare flops with far registers (up to 414 um away in F2), so the
clock tree stage moves each such flop to the nearest leaf of the core clock within 50 um that has a load to
spare, and gives a cluster with no such leaf a leaf buffer of its own on the branch that feeds the nearest leaf.
Leaves behind clock gates are not taken, since a spare flop there would see no edge while its gate is closed (F4
had three such flops). Only leaves that drive flip-flops alone are taken: a leaf that drives clock gates comes
earlier by the gates' delay, and in F3 three spare flops that took such leaves came 0.4 to 0.6 ns before the
registers. In F5 eleven flops moved, six clusters got their own leaf buffer, the largest distance is 49.6 um, and
the spare flops' clocks arrive within the registers' range (1.242 to 1.376 ns at the slow corner). The flops'
other inputs stay tied as before. They are left free of ``dont_touch`` until the tree is built, since the tree
builder refuses such sinks, and the clock tree stage sets it then. Their clock pins are no longer reported as
unclocked, so the placement stage checks every register for a clock.

The constraints follow the grade. ``constraints/readout130_func.sdc`` is the 115 MHz file with ``clk`` at
7.69 ns, and every bound derived from the core period follows the grade's period: the ``set_max_delay`` of one
core period on the reset inputs and on both clock crossings is 7.69 ns there and 8.70 ns in
``constraints/readout_func.sdc``. In F0 these paths keep at least +5.76 ns (``rst_n`` to its bypass) and
+6.50 ns (the crossings). The shift-mode file serves both grades, so it bounds the crossings at 7.69 ns. The
layout flow reads the 130 MHz file through ``constraints/readout_layout.sdc``, so placement, the clock tree and
the repairs all work at 7.69 ns, and sign-off reads each grade's own functional file with the shift file
(``signoff/readout.toml`` at 115 MHz, ``signoff/readout130.toml`` at 130 MHz).

Power
-----

This section and its clock gates describe releases 1.4 and 1.5. Release 1.6 removed the kernel's ``addend`` and
``integral`` registers and the integral's clock gate (Registers that no port needs), so group G3 below now has
two gates.

Release 1.3.1 draws 38.35 mW at 130 MHz and 34.59 mW at 115 MHz on the workload. Release 1.4 must bring this
to 34.5 and 31.1 mW, 10% less at each grade, with the function, the latency, the test modes, the outline and
the abstract unchanged. The analysis (runs/power-1.3.1.rst, run W0) shows where the power goes at 130 MHz:
registers 17.80 mW, clock network 5.99, logic 10.85 and memories 3.72. A register clocked every cycle draws about
5.3 uW even when it never changes, and one behind a closed gate about 0.1 uW. Of the 4,976 registers, 2,793
already sit behind 76 clock gates, so the rest of the clock is spent on 2,072 registers that take ``clk``
directly and 111 on ``ring_clk``.

Most of that clock goes to datapath registers whose values are needed in a fraction of the cycles. The tone
lanes and the capture copies hold 780 and 240 of them. They are needed only while a window's samples pass
(61% of the workload's cycles), but outside a window the phase keeps adding its increment and the capture
copies take every valid ADC sample. These new samples then ripple through the 24 mixers and the sums, so the
lanes' 8.2 mW of logic is busy in idle cycles too. The memory wrappers' address, write-data and read-data
registers are needed in the 23% of cycles with a read or a write, the kernel's product, term, addend and
integral registers in the 46% with a point (17% for the integral), and the averager's point stages in the 61%
with a point in flight.

The memories are already enabled only on the cycles that read or write them, and their Liberty views give the
clock pin no power while the memory is disabled, so they offer nothing further. The clock tree's leaves are
bounded by the kit's fanout limit of 8, so a tree with fewer buffers would need fewer sinks, which the gates
below provide.

Clock gates
~~~~~~~~~~~

Each gate is the ``clock_gate`` wrapper, with ``scan_en`` on its test enable as in every gate of the block,
so that shift clocks every register. Every enable is made from a valid or strobe signal that the block already
has, so no register is added and no register changes its data. A gated register keeps its value while its
gate is closed, which is never seen at the ports, because every gate is open in every cycle at whose end one of
its registers must load a value that is used later. The rule for each enable is stated in the specification
(Clock gating).

The lane's pipeline decides G1 and G2. The window control sees a window's first sample at the ports and, on the
edge that takes it into the capture copies, raises the lane's start strobe. The sine and cosine for that sample
were looked up a cycle earlier, at table index 0, which is the index of every cycle with no window open and of
a window's last sample. The mixers multiply a sample by its sine and cosine in the cycle the capture copies
present it, the sums add the products a cycle later, and a point's sum is rounded into the point registers
behind their own gate. The phase is not carried from one window to the next: on a window's second sample the
increment stands in for it. So G2 must be open when a window sample is at the ports, and G1 from the start
strobe to the window's last mixer product, with one load of index 0 after reset. Any register left holding a
value from an earlier window is one whose value the window does not use.

.. list-table:: Clock gates of release 1.4, with the savings expected at 130 MHz
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open (W0)
     - Expected saving (mW)
   * - G1, each lane's datapath (6 gates)
     - phase, sine, cosine, mixer products, sums (130 a lane)
     - the lane's start, its window open, or its last mixer product, or the core reset
     - 61.1%
     - 2.3 from registers and clock, and part of G2's logic
   * - G2, each lane's capture copies (6 gates)
     - ``lane_i`` and ``lane_q`` of that lane (40 a lane)
     - a window sample at the ports: a window starts or continues
     - 61.0%
     - 0.7 from registers and clock, and 1.0 to 3.0 from the lanes' logic with G1
   * - G3, kernel products, terms and integral (3 gates)
     - the four partial products (96), term and addend (72), integral (32)
     - point valid, product valid, sum result
     - 45.8%, 45.8%, 16.6%
     - 0.9 from registers and clock, 0.3 from the term and accumulator adders
   * - G4, memory wrappers (3 gates in each sum memory, 2 in the weight memory)
     - read address, write address and data, read data; address and write data, read data
     - the read and write requests (the averager's and the drain's), and the cycle in which read data leave the
       macro, shared by both banks
     - 22.9% and more for the drain's reads, 22.9%, about 50%; 50.3%, 45.8%
     - 1.9 (read data 0.6)
   * - G5, averager point stages (1 gate)
     - ``stage_i``, ``stage_q``, ``stage_address`` (123)
     - a point, or a point in either of the first two stages
     - 61.0%
     - 0.4

The savings come from the analysis's figures. For registers and clock, a group saves the share of cycles its gate
is closed times its register power and its share of the clock network. For G1 that is 39% of 4.1 mW of
registers and 1.7 mW of clock. The logic saving of G1 and G2 is the least certain figure: the lanes' logic draws
8.2 mW, and if the idle cycles drew as much as the busy ones, 39% of it would be 3.2 mW, but the mixers of a busy
lane also see a changing sine, so we count 1.0 to 3.0 mW. The 30 new gates add about 0.1 mW. In all we expect 7.4
to 9.4 mW at 130 MHz. Nearly all of it scales with the clock, so at 115 MHz it is 11.5% less, 6.5 to 8.3 mW. The
115 MHz target is the harder one: it needs 3.49 mW there, or 3.94 mW in terms of the 130 MHz figures, against
3.85 mW for the 130 MHz target.

The gates are placed high in each group's tree. The tree builder puts a gate's registers in their own subtree
below it, so a closed gate stops that subtree's buffers too: a lane datapath of 130 registers has 17 leaf
buffers and their branch behind its gate.

Operand isolation comes with the gates and needs no cells of its own. While no window is open the capture
copies hold their last sample and the lanes' sine and cosine hold the values of table index 0, so the mixers'
inputs do not change. The kernel's multipliers see a changing operand only when a weight is read, and their
outputs stay in the product registers. Gates inserted in front of the multipliers would lengthen the lanes'
mixer paths, which are near the critical path at 7.69 ns.

The enables of G2 are made from the ADC ports, within the port budget of 3.5 ns, and reach six gates. The others
come from registers of their own module or of the one next to it (the serializer's issue for the weight
memory's read data, the averager's and the drain's second pipeline stage for the sum memories' read data). Each
enable drives at most six gates, well inside the broadcast limit of 24. A clock gate takes the clock earlier
than its registers' leaves, so its enable has less time than a register would. The tree builder and the repairs
after it see these as ordinary setup checks of the gate.

Risks
~~~~~

- Timing: no data path changes. Each new enable adds a setup check at its gate, with the whole cycle less the
  gate's earlier clock. The gated subtrees add a cell to the insertion delay, which the balanced tree evens out.
  The sum memories' write inputs had the block's worst hold in F0, and G4 puts them behind a gate, so hold there
  is watched in every trial.
- Latency and function: unchanged by construction, and shown by a co-simulation of release 1.3.1's RTL and the
  new RTL that compares every output port in every cycle over every test (``make cosim``). The testbench of
  release 1.3.1 runs unchanged on the RTL and on both netlists.
- Scan: every register stays a scan flip-flop in its chain, and ``scan_en`` opens every gate in shift.
- Fanout: the new enables drive at most six gates, and the gated clocks are clock nets built by the tree builder.
  G1 adds one load, the enable's OR gate, to each lane's copy of the start strobe, whose clones were chosen from
  placed timing, so ``make fanout`` recounts the strobe copies' loads after placement and routing.
- Abstract: no port, pin or layer changes, so the abstract is built equal to ``views/readout.lef``.
- Spare flops: they need an ungated leaf within 50 um. With 1,744 more registers behind gates, 328 registers
  stay on ``clk`` itself, about 41 leaves for the whole block, so most clusters will need a leaf buffer of their
  own, which the clock tree stage gives them as it did for six clusters in F5. These leaves run every cycle and
  are in each trial's power.

Power recovery after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the gates fall short at either grade, a scripted stage after routing downsizes cells on paths with slack
(``repair_timing -recover_power``) and routes the changed nets again, as the ECO stages do. It keeps a setup
margin of 0.2 ns at the slow corner, to be read off the routed timing, and rechecks hold after it. We expect it
to give 0.2 to 0.5 mW, mostly from the repair buffers and the logic on the slow corner's easy paths.

Order of trials
~~~~~~~~~~~~~~~

The first trial (W1) builds the layout with all five gate groups and is judged at placement and global routing,
with its power at both grades and its timing. If it reaches the targets with setup near the release's, it is
routed and signed off. Otherwise the second (W2) adds the recovery stage after routing, and the third (W3)
extends the gates to the smaller groups in the analysis's list (the configuration copies on ``clk`` and the
drain's read counters, with enables from registers). The strobe copies of the window control stay ungated: a
strobe copy must load its 0 in the cycle after the strobe, so its enable would be open whenever its value
changes, and its clock latency was chosen with its clones.

Trials and results
~~~~~~~~~~~~~~~~~~

The first trial (W1) took the block to 31.18 mW at 130 MHz with all five gate groups, well past the target, so
the power recovery stage after routing and the smaller groups of the third trial were not needed. W1 missed
timing by 0.129 ns and the routed block reached 57.1%, over the band, for two reasons of the layout, which the
later trials (W2 to W11, runs/runs.rst) worked out:

- The tree builder moves each clock gate to its registers. The drain's buffer gates moved about 220 um from
  their enable logic, and the tree stage buffered that long net. The repairs on the global routes, which read
  such nets short, then took the buffers out, and after detailed routing drain_ready's paths into those gates
  missed by up to 0.13 ns. The repairs on the global routes now keep buffers (W8), and the layout times
  drain_ready 0.2 ns later than its budget (W9).
- The gated subtrees add about 65 clock buffers and the 30 gates about 1,000 um2, which took the routed block
  over the band's 57.0%. The repairs on the global routes now end with a power recovery and a second setup
  repair, both with a margin of 0.05 ns (W10, W11), which gives back 1,800 um2.

The sum memories' read data gates cost the closest class some slack, since the read data registers now sit
behind a gate while the macro's clock does not. W2, W4 and W7 left those gates out and were no better on that
class, so they stay. The layout of release 1.4 is W11's settings, and it draws 30.78 mW at 130 MHz and 28.26 mW at
115 MHz (runs/release-1.4.rst).

.. list-table:: Expected and measured savings at 130 MHz (mW), W0 against release 1.4's build
   :header-rows: 1

   * - Lever
     - Expected
     - Measured
   * - G1 and G2, lanes and capture copies
     - 4.0 to 6.0
     - 4.5 (lanes' registers 1.9, lanes' logic 2.0, capture copies 0.6), with their part of the tree
   * - G3, kernel
     - 1.2
     - 0.6 from registers; the kernel's logic did not change
   * - G4, memory wrappers
     - 1.9
     - 1.2 from registers, and 0.17 in the macros, whose address pins no longer toggle while disabled
   * - G5, averager
     - 0.4
     - 0.2
   * - clock tree buffers
     - in the groups above
     - 0.9
   * - all
     - 7.4 to 9.4
     - 7.6

Eight-tone derivative
---------------------

``readout8`` is the same RTL with eight tone lanes (``TONES = 8``), for a feedline of eight resonators. It
has the same ports, memories, clocks, modes and port budgets as ``readout`` and signs off at 115 MHz only. The
wrapper ``rtl/readout8.sv`` sets the parameter for simulation and sign-off. Synthesis reads ``readout`` at
``TONES = 8`` and names the netlist's module ``readout8``, so the registers keep the names that the layout
scripts and the sign-off's crossing list find. The two lanes, their configuration registers and the wider
tone selection of the serializer and kernel add 908 registers (5,884 scan flip-flops against 4,976).

Outline
~~~~~~~

The outline follows the rule of the Outline section above, applied to ``readout8``'s own scan netlist:
640,652 um2 of standard cells, grown by readout's 1.099 to 704,076 um2. The memories sit flush with the east,
south and north edges as in ``readout``, so the keep-outs are the same 777,634 um2, and the rule gives
1747.20 x 1168.02 um (2,040,765 um2), rounded up to whole rows and sites. ``make outline LEVEL=readout8`` prints
this derivation beside the frozen setting. The outline was frozen before the first trial routed, and the
sign-off configuration holds the die area to it as a goal. The routed cells of run A4 take 56.4% of the
1,263,131 um2 left by the memories and halos.

Memories, pins and the middle band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory plan is the same function of the outline as in ``readout``: both bank rows flush east on the
south and north edges, and the weight memory flush east at mid-height. The bank rows take 1,391 um, so the
west column grows from 260 um to 356 um, and the middle band from 624 um to 689 um high. The larger column
holds the ADC input registers and the capture copies of eight lanes, which the window strobe and ADC samples
reach from the west pins. The lanes spread east through the middle band to the serializer and the kernel
unit, which sit south-west of the weight memory's pin edge. At eight active tones the kernel takes a point in
every slot of every frame, and the weight memory is read in every cycle of back-to-back windows, so the kernel
stays beside that memory's pins.

``readout8`` has no port frame yet. Its pins are placed by side from the memory plan, by the rule that
release 1.0 used for ``readout``: ``clk``, ``rst_n`` and ``adc_*`` west within 240 um around mid-height,
``res_*`` east between bank 0 and the weight memory, ``drain_*`` east between the weight memory and bank 1,
``ring_*`` north and ``scan_*`` south in the west column. The outputs' last stage is sized for the chip's
loads (strength 4 on the result bus and 8 on the drain, ring and scan outputs) and held. The committed
abstract ``views/readout8.lef`` is rebuilt equal by every sign-off, so a change of pins shows there. A frame
for the next release of ``readout8`` would be taken from this release's routed layout.

Grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is readout's, on the larger outline: Metal1 rails, TopMetal1 straps at 75.6 um and Metal5 straps over
the memories. The feed points are the crossings with the chip's TopMetal2 pairs every 151.2 um, 345 points
(``signoff/readout8_feed_points.toml``, ``make feed-points LEVEL=readout8``). The static drop share of 0.5% is
the same.

Scan has the same eight ports and chains: in run A4 seven chains of 717 to 721 flip-flops on ``clk`` and one of
850 on ``ring_clk``, 5,884 scan flip-flops in all. Spares follow the same budget of about 0.5 points of
utilization: 25 clusters (6,260 um2, 0.50 points of the 1,263,131 um2), with the same weights, cell mix,
clocking and limits (225 um for every register, 190 um for the weighted ones, 50 um from the clock). In A4
the largest distances are 209.0 um and 176.6 um. In A2 and A3 they were 228.2 um and 191.2 um, over the
limits, on placements that the later setting of the logic (runs/release-1.5.rst) changed, and the count stayed
at 25.

Clock gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``readout8`` has release 1.4's gates, with one datapath gate and one capture gate more for each added lane.
The capture enable, made from the ADC ports, then reaches eight gates, the kit's fanout limit, where the repairs
buffer it as its slack needs.
As in ``readout``, the tree builder puts each gate at the root of its registers' subtree. The drain's five
gates go near the drain's output registers, between the weight memory and the drain pins (x 1,412 to 1,464 um,
y 726 to 741 um in run A4), 326 to 366 um from their enable logic near the ``drain_ready`` pin. The global
routes read those nets short, so the enables are timed before routing in two ways. The repairs on the global
routes keep the tree stage's buffers and a setup margin of 0.05 ns, and the layout constraints
(``constraints/readout8_layout.sdc``) time ``drain_ready`` 0.4 ns later than its budget. The first trial (A1),
with ``readout``'s 0.2 ns, showed why: its worst drain gate enable had +0.908 ns at global routing and +0.562 ns
extracted, so the routed wires cost 0.35 ns, against 0.13 ns in ``readout``. In A4 the worst enable has +0.646 ns
at global routing and +0.513 ns extracted, both with the later ``drain_ready``, so 0.91 ns remain at the
sign-off's budget. A gate enable is judged at global routing, and must keep there at least the 0.4 ns that the
constraints add.

What changes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

Every script serves both levels. ``make LEVEL=readout8`` selects the level, whose build folders are
``build/readout8/flow`` and ``build/readout8/views``, and ``flow/settings.tcl`` takes the outline, the frame,
the layout constraints and the spare count from the level. The layout is built at 8.70 ns, the level's only
grade. Two settings serve ``readout8`` alone. Without a frame, each input port gets a buffer of its own where
synthesis left the port driving logic, and the port's net is held (run A1 had ``adc_valid`` on three gates).
The placement keeps the synthesized logic from its first global placement on, as ``readout``'s flow does from
the clock tree on, because the timing-driven placement's repairs otherwise moved a strobe copy's inverter into
its buffer tree, and the copy drove 25 loads (A2). Views take the level's name (LEF macro, GDS top cell, Liberty cell and library, netlist module), so that
both blocks can stand in one library. ``readout`` and ``readout130`` rebuild to the same netlists, layout,
parasitics and views as release 1.4.

Area recovery
-------------

The die is priced by its area on a multi-project run, and this block is the largest digital area on it.
Release 1.6 recovers area with the function, the cycle timing at every port and every limit of release 1.5.
Each level gets a smaller outline by the rule of the Outline section: the routed standard cells, without fill,
take 56% of the area left by the memories and their halos, in a 1.5:1 rectangle with its long side east-west.
The targets are 5% below the outlines of release 1.4 and 1.5, at most 1,731,400 um2 for ``readout`` (one layout
for both grades) and 1,938,700 um2 for ``readout8``. Area is never won by removing function, by giving up a
margin, a spare or a port cell, or by packing the cells above 56%.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The figures below come from release 1.5's builds in run S12 (a fresh clone of that release), broken down by
``scripts/area_breakdown.py`` (``make area-breakdown``, run Y0). Cells without a unit's name (synthesis's
numbered cells, repair and hold buffers) count to the unit of the first named cell that they drive.

.. list-table:: Die of release 1.5 (um2)
   :header-rows: 1

   * - Part
     - ``readout``
     - ``readout8``
   * - die
     - 1,822,528
     - 2,040,765
   * - memories
     - 682,320
     - 682,320
   * - halos, 20 um on every side, as a union clipped to the die
     - 95,314
     - 95,314
   * - left by the memories and halos
     - 1,044,894
     - 1,263,131
   * - routed standard cells without fill
     - 595,267 (57.0%)
     - 712,139 (56.4%)

The routed cells of ``readout`` grew by 12.0% over its scan netlist (531,510 um2), against the 9.9% of the first
routed run that sized the outline, so release 1.5 sits at the top of the band. At exactly 56% its die would
have been 1,840,600 um2, and the target is 5.9% below that.

.. list-table:: Standard cells by class (um2), synthesized netlist and routed block
   :header-rows: 1

   * - Class
     - ``readout`` synthesized
     - ``readout`` routed
     - ``readout8`` synthesized
     - ``readout8`` routed
   * - flip-flops (scan flip-flops once routed)
     - 243,808
     - 316,009
     - 288,276
     - 373,687
   * - combinational logic
     - 212,190
     - 204,438
     - 263,130
     - 252,046
   * - clock gates
     - 3,270
     - 3,270
     - 3,825
     - 3,825
   * - repair buffers
     -
     - 24,456
     -
     - 29,473
   * - clock tree
     -
     - 19,748
     -
     - 24,776
   * - tie cells
     - 15
     - 8,245
     - 15
     - 8,252
   * - hold buffers
     -
     - 7,938
     -
     - 7,430
   * - spares
     -
     - 5,008
     -
     - 6,260
   * - port cells
     -
     - 3,084
     -
     - 2,908
   * - reset trees
     -
     - 3,072
     -
     - 3,484
   * - all
     - 459,283
     - 595,267
     - 555,245
     - 712,139

.. list-table:: Routed standard cells by unit (um2), with the unit's flip-flops
   :header-rows: 1

   * - Unit
     - ``readout``
     - of which flip-flops
     - ``readout8``
     - of which flip-flops
   * - tone lanes
     - 223,906
     - 74,300
     - 296,968
     - 99,066
   * - kernel
     - 94,670
     - 56,586
     - 110,036
     - 69,675
   * - configuration
     - 73,703
     - 63,188
     - 80,645
     - 70,301
   * - ring node
     - 39,587
     - 30,166
     - 47,913
     - 37,282
   * - memory wrappers
     - 36,950
     - 26,165
     - 36,883
     - 26,173
   * - drain
     - 32,608
     - 25,148
     - 32,594
     - 25,148
   * - capture
     - 16,379
     - 15,241
     - 21,595
     - 20,321
   * - averager
     - 12,975
     - 11,369
     - 13,064
     - 11,367
   * - window
     - 10,768
     - 8,891
     - 11,242
     - 9,399
   * - serializer
     - 6,555
     - 4,699
     - 7,167
     - 4,699
   * - reset synchronizers and top level
     - 8,008
     - 256
     - 8,354
     - 256
   * - block-wide (clock and reset trees, spares, port and tie cells)
     - 39,157
     -
     - 45,679
     -

The memories' keep-outs are the same at both levels. Each 2-port bank has a 20 um strip on its pin edge
(14,110 to 14,510 um2), 4,395 um2 on each side edge and nothing on the edges at the die's boundary; the two banks
of a row share the 20 um channel between them. The weight memory has 8,733 um2 on its pin edge (south), as much
on its north edge, and 3,827 um2 on its west edge. Of the 95,314 um2, 65,173 lie along pin edges and 30,140 along
edges without pins.

Levers
~~~~~~

Two facts bound the levers. The flip-flops are 53% of the routed cells, and every one is a scan flip-flop in a
chain, which the kit offers with a reset only. And the kit's fanout limit of 8, which the sign-off holds on every
net, clocks included, sets the leaves of the clock tree and most of the repair buffers.

The levers below were weighed on ``readout`` at 7.69 ns, where the repairs work hardest, in trials Y1 to Y16
(runs/runs.rst). Each was judged at global routing on the routed cells, the overflow and the timing. Trial to
trial, the repairs move the routed cells by about 3,000 um2 either way, so a lever is taken only where its
saving is larger than that or its cause is plain. The die figure counts each um2 of routed cells as
1/0.56 um2 of die.

.. list-table:: Levers, ``readout`` at 7.69 ns
   :header-rows: 1
   :widths: 22 16 30 32

   * - Lever
     - Saving (um2 of die)
     - Risk
     - Trials and outcome
   * - Halos sized by edge: 4 um on the pin edge, 3 um elsewhere and between the two banks of a row, 12 um on
       the weight memory's west edge
     - 76,400 (keep-outs from 777,634 to 701,270)
     - Routing at the pin edges and around the corners. Spares and pins move with the keep-outs.
     - Y1 (10 and 5 um) routed clean. Y5 (5 and 2 um) and Y11, Y12 (6/4 and 4/3 um) overflowed by one or two
       Metal2 or Metal4 tracks at a corner of the weight memory's west edge; Y13 and Y16, with 12 um there, had
       no overflow. Taken.
   * - Tie cells shared along the memories' pin edges, 8 pins to a cell, the kit's fanout limit
     - 12,800 (1,134 tie cells become 146)
     - None on timing. The tie nets run along the pin edge on Metal3.
     - Y2: 7,178 um2 fewer tie cells. Taken.
   * - Synthesis at its highest effort
     - 10,000 to 17,000 (5,637 um2 fewer cells at synthesis, and fewer repair buffers)
     - Longer synthesis (three minutes); the netlist is new, so equivalence is proven again.
     - Y3: 9,642 um2 fewer routed cells than Y2, and setup 0.19 ns better at global routing. Taken.
   * - Clock tree leaves at a slew of 0.12 ns
     - 5,000
     - Slower clock edges at the registers cost setup; 0.15 ns missed by 0.23 ns (Y14).
     - Y15: tree 3,659 um2 smaller, routed cells 2,791 um2 fewer, setup +0.072 ns. Taken. Forcing the leaf
       buffer (Y6, Y7) saved nothing net.
   * - Registers that no port needs, in the kernel and the serializer
     - 8,000 to 10,000
     - Cycle timing at the ports; shown by co-simulation against release 1.5 at both sizes and by equivalence
       where registers keep their names.
     - See the RTL changes below. Taken.
   * - Memory clocks taken up the tree, ahead of the registers
     - 3,700 expected
     - Hold at the registers that take the memories' read data, at the fast corner.
     - Y8 (three buffers up) had 131 hold buffers fewer, 2,126 um2 fewer routed cells, but hold at the fast
       corner fell from 0.087 to 0.033 ns after routing. On Y16's settings Y17 (three up) and Y18 (two up)
       saved nothing. Not taken.
   * - Area recovery in the repairs (slack spent for area, a lower price of period, power recovery at
       placement)
     - none
     - Timing.
     - Y4, Y9, Y10: the clock tree stage's repairs restore the area. Not taken.
   * - A denser global placement (target density 0.70 and 0.78 against 0.62)
     - up to 3,600
     - Congestion.
     - Y20 (0.70): 4,823 um2 more routed cells than Y19 at global routing. Y21 (0.78): 6% less wire and 2,032
       um2 fewer, within the trials' spread, with three tracks over at global routing. Not taken.
   * - Hold buffers at the memory inputs with a smaller margin
     - 
     - Gives up the 0.1 ns hold margin that the memories need.
     - Not tried: a margin is not given up.
   * - A three-multiplier form of the lane mixers
     - about 1,500 a lane, before the pre-adders
     - A pre-adder on the samples lands on the mixer path, the block's closest class at 7.69 ns, and mixes the
       two sample copies that keep the ADC broadcast under 24 loads.
     - Not tried.
   * - Registers of tone slots that a size lacks
     - none
     -
     - Every per-tone register array is sized by ``TONES``; there is no storage for absent slots.
   * - Duplicated registers
     - none
     -
     - The ADC and strobe clones hold the broadcast under 24 loads. The three threshold copies (staging,
       read-back in the ring domain, and the kernel's two copies by window parity) each hold a value that can
       differ from the others while a window's results are pending.

The spares keep their budget of about 0.5 points. In ``readout``'s new outline the first layout with 20 clusters
left a ring register 228.0 um from a spare flop after routing, over the floorplan check's 225 um, so
``readout`` takes 21 clusters (5,258 um2, 0.51 points of the 1,028,042 um2 left by the memories and halos), and
``readout8`` keeps 25 (6,260 um2, 0.51 points). The port cells,
clock gates, reset trees and scan chains stay as they are, and the repairs keep their margins (0.1 ns hold,
0.05 ns setup on the global routes).

Registers that no port needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three registers of the kernel and the serializer hold values that another register holds in time, so the RTL
drops them with the cycle timing at every port unchanged. The kernel reads a tone's accumulator in the term
stage instead of copying it into ``addend`` (39 bits): points of one tone are at least a frame apart, so no
write lands between the two reads. The window's first point then travels one stage further as ``term_first``
(1 bit). The kernel rounds and saturates the integral from the accumulator in the result stage instead of
holding it in ``integral`` (32 bits and its clock gate), since the tone's next write comes with its next
point, a frame later. The averager takes a bank's window length and shot count from the window control's frame
tag on the edge that issues the bank's last point, the edge on which the point tag took them before, so the
serializer's point tag drops them (23 bits). That is 94 bits out and 1 in, 93 registers fewer, and 6,300 um2
less scan netlist at ``readout`` (about 12,500 um2 of die by the rule). Every change is co-simulated against
release 1.5's RTL at both sizes over every test and seed (``make cosim``).

Outlines by the rule
~~~~~~~~~~~~~~~~~~~~

With these levers, the scan netlists hold 519,537 um2 of cells at ``readout`` and 627,548 um2 at ``readout8``.
The growth from scan netlist to routed cells is measured for each level on a routed calibration trial of its
final netlist and settings, in an outline near the final one: 1.108 at ``readout`` at 7.69 ns (Y19, 575,751
um2 routed) and 1.095 at ``readout8`` (Y22, 687,384 um2). Release 1.5 grew by 12.0% and 11.2%; the tie cells,
the smaller tree and the faster netlist account for the difference. The keep-outs are 701,270 um2 at both sizes.

The die is whole rows (3.78 um) and sites (0.48 um). ``make outline`` tries the row count either side of the
exact 1.5:1 height, gives each the least whole-site width whose free area holds the grown cells at 56%, and
takes the smaller die within 1% of 1.5:1. Rounding both sides up, as the first outline did, adds a whole row
at ``readout`` (1610.88 x 1077.30 um, 1,735,401 um2, over the target).

.. list-table:: Outlines by the rule
   :header-rows: 1

   * - Level
     - Routed cells expected
     - Outline
     - Die
     - Target, and margin
   * - ``readout``
     - 575,647 um2
     - 1610.88 x 1073.52 um (1.5006 to 1)
     - 1,729,312 um2
     - 1,731,400 um2, 2,088 um2 under
   * - ``readout8``
     - 687,354 um2
     - 1701.12 x 1134.00 um (1.5001 to 1)
     - 1,929,070 um2
     - 1,938,700 um2, 9,630 um2 under

The margins are less than a row of either die (6,089 and 6,430 um2), so the outlines are derived once, by
``make outline`` from the final scan netlists, before any trial routes in them, and no trial moves them. Trial
to trial the routed cells move by about 3,000 um2, 0.3 points of utilization, well inside the band of 55.0 to
57.0%.

Order of trials
~~~~~~~~~~~~~~~

The levers were judged one at a time at ``readout`` in the old outline (Y1 to Y10), then the halos in outlines
derived by the rule (Y11 to Y16), the memory clocks on the settings of Y16 (Y17, Y18), the RTL changes on
the same settings (Y19, routed to the end as the calibration of ``readout``), the placement density (Y20, Y21)
and the calibration of ``readout8`` (Y22). Each size is then laid out once in its frozen outline with side pins. Its port frame
and abstract are taken from that layout, and a second build with the frame must give the same abstract, pins
and antenna figures, byte for byte, before the views are written and the levels are signed off.

Results
~~~~~~~

Both levels were laid out once in their frozen outlines, with pins by side, and then again with the port frames
taken from those layouts, which gave the same abstracts byte for byte (runs/release-1.6.rst, Z1 to Z4). Three
settings came out of that work: without a frame the clock roots go beside their pins, ``readout`` takes 21 spare
clusters, and ``readout``'s repairs on the global routes keep 0.15 ns of setup margin. The routed cells take 56.4%
(``readout``, 579,628 um2) and 56.1% (``readout8``, 688,587 um2) of the area left by the memories and halos, in
dies of 1,729,312 and 1,928,526 um2, 5.1% and 5.5% below release 1.5's.

Short-window derivative
-----------------------

``readout_short`` is ``readout`` with windows of at most 32 points (``POINTS = 32``) on the kit's 256-word
memories, for feedlines whose windows end within 2.2 us. It has six lanes, the same ports, clocks, modes and port
budgets as ``readout``, and signs off at 115 MHz only. The wrapper ``rtl/readout_short.sv`` sets the parameters
for simulation and sign-off, synthesis reads ``readout`` at ``POINTS = 32`` and names the netlist's module
``readout_short``, so the registers keep ``readout``'s names without the wrapper's ``u_readout`` level, as at
``readout8``. The level's file list takes the 256-word memory wrappers. The memories with their halos
take about 40% of ``readout``'s die, and the smaller ones give up about 248,000 um2 of macro area, so the
derivative gets an outline of its own.

.. list-table:: Memories of readout_short
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Pins
   * - ``u_sum_i0``, ``u_sum_q0``, ``u_sum_i1``, ``u_sum_q1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - one long edge: data bits over the whole width, address and control of both ports at 316 to 387 um
   * - ``u_weights``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - one long edge: data over the whole width, address and control at 192 to 224 um

Note that the 2-port macro is wider than the 512-word one (685.49 um) and 62% of its height, so two of them
side by side take 1,408.66 um with the halo between them.

Outline
~~~~~~~

The outline follows the rule of Outlines by the rule (Area recovery), applied to the derivative's own scan
netlist: 517,140 um2
of standard cells (26,160 cells synthesized, 4,861 flip-flops), grown by 1.095 to 566,269 um2. The growth is
``readout8``'s (Y22), the level that is also built at 8.70 ns, since ``readout``'s 1.108 comes from the
7.69 ns build and the derivative has no routed calibration of its own before its outline is frozen. With the
memory plan below, the keep-outs are 451,918 um2. Of the two row counts beside the exact height, 262 rows
(990.36 um) take the least whole-site width that holds the grown cells at 56%, 1477.44 um, which is within 1% of
1.5:1 (1.4918 to 1), and the die is 1,463,197 um2, 15.4% below ``readout``'s 1,729,312 um2. Rounding the width up
to 1.5 times the height instead, as the rule of releases 1.0 to 1.5 did, would give 1481.76 um and 55.8%. ``make outline LEVEL=readout_short`` prints this derivation
beside the frozen setting. The outline was frozen before the first trial placed, and the sign-off
configuration holds the die area to it as a goal (1,463,200 um2). If the routed growth lands anywhere from
1.076 to 1.114, the routed cells take 55.0 to 57.0% of the free area.

Memories against the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples enter on the west edge, the lanes and the serializer feed the kernel unit and the averager, the
kernel's results and the drain's frames leave on the east edge, and the ring enters in the north-west corner.
The averager writes the filling bank and the drain reads the other, both through the same read and write
registers of the four sum memories, so all four pin edges should face one band of logic. Three plans were
weighed:

- Bank rows on the south and north edges, pins facing the middle band, as in ``readout``. Every pin edge faces
  the averager and the drain, and the band between the rows is 708 um high. The rows take 1,408.66 um of the
  1,477.44 um width and leave a west strip of about 66 um (``readout``: 237 um).
- Each bank's pair stacked face to face across a channel of its own. The drain and the averager would then
  split across two channels several hundred microns apart, each reached from one end of a 703 um run, and the
  232 data pins of a pair would share a channel of 40 to 60 um.
- A row split to open the north edge in its middle for the ring. That splits the averager's pin edge and
  gains nothing that the west strip does not give.

The first plan is taken. Its only cost is the narrow west strip, which holds no logic that the band cannot:
the ring and scan pins sit in it, and the ADC registers sit at the band's west end. Keeping the strip west
rather than east puts the ring node beside the lanes whose phase increments it writes, and leaves the east
edge between the rows to the 103 result and drain pins.

.. list-table:: Memory places of readout_short
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_sum_i0``, ``u_sum_q0``
     - MX (pins face north)
     - (68.78, 0) and (774.61, 0)
   * - ``u_sum_i1``, ``u_sum_q1``
     - R0 (pins face south)
     - (68.78, 853.39) and (774.61, 853.39)
   * - ``u_weights``
     - R0 (pins face south, to the kernel)
     - (1060.80, 434.70)

The halos are ``readout``'s: 4 um on the pin edges, 3 um elsewhere and 12 um on the weight memory's west edge.
The memory plan is the same function of the outline as in the other levels (``flow/floorplan.tcl``), and the
least width it accepts keeps a west strip of 40 um or more at this level (``west_strip_min``).

Pins
~~~~

``readout_short`` has no port frame yet, so its pins are placed by side from the memory plan, by the rule
``readout8`` used in release 1.5: ``clk``, ``rst_n`` and ``adc_*`` on the west edge within 240 um around
mid-height, ``res_*`` on the east edge between bank 0 and the weight memory, ``drain_*`` east between the weight
memory and bank 1, ``ring_*`` on the north edge and ``scan_*`` on the south edge of the west strip. The strip
is narrow, so these keep 8 um from the corner and the keep-outs (20 um at the other levels), which leaves 50 um
for 36 ring pins and 18 scan pins. A frame for a later release would be taken from this release's routed
layout.

Grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is ``readout``'s on the smaller outline: Metal1 rails, TopMetal1 straps at 75.6 um, and a Metal5
grid over each memory with its first pair 12 um from the pin edge and the next at 87.6 um, found from the macro's
place. The 256-word macros bring ``VDDARRAY!`` up from 45.5 um (weights) and 53.4 um (sums) from the pin edge to
their far edge, so the second pair reaches it on both, and the grid stage fails if any supply shape of a memory
has no via to a strap. The first TopMetal1 pair (18.9 and 56.7 um) lies within the 66 um west strip, so the
strip's rails are fed as elsewhere. The feed
points are the crossings with the chip's TopMetal2 pairs every 151.2 um (``make feed-points
LEVEL=readout_short``, ``signoff/readout_short_feed_points.toml``), and the block keeps the same static drop
share of 0.5%.

Scan has ``readout``'s eight ports, seven chains on ``clk`` and one on ``ring_clk``. With 4,861 flip-flops the
core chains are about 590 long (``readout``: about 700). The spares keep the budget of about 0.5 points: 20
clusters of 250.39 um2 are 5,008 um2, 0.50 points of the 1,011,279 um2 left by the memories and halos, placed
as 40 halves by the same search, with every register within 150 um of a spare flop.

What changes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

Every script serves every level. ``make LEVEL=readout_short`` selects it, with build folders under
``build/readout_short``, and ``flow/settings.tcl`` takes the memories, outline, spare count and west strip from
the level. The memory names come from the level in synthesis, the GDS merge and the checks' models, so no script
is copied. The layout constraints (``constraints/readout_short_layout.sdc``) are ``readout8``'s, with
``drain_ready`` 0.4 ns later than its budget for the drain's gate enables. Two settings came from the trials
(runs/release-1.8.rst). The placement keeps the synthesized logic, as at ``readout8``, since in H2 the repairs left
lane 0's second-sample flag driving 25 loads. The clock tree is built from buffers alone, since on that placement
the tree builder chose an inverter tree whose drain branches routed 0.14 ns late (0.229 ns of skew in H3, 0.160 ns
with buffers in H7). ``readout``, ``readout130`` and
``readout8`` rebuild to the same netlists, layout, parasitics and views as release 1.7.

Eight-tone derivative at 130 MHz
--------------------------------

``readout8_130`` is ``readout8`` at 130 MHz: the same RTL with eight lanes (``TONES = 8``), the same module
``readout8``, which the testbench takes as its dut, and the same cycle behaviour at every port. It is built and
signed off at 7.69 ns at the slow corner, with the 130 MHz constraints of ``readout`` (port budgets, uncertainty,
``ring_clk`` and the shift clock as the specification gives them), in ``readout8``'s outline of 1700.64 x
1134.00 um with ``readout8``'s port frame, grid, feed points and memory places. The chip can then take either part
in the same place. Its hand-off views carry the name ``readout8_130``, so that both parts can stand in one
library, and ``readout8`` stays as release 1.7 built it for 115 MHz parts.

Where readout8 stands at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run AT0 times ``readout8``'s routed and extracted layout of release 1.7 (the build of S15, equal to B1 by SHA-256)
at 7.69 ns with ``constraints/readout130_func.sdc``, at the slow corner, by ``make path-classes``. That layout
was synthesized and repaired for 8.70 ns, where it signs off with +0.554 ns. At 7.69 ns its worst path misses
by 0.551 ns, and eight of the classes fail. The same run on ``readout``'s layout of S15, which is built at
7.69 ns, gives the comparison.

.. list-table:: Worst setup slack by class at 7.69 ns, slow corner (AT0 and S15)
   :header-rows: 1

   * - Class
     - ``readout8`` 1.7
     - ``readout`` 1.8
   * - kernel's partial products (``u_kernel.product_*``)
     - -0.551 ns, ``u_serializer.pt_q[14]`` to ``product_q_low[23]``
     - +0.153 ns
   * - compare stage (``u_kernel.res_state``)
     - -0.457 ns
     - +0.200 ns
   * - averager's write data (``u_sum_*.write_data``)
     - -0.364 ns
     - above +0.24 ns
   * - lane mixers (``mix_i``, ``mix_q``)
     - -0.332 ns
     - +0.369 ns
   * - kernel's difference stage (``u_kernel.term``)
     - -0.304 ns
     - +0.439 ns
   * - sum memories' read (``u_sum_*.rd_data``)
     - -0.165 ns
     - +0.219 ns
   * - drain's clock-gate enables
     - -0.158 ns
     - +0.408 ns
   * - weight memory's read (``u_weights.rdata``)
     - -0.057 ns
     - +0.373 ns
   * - result and drain ports
     - +2.571 and +1.557 ns
     - +2.598 and +1.630 ns

The ten worst paths of AT0 are five into the kernel's products, the compare stage, one write-data bit of
``u_sum_i0``, two mixer outputs and one difference term. Set side by side with ``readout``'s worst path to
the same endpoint, they show where the 0.6 ns goes.

.. list-table:: The same endpoints in AT0 and S15 at 7.69 ns (launch clock, clock-to-output, logic and wire, capture clock)
   :header-rows: 1

   * - Endpoint
     - ``readout8`` 1.7
     - ``readout`` 1.8
   * - ``u_kernel.product_q_low[23]``
     - 1.423, 0.711, 6.824 ns in 38 cells, 1.290
     - 1.517, 0.359, 6.401 ns in 34 cells, 1.351
   * - ``u_kernel.res_state``
     - 1.370, 0.532, 7.008 ns, 1.290
     - 1.494, 0.465, 6.332 ns, 1.373
   * - ``u_sum_i0.write_data[31]``
     - 1.417, 0.372, 6.990 ns, 1.311
     - 1.485, 0.376, 5.908 ns, 1.351
   * - ``g_lane[4].u_lane.mix_q[19]``
     - 1.422, 0.531, 6.857 ns, 1.281
     - 1.480, 0.414, 5.951 ns, 1.315
   * - ``u_kernel.term[32]``
     - 1.419, 0.443, 6.853 ns, 1.269
     - 1.492, 0.499, 6.134 ns, 1.391

The clocks differ little. The launch comes 0.08 to 0.15 ns after the capture in both layouts. The logic and
wires of each stage take 0.42 to 1.08 ns more in ``readout8``, because synthesis mapped it against 8.70 ns and
the repairs stopped once 8.70 ns was met. Its paths are built of strength-1 gates, and the point register
``u_serializer.pt_q[14]`` drives 92 fF at a 0.48 ns transition, which costs 0.35 ns of clock-to-output alone. The
die span does not show: the outline is 5.6% longer on each side than ``readout``'s, but no broadcast or strobe
path (ADC capture, lane flags, window strobes) is among the ten worst, and the memory places keep the kernel and
the averager beside their memories as at ``readout``. The eight tones add two lanes and two kernel tones, while
the widths of every stage stay. The sum memories' read has the memory's clock-to-output of 6.925 ns, so its
capture clock decides it: it comes 0.18 ns earlier in AT0 (1.256 ns) than in S15 (1.437 ns).

Budget at 7.69 ns
~~~~~~~~~~~~~~~~~

Every figure here carries the functional constraints' 5% late derate on cells and wires, and the clock
pessimism removal that the common part of the launch and capture clocks gives back (0.02 to 0.07 ns on these
paths). A register-to-register stage has the period less 0.26 ns of uncertainty, a scan flop's setup of 0.33 to
0.35 ns and its clock-to-output of 0.36 to 0.50 ns. With equal launch and capture clocks that leaves about 6.6 ns
for logic and wire, and about 6.45 ns with the launch 0.15 ns after the capture, where ``readout`` spends at most
6.40 ns in S15. The sum memories' read has the memory's clock-to-output of 6.959 ns with the derate (6.63 ns in its
library), a setup of 0.36 ns and the uncertainty, which leave 0.18 ns for the wire and any buffer, plus whatever
the read register's clock comes after the memory's. In AT0 a repair buffer takes 0.223 ns there, and the register's
clock comes 0.121 ns before the memory's. The drain's gate enables have about 2.4 ns from ``drain_ready`` (4.35 ns
after the mean register clock) through the input buffer and five gates to the gate's setup, since the gates' clock
comes about 0.7 ns before the registers'. The ports keep more than 1.4 ns. The latency in cycles is fixed by the
testbench, so no stage is added, and logic may move only within its own stage. Such a change is made at its cause
only if a routed report still fails after the levers below, and it must leave the other configurations' netlists
equal by SHA-256 and pass ``make cosim`` against release 1.7 at both periods.

.. list-table:: Levers by class
   :header-rows: 1

   * - Class
     - Lever
   * - every register-to-register class
     - synthesis against 7.69 ns, and placement, clock tree and repairs against 7.69 ns, with the repairs' setup
       margin at global route of 0.15 ns that ``readout`` uses for the wires' loss to extraction
   * - kernel products and compare stage
     - the kernel, the point registers and the weight read registers placed together south of the weight
       memory's pin edge, as the memory plan puts them, and the repairs' sizing of the point registers' loads
   * - memory reads
     - read registers along the pin edges with at most one buffer. Their clock may come later than the memory's
       only within the skew bound, after the averager's write data class is closed, and only if a routed report
       shows the read failing.
   * - drain's gate enables
     - the enable logic beside the drain pins, sizing, and ``drain_ready`` timed 0.4 ns later than its budget in
       the layout (``constraints/readout8_130_layout.sdc``), as at ``readout8``
   * - broadcast and strobes
     - the RTL's register clones, the placement kept on the synthesized logic so that no copy drives more than 24
       loads (as at ``readout8``), and clones chosen from placed timing by the fanout check
   * - any class still failing on the routed layout
     - logic moved within its stage, at its cause, if the routed report calls for it, and otherwise a scripted ECO
       on the routed database

The fixed outline, pin frame, grid and memory places leave free the synthesized netlist, the placement of every
standard cell, the clock tree, the repairs and the spare places, which the placement finds for the new registers.
The clock tree is built balanced, as for ``readout`` at 7.69 ns, since the trials of 130 MHz grade (F1 to F5)
showed that a tree which spends skew on the data paths costs about 230 buffers and 0.6 points of utilization.

The growth from the scan netlist to the routed cells is taken as ``readout``'s at 7.69 ns (1.108), since
synthesis and repairs against the faster clock add more than at 8.70 ns. The scan netlist of the synthesis at
7.69 ns has 628,933 um2 of cells (AT1's floorplan), and the frozen outline leaves 1,227,256 um2 outside the
memories and halos. With that growth the routed cells take 56.8%, and any growth from 1.073 to 1.112 keeps them
within 55.0 to 57.0%. Spares, the tree and the hold buffers are inside the routed figure. The band is close at the
top, so the repairs' power recovery stays on, which gives back the area that the paths do not need.

Power on the workload should rise with the clock. ``readout8`` 1.7 draws 32.94 mW at 115 MHz (S15), which
scales to 37.2 mW at 130 MHz, the goal, before any growth of the cells, so the goal leaves no room for a larger
netlist at the same activity. The static drop of 0.09% in S15 scales with the current to about 0.10%, far below the
share of 0.5%, so the frozen grid needs no change.

Order of trials
~~~~~~~~~~~~~~~

Trial AT1 takes the first lever for every class together: synthesis, placement, tree and repairs at 7.69 ns with
``readout``'s repair margin, on ``readout8``'s floorplan, frame and settings. It is judged at global route
against 7.69 ns and on the congestion map and the picture, and every trial's row also gives hold at both corners,
area and utilization, skew and spare distance. If a class still misses there, the next trial takes that class's
own lever from the table, and only a class still failing on the routed layout after that goes to the RTL or an
ECO.

Results
~~~~~~~

AT1 met 7.69 ns at its first global route, with +0.128 ns against the layout's constraints and no edge short of
tracks, so it was routed. Its sign-off (AT1S) gives +0.126 ns of setup and +0.080 ns of hold at the fast corner,
and the routed cells take 56.7% of the free area (695,786 um2, a growth of 1.106 from the scan netlist). The
closest classes at 7.69 ns are now the compare stage (+0.037 ns in ``make path-classes``), the kernel's products
(+0.078 ns, from the weight read registers) and the sum memories' read (+0.206 ns). On the endpoints of AT0's
table the logic now takes 5.91 ns into ``product_q_low[23]`` (6.82 ns in AT0), 6.41 ns into ``res_state`` (7.01 ns),
5.63 ns into ``u_sum_i0.write_data[31]`` (6.99 ns) and 6.06 ns into ``mix_q[19]`` (6.86 ns), so synthesis and
repairs at the grade's period gave back what AT0 lost, and no other lever of the table was needed. No RTL changed,
and no ECO was run.

The clock skew after routing is 0.194 ns by ``make clock-tree`` (0.188 ns in the sign-off), against 0.146 ns for
``readout8`` 1.7. The tree builder left 0.083 ns, and the latest registers are the read registers of ``u_sum_q1``
behind their capture gate, whose inverter branch routed about 0.05 ns after the rest. AT2 built the tree from
buffers alone, which had cured the same kind of late branch at ``readout_short``, but here it routed at 0.224 ns,
over the bound, so AT1's tree stays. The margin of 6 ps to the bound is the thinnest of the release's figures.

Power on the workload is 35.31 mW, 7.2% above ``readout8``'s 32.94 mW and under the goal of 37.2 mW. The
workload runs 7.2% shorter at 7.69 ns (100.3 us against 108.0 us), not 11.6%, because its ring traffic is paced
by ``ring_clk``, so the power rises by that much while the energy of each class stays within 5% of
``readout8``'s: clock 499 against 489 nJ, logic 1,022 against 1,034 nJ, registers 1,521 against 1,510 nJ and
memories 500 against 524 nJ. The static drop is 0.088%.
