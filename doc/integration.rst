Integration notes
=================

The readout block is one hardened macro for the chip team to place. It takes the ADC samples on its west
edge, gives results to the feedback controller and frames to the host link on its east edge, and is
configured over the register ring on its north edge. Its supply pins are on TopMetal1, and TopMetal2 is
left to the chip. The notes describe release 1.10. It mends the ring node's handling of a write that straddles a
core reset and lays every block out again, with the outlines, pins and abstracts of release 1.9 apart from
``readout_short``'s pins (What changes for the chip from 1.9 to 1.10). Release 1.10 has four blocks: ``readout``
at both speed grades, the eight-lane ``readout8`` at 115 MHz (The eight-lane derivative readout8),
``readout8_130``, the eight-lane block at 130 MHz in ``readout8``'s outline and pins (The eight-lane part at
130 MHz readout8_130), and ``readout_short`` for windows of at most 32 points (The short-window derivative
readout_short). Figures of release 1.10 come from run S17, the fresh-clone build and sign-off of its layout
commit, and from the views built there (runs/release-1.10.rst).

Earlier releases are kept in the sections below. Release 1.7 gave ``readout`` and ``readout8`` the function, port timing, outlines and abstracts of release 1.6 in a
new layout with denser spare cells and a better balanced clock tree (What changes for the chip from 1.6 to 1.7).
Figures of release 1.7 in those sections come from run S14, the fresh-clone build and sign-off of release 1.7, and
from the views built there (runs/release-1.7.rst), those of ``readout_short`` from run S15, the same for release 1.8
(runs/release-1.8.rst), and those of ``readout8_130`` from AT1S, the sign-off of its release layout, which S16,
the fresh-clone build of release 1.9, rebuilt equal (runs/release-1.9.rst). Figures marked S13 are release 1.6's. Figures
marked S10 are release 1.4's, which release 1.5 rebuilt unchanged, figures marked S8 or F5 are release 1.3's,
and figures marked S6 are release 1.2's, from their sign-off runs.

Releases
--------

Thirteen releases of the block exist. Release 1.5 adds the second block ``readout8`` beside release 1.4's
``readout``, which it leaves unchanged. Release 1.3 is signed off at 115 MHz, and its 130 MHz grade is not signed
off. Release 1.3.1 is release 1.3 with a corrected testbench, signed off at both grades. Release 1.4 has the
function of 1.3.1 and draws about a fifth less power, from clock gates added to its datapath, in a new layout
signed off at both grades. Releases 1.0 to 1.4 have the same outline, pins, abstract, register map, latency and result bus
timing. Release 1.0 sets the state bit on
``integral >= threshold`` and 1.1 on ``integral > threshold``. Release 1.2 has the function of 1.1 in a new
layout built from the RTL, with spare cells for later metal-only changes and designed reset trees. Release 1.2.1
is 1.2 with the bank's invalid-sample flag in bit 16 of the drain header, made from spare cells and metal alone.
Release 1.3 has the function of 1.2.1, with the flag in the RTL, in a new layout built at 7.69 ns for two speed
grades of ``clk``: 115 MHz (8.70 ns) as before, and 130 MHz (7.69 ns). Release 1.3.1 has release 1.3's layout
and views, and only its testbench differs. Release 1.4 shows at its ports exactly what 1.3.1 shows, in every
cycle.

.. list-table::
   :header-rows: 1

   * - Release
     - ``res_state``
     - Commit and build
     - Timing models
   * - 1.0
     - ``integral >= threshold``, signed
     - 0dd88ae, ``make views``
     - ``views/readout_*.lib`` at commit 0dd88ae, ``views/readout_1.0_*.lib`` at 30fc92a
   * - 1.1
     - ``integral > threshold``, signed
     - 30fc92a, ``make eco-views`` (ECO 1 on release 1.0's routed database)
     - ``views/readout_1.1_*.lib`` at commit 30fc92a
   * - 1.2
     - ``integral > threshold``, signed
     - 0c60e88, ``make views``
     - ``views/readout_1.2_*.lib`` at commit 0c60e88
   * - 1.2.1
     - ``integral > threshold``, signed; drain header bit 16 is the bank's invalid-sample flag
     - 81432f5, ``make eco-views`` (ECO 2 on release 1.2's routed database)
     - ``views/readout_1.2.1_*.lib`` at commit 81432f5
   * - 1.3
     - ``integral > threshold``, signed; drain header bit 16 as in 1.2.1
     - ee0dbfd, ``make views``
     - ``views/readout_1.3_slow.lib``, ``views/readout_1.3_fast.lib``
   * - 1.3.1
     - as 1.3
     - caf4e25, ``make views``, which builds release 1.3's layout and views
     - release 1.3's, ``views/readout_1.3_slow.lib`` and ``views/readout_1.3_fast.lib`` at commit caf4e25
   * - 1.4
     - as 1.3
     - a85b50d, ``make views``
     - ``views/readout_1.4_slow.lib``, ``views/readout_1.4_fast.lib``
   * - 1.5, ``readout8``
     - as 1.3, with eight tone lanes
     - 3aca45f, ``make views LEVEL=readout8``; ``make views`` builds release 1.4's ``readout``
     - ``views/readout8_1.5_slow.lib``, ``views/readout8_1.5_fast.lib`` at commit 3aca45f
   * - 1.6, ``readout`` and ``readout8``
     - as 1.3
     - 5ac0e07, ``make views`` and ``make views LEVEL=readout8``
     - ``views/readout_1.6_*.lib``, ``views/readout8_1.6_*.lib`` at commit 5ac0e07
   * - 1.7, ``readout`` and ``readout8``
     - as 1.3
     - 1c11290, ``make views`` and ``make views LEVEL=readout8``
     - ``views/readout_1.7_*.lib``, ``views/readout8_1.7_*.lib`` at commit 1c11290
   * - 1.8, ``readout``, ``readout8`` and ``readout_short``
     - as 1.3
     - c16bbb6, ``make views`` with ``LEVEL=readout8`` and ``LEVEL=readout_short``
     - ``views/readout_1.8_*.lib``, ``views/readout8_1.8_*.lib`` (release 1.7's models under the new name),
       ``views/readout_short_1.8_*.lib`` at commit c16bbb6
   * - 1.9, the same and ``readout8_130``
     - as 1.3
     - named in the README, ``make views`` with ``LEVEL=readout8``, ``LEVEL=readout8_130`` and ``LEVEL=readout_short``
     - ``views/readout_1.9_*.lib``, ``views/readout8_1.9_*.lib``, ``views/readout_short_1.9_*.lib`` (release 1.8's
       models under the new name), ``views/readout8_130_1.9_*.lib`` at commit b346b86
   * - 1.10, the same four blocks
     - as 1.3; a write straddling a whole core reset is discarded and counted
     - named in the README, ``make views`` with ``LEVEL=readout8``, ``LEVEL=readout8_130`` and ``LEVEL=readout_short``
     - ``views/readout_1.10_*.lib``, ``views/readout8_1.10_*.lib``, ``views/readout8_130_1.10_*.lib``,
       ``views/readout_short_1.10_*.lib``

Releases 1.0 and 1.1 differ only when an integral equals its threshold, where 1.0 gives 1 and 1.1 gives 0. A
controller that set a threshold of -2,147,483,648 to force the bit to 1 no longer gets 1 for an integral of
-2,147,483,648, and no threshold forces it to 1 from release 1.1 on. A threshold of 2,147,483,647 gives 0 in
every release except, in 1.0, for an integral of 2,147,483,647. Release 1.2 computes exactly what 1.1 does.

Releases 1.0 to 1.5 share the abstract of ``readout`` that release 1.0 built, and release 1.6 has a new outline
and a new abstract for each block, which releases 1.7 to 1.10 keep byte for byte, apart from ``readout_short``'s,
which release 1.10 renews. The sign-off of each release holds the abstract
built from its layout equal to the committed one byte for byte, pins, antenna figures and obstructions
included. The GDS, netlist, parasitics and constraints of each release come from its own build. Every timing
model carries the library name ``readout_slow`` or ``readout_fast`` (``readout8_slow``, ``readout8_130_fast`` and
so on), so a chip reads only one release's models. Only the models of release 1.10 stand at the head of the repository, and
those of the earlier releases are at their release commits.

Both grades of a release use the same GDS, netlist, parasitics and timing models. The models serve both because
their arcs do not depend on the period. Only the functional constraints differ by grade.

.. list-table:: Views of release 1.10's ``readout`` by grade
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Functional mode
     - Shift mode (25 MHz)
     - Timing models
   * - 115 MHz
     - 8.70 ns
     - ``readout_func.sdc``
     - ``readout_shift.sdc``
     - ``readout_1.10_slow.lib``, ``readout_1.10_fast.lib``
   * - 130 MHz
     - 7.69 ns
     - ``readout130_func.sdc``
     - ``readout_shift.sdc``
     - ``readout_1.10_slow.lib``, ``readout_1.10_fast.lib``

What changes for the chip from 1.9 to 1.10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node discards a weight or setting write whose header it served before a whole core reset and whose last
word comes after writes pass again, and counts it in ``writes_discarded``. Release 1.9 applied such a write. The
host sees the difference only when ``rst_n`` is pulsed inside one write frame. A core reset returns the settings
to their reset values and loses the weights in flight, so the host writes them again after it in any case (the
specification, Resets). Every other port behaves as in
release 1.9, cycle for cycle, and the register map and ``block_id`` are unchanged.

The mend adds one register, so every block has a new layout in its old outline. The abstracts of ``readout``,
``readout8`` and ``readout8_130`` are release 1.9's byte for byte, held by each block's port frame, so nothing in
the chip's floorplan moves. ``readout_short`` has no port frame, and its pins move along its edges
(doc/pins_short.rst lists them), so a chip that placed release 1.9's ``readout_short`` must route to the new pins.

The timing models are new, and so are the spare lists (``views/*_spares.csv``), which an ECO of the chip must
take from this release. The clock trees are rebalanced after routing, which lengthened ``readout``'s ``clk``
insertion by about 0.38 ns. Each model carries its block's insertion, so a chip that balances its tree to the
block's pins with the models needs no other change. The largest changes of a port's arc at the slow corner:

.. list-table:: Port arcs of release 1.9 and 1.10, slow model, largest value of each table (ns)
   :header-rows: 1

   * - Block
     - Arc
     - 1.9
     - 1.10
   * - ``readout``
     - ``adc_i`` setup, hold to ``clk``
     - 1.232, 1.340
     - 0.192, 1.955
   * - ``readout``
     - ``drain_data`` and ``res_integral`` from ``clk``
     - 4.026, 3.904
     - 4.714, 4.368
   * - ``readout``
     - ``ring_out_data`` from ``ring_clk``
     - 3.305
     - 4.343
   * - ``readout8``
     - ``adc_i`` setup to ``clk``, ``drain_data`` from ``clk``
     - 0.870, 3.752
     - 1.769, 4.547
   * - ``readout8_130``
     - ``ring_out_data`` from ``ring_clk``, ``drain_data`` from ``clk``
     - 3.340, 3.858
     - 4.267, 4.469
   * - ``readout_short``
     - ``adc_i`` hold to ``clk``, minimum ``clk`` period
     - 0.841, 8.100
     - 1.672, 8.507

Every port still meets its budget at the chip's route loads in each grade's sign-off (sdc and slack, S17).

.. list-table:: Release 1.10 by block (S17)
   :header-rows: 1

   * - Item
     - ``readout``
     - ``readout8``
     - ``readout8_130``
     - ``readout_short``
   * - Setup at the grade's period
     - +1.113 ns at 8.70 ns, +0.103 ns at 7.69 ns
     - +0.209 ns
     - +0.102 ns
     - +0.265 ns
   * - Hold, worst corner
     - +0.076 ns
     - +0.077 ns
     - +0.076 ns
     - +0.069 ns
   * - Power on the workload, typical corner
     - 27.11 mW, 29.52 mW at 130 MHz
     - 32.68 mW
     - 35.04 mW
     - 25.88 mW
   * - ``clk`` insertion at the slow corner, sign-off
     - 1.826 ns
     - 1.547 ns
     - 1.590 ns
     - 1.671 ns
   * - ``clk`` mean insertion at the registers, slow and fast corner (``make clock-tree``)
     - 1.796 ns, 0.704 ns
     - 1.513 ns, 0.601 ns
     - 1.562 ns, 0.621 ns
     - 1.641 ns, 0.658 ns
   * - ``ring_clk`` mean insertion, slow and fast corner
     - 1.235 ns, 0.503 ns
     - 0.923 ns, 0.406 ns
     - 1.270 ns, 0.530 ns
     - 1.064 ns, 0.439 ns
   * - ``clk`` skew at the slow corner (``make clock-tree``)
     - 0.166 ns
     - 0.165 ns
     - 0.161 ns
     - 0.126 ns
   * - Static drop, worst rail
     - 0.098%, 0.109% at 130 MHz
     - 0.137%
     - 0.092%
     - 0.072%

The eight-lane part at 130 MHz readout8_130
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.9 adds ``readout8_130``, the eight-lane block for a feedline of eight resonators on the 130 MHz ADC. It
is ``readout8``'s design, built and signed off at 7.69 ns in ``readout8``'s outline with every pin where
``readout8`` has it, so a chip can hold one place for the eight-lane block and take either part. ``readout8``
serves 115 MHz parts, as release 1.7 built it, and ``readout8_130`` serves 130 MHz parts. It is signed off at
130 MHz only, so a chip at 115 MHz takes ``readout8``. ``readout`` serves six-lane feedlines at both grades.

The chip sees the same block in both parts, apart from timing and power:

- the outline (1700.64 x 1134.00 um), the pins, their layers, sizes and antenna figures, and the obstructions.
  ``make lef-compare LEVEL=readout8_130`` shows ``views/readout8_130.lef`` equal to ``views/readout8.lef`` in all
  2,620 lines apart from the macro's name, so the pin list of ``readout8`` (doc/pins8.rst) holds for both.
- the supply straps and the feed points (``signoff/readout8_feed_points.toml``), and the memory places.
- the port budgets, port loads, drivers, resets and scan ports, which are ``readout``'s at 130 MHz
  (``readout8_130_func.sdc`` is written from the same file as ``readout130_func.sdc``).
- the cycle timing at every port, the register map and ``block_id`` (0x5208). The host cannot tell the parts
  apart over the ring, and treats both as ``readout8`` above: 17 cycles of latency, at least 2 shots a bank and
  weight writes outside back-to-back windows when all eight tones are in use. ``make cosim LEVEL=readout8_130``
  compares it with release 1.7's ``readout8`` at 7.69 ns: 98 runs, no difference (run AC1).

What differs is the timing model and the power. Each part has its own models (``readout8_130_1.10_slow.lib`` and
``readout8_130_1.10_fast.lib``), written from its own layout, so every arc's value is the part's own. The clock's
insertion at the slow corner is 1.590 ns against ``readout8``'s 1.547 ns in release 1.10, and the top's tree must
allow for it. The table gives the figures of release 1.9, where the part was added.

.. list-table:: readout8_130 against readout8 (AT1S; readout8's figures are release 1.7's, S15)
   :header-rows: 1

   * - Item
     - ``readout8``
     - ``readout8_130``
   * - ``clk``
     - 8.70 ns (115 MHz)
     - 7.69 ns (130 MHz)
   * - Setup, hold at the fast corner
     - +0.554 ns, +0.079 ns
     - +0.126 ns, +0.080 ns
   * - Power on the workload, typical corner
     - 32.94 mW
     - 35.31 mW
   * - ``clk`` insertion and skew at the slow corner (sign-off)
     - 1.388 ns, 0.150 ns
     - 1.537 ns, 0.188 ns
   * - Views
     - ``readout8.lef``, ``readout8_1.10_*.lib``, ``readout8_func.sdc``, ``readout8_shift.sdc``
     - ``readout8_130.lef``, ``readout8_130_1.10_*.lib``, ``readout8_130_func.sdc``, ``readout8_130_shift.sdc``

Every view of ``readout8_130`` carries its name: the LEF macro, the GDS top cell, the Liberty cell and library,
the netlist module and the SPEF design. Inside, the layout and netlist are those of the design ``readout8``,
which the testbench takes as its dut, and the views are renamed when they are written. ``make views-library``
reads the views of ``readout``, ``readout8`` and ``readout8_130`` as one library: each part's name stands alone,
and the 1,144 inner cells that two of their GDS files share by name (kit cells, memories and vias) have the same
shapes, so a chip can stream all three in (run AL1). ``readout_short`` cannot join them as it is. The kit's
256-word memories share 42 inner cell names with the 512-word ones (``RM_IHPSG13_1P_CTRL`` and others) and differ
in their shapes, so a chip that takes ``readout_short`` beside another part must rename one set of memory cells
when it reads the GDS.

The short-window derivative readout_short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 adds ``readout_short`` for feedlines whose windows end within 32 points (2.2 us at 115 MHz). It is the
same design with six tone lanes and 256-word memories, so its die is 15% smaller than ``readout``'s. It has the same
ports, register map, port budgets, port loads, drivers, clocks, resets and scan ports as ``readout`` at 115 MHz,
its one speed grade. Its views are all named ``readout_short`` (LEF macro, GDS top cell, Liberty cell and library,
netlist module), so it can stand in one library with the other two. ``readout`` and ``readout8`` are unchanged: the
release rebuilds them to release 1.7's netlists, layouts, parasitics, views and spare lists, and only the timing
models' file names carry 1.8.

.. list-table:: readout_short against readout (S15; readout's figures are release 1.7's, S14)
   :header-rows: 1

   * - Item
     - ``readout``
     - ``readout_short``
   * - Outline (um)
     - 1610.88 x 1073.52 (1,729,312 um2)
     - 1477.44 x 990.36 (1,463,197 um2)
   * - Longest window, ``window_length`` at reset
     - 64 points (4.45 us), 64
     - 32 points (2.2 us), 32
   * - ``block_id``
     - 0x5206
     - 0x5306
   * - Latency of the last tone at six tones, shots a bank
     - 15 cycles, 1 or more
     - 15 cycles, 1 or more
   * - Power on its workload at 115 MHz, typical corner
     - 26.86 mW
     - 25.94 mW at six tones
   * - Supply pins and feed points
     - 21 ``VDD`` and 22 ``VSS`` straps, 301 crossings
     - 19 ``VDD`` and 20 ``VSS`` straps, 253 crossings (``signoff/readout_short_feed_points.toml``)
   * - Views
     - ``readout.lef``, ``readout_1.8_*.lib``, ``readout_func.sdc``, ``readout130_func.sdc``, ``readout_shift.sdc``
     - ``readout_short.lef``, ``readout_short_1.8_*.lib``, ``readout_short_func.sdc``, ``readout_short_shift.sdc``

The host writes the same frames to ``readout_short`` as to ``readout``, with three differences. ``window_length``
resets to 32, and 33 to 127 are taken as 32. A weight write to a point from 32 to 63 (``0x200 + 64t + p``) is served
and changes nothing. ``block_id`` reads 0x5306, which tells the host which block it is talking to. Over 32 points
the integral never saturates, so a threshold of -2,147,483,648 gives 1 for every integral.

``make views LEVEL=readout_short`` writes its views under ``build/readout_short/views/``: GDS, abstract, netlist,
SPEF at both corners, timing models at both corners and the constraints of both modes. The abstract, timing models
and spare list are committed under ``views/`` and rebuilt equal by every sign-off. The pins keep the sides and
layers of ``readout``: ADC, clock and reset within 240 um of mid-height on the west edge, results between the south
memories and the weight memory and the drain between the weight memory and the north memories on the east edge,
and the ring and scan pins in the 66 um strip west of the memory rows, on the north and south edges. They were
placed by rule from the memory plan, and the pin list gives each one (doc/pins_short.rst). The block has no port
frame yet, so a later layout of ``readout_short`` may move its pins, which the committed abstract would show.

What changes for the chip from 1.6 to 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is a new layout of release 1.6's design in the same outlines. The chip sees no change at the block's
edge: the outlines, the pins and their order, the abstracts (``views/readout.lef`` and ``views/readout8.lef``,
rebuilt byte for byte), the supply straps and feed points, the function, the port budgets, loads and drivers,
the clocks and resets, the register map, the latency and the scan ports are those of release 1.6. The RTL
differs only by the kernel's two new assertions, which synthesis leaves out, so the synthesized netlists equal
release 1.6's by SHA-256.

What changes is inside the block, and with it every view but the abstract:

- The spare cells stand in new places and in halves, each cluster's 16 cells at two sites 132 to 258 um apart,
  so that every register has a spare flip-flop within 136.4 um (``readout``) and 135.2 um (``readout8``).
  ``views/readout_spares.csv`` and ``views/readout8_spares.csv`` list them, and the physical design notes (Spare
  cells) say what a change can build from one half or from a cluster.
- The ``clk`` tree is built from the port's root buffer at the pin, with a tighter skew bound. The timing models
  (``views/readout_1.7_*.lib``, ``views/readout8_1.7_*.lib``) and the constraints with resolved arrivals carry
  the new insertion delay, about 0.1 ns shorter on average (table below), so each port's arc moves by the change
  of its register's clock arrival. Every port still meets its budget in the sign-off.
- The GDS, netlist and parasitics are new. The netlist has one more buffer per reset synchronizer, on its scan
  output, and the scan chains keep their lengths.

.. list-table:: ``clk`` and power, sign-off of the work build (CT10S) against release 1.6 (S13)
   :header-rows: 1

   * - Figure
     - ``readout`` 1.6
     - ``readout`` 1.7
     - ``readout8`` 1.6
     - ``readout8`` 1.7
   * - Clock skew at the registers, slow corner (ns)
     - 0.294
     - 0.151
     - 0.308
     - 0.150
   * - Mean insertion delay, slow corner (ns)
     - 1.569
     - 1.456
     - 1.472
     - 1.388
   * - Skew at the port registers, slow corner (ns)
     - 0.209
     - 0.065
     - 0.132
     - 0.080
   * - Power on the workload (mW)
     - 27.31 at 115 MHz, 29.72 at 130 MHz
     - 26.86, 29.24
     - 32.84
     - 32.94
   * - Static drop (% of 1.2 V)
     - 0.101 at 115 MHz, 0.112 at 130 MHz
     - 0.096, 0.105
     - 0.105
     - 0.090

What changes for the chip from 1.5 to 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 makes both blocks smaller. Every port takes and gives its data on the same cycles as in release 1.5,
which a co-simulation of both RTLs compares on every edge of every testbench run at both sizes, and the port
budgets, loads, drivers, clocks, resets, register map, latency and scan ports are those of release 1.5. What
changes is the outline, and with it the pin positions, the supply straps and their feed points, and every view.

.. list-table::
   :header-rows: 1

   * - Item
     - ``readout``, 1.5 (release 1.4's layout)
     - ``readout``, 1.6
     - ``readout8``, 1.5
     - ``readout8``, 1.6
   * - Outline (um)
     - 1651.20 x 1103.76
     - 1610.88 x 1073.52
     - 1747.20 x 1168.02
     - 1700.64 x 1134.00
   * - Area (um2)
     - 1,822,528.5
     - 1,729,311.9 (5.1% less)
     - 2,040,764.5
     - 1,928,525.8 (5.5% less)
   * - TopMetal1 supply straps, ``VDD`` and ``VSS``
     - 22 and 22
     - 21 and 22
     - 23 and 23
     - 22 and 23
   * - Feed points at the assumed TopMetal2 grid, ``VDD`` and ``VSS``
     - 176 and 154
     - 147 and 154
     - 184 and 161
     - 176 and 161
   * - Abstract and pin list
     - ``views/readout.lef`` of release 1.0
     - ``views/readout.lef``, doc/pins.rst
     - ``views/readout8.lef`` of release 1.5
     - ``views/readout8.lef``, doc/pins8.rst

Each pin keeps its side and layer (ADC, clock and reset west, results and drain east, ring north, scan south),
at a new place along its edge, so the chip's routes to the block move with it. Each block's pins and the cell and
wires on each port's net now come from its release 1.6 layout (``flow/port_frame.txt`` and
``flow/port_frame8.txt``), so a later release keeps the abstract byte for byte. The memories keep their
places relative to the east, south and north edges. The keep-out that the chip leaves around the block is
unchanged, since the die edge is the block edge.

The eight-lane derivative readout8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``readout8``, a second block for a feedline of eight resonators. It is the same design with
eight tone lanes in place of six, and it has the same ports, register map, memories, port budgets and 115 MHz
clock as ``readout``. It is a macro of its own with its own outline, pins and views, all named ``readout8``
(LEF macro, GDS top cell, Liberty cell and library, netlist module), so that both blocks can stand in one
library. ``readout8`` has one speed grade, 115 MHz. Its figures below come from run S13, the fresh-clone
build and sign-off of release 1.6 (runs/release-1.6.rst).

.. list-table:: readout8 against readout
   :header-rows: 1

   * - Item
     - ``readout``
     - ``readout8``
   * - Outline (um)
     - 1610.88 x 1073.52 (1,729,312 um2)
     - 1700.64 x 1134.00 (1,928,526 um2)
   * - Tone lanes and ``block_id``
     - 6, 0x5206
     - 8, 0x5208
   * - Latency of the last tone, all lanes in use
     - 15 cycles
     - 17 cycles
   * - Fewest shots a bank with ``drain_ready`` high and unchanged settings, all lanes in use
     - 1
     - 2
   * - Weight writes during back-to-back windows, all lanes in use
     - 2 free cycles in 8, never dropped
     - none free, dropped once the queue of 4 is full
   * - Power on the workload at 115 MHz, typical corner
     - 27.31 mW at six tones
     - 32.84 mW at eight tones
   * - Views
     - ``readout.lef``, ``readout_1.7_*.lib``, ``readout_func.sdc``, ``readout130_func.sdc``, ``readout_shift.sdc``
     - ``readout8.lef``, ``readout8_1.7_*.lib``, ``readout8_func.sdc``, ``readout8_shift.sdc``

``make views LEVEL=readout8`` writes its views under ``build/readout8/views/``: GDS, abstract, netlist, SPEF at
both corners, timing models at both corners and the constraints of both modes. The abstract, timing models and
spare list are committed under ``views/`` and rebuilt equal by every sign-off. The pins keep the sides and
layers of ``readout`` (ADC, clock and reset west, results and drain east, ring north, scan south), at places
of their own, which the pin list of ``readout8`` gives (doc/pins8.rst). They were placed by rule from its memory
plan in release 1.6's first layout, and its port frame keeps them in every later layout.

The host must treat ``readout8`` with all eight tones in use a little differently:

- ``shots`` must be at least 2, or every second bank is dropped with ``drain_ready`` held high, since a frame
  of ``8 * window_length + 1`` words does not fit in one shot's ``8 * window_length`` cycles. The drop is
  counted in ``overruns`` and seen as a gap in the sequence numbers.
- Weights must be written while no window runs, or with gaps between windows, since back-to-back windows
  leave no free cycle of the weight memory. ``weights_dropped`` counts the writes that were lost.

With six tones or fewer in use, ``readout8`` behaves as ``readout`` at that tone count. With seven, one shot a
bank is still enough, and weight writes during back-to-back windows are partly dropped.

The supply pins are TopMetal1 straps at the same pitch, 22 ``VDD`` and 23 ``VSS`` across the wider outline, and
the same assumed chip grid of TopMetal2 pairs every 151.2 um gives 176 ``VDD`` and 161 ``VSS`` crossings
(``signoff/readout8_feed_points.toml``). The port budgets, port loads, drivers, clocks, resets and scan ports are
those of ``readout`` at 115 MHz.

What changes for the chip from 1.3.1 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, their timing budgets, the latency and every cycle at the ports stay as in 1.3.1, and the abstract is
built equal to ``views/readout.lef`` byte for byte, so the chip's floorplan, pins and routing need no change. The
block draws less power on the workload, and the chip must take the new views:

.. list-table:: Release 1.4 against 1.3.1, run S10 against S9
   :header-rows: 1

   * - Figure
     - 1.3.1 at 115 MHz
     - 1.4 at 115 MHz
     - 1.3.1 at 130 MHz
     - 1.4 at 130 MHz
   * - power on the workload
     - 34.59 mW
     - 28.26 mW
     - 38.35 mW
     - 30.78 mW
   * - static drop at the crossings
     - 0.102% (1.22 mV)
     - 0.078% (0.93 mV)
     - 0.114% (1.36 mV)
     - 0.086% (1.04 mV)
   * - setup slack at the slow corner
     - +1.085 ns
     - +1.060 ns
     - +0.075 ns
     - +0.050 ns

- Timing models: ``views/readout_1.4_slow.lib`` and ``views/readout_1.4_fast.lib`` replace release 1.3's, with
  the same library names and arcs. Their delays follow the new layout.
- GDS, netlist and parasitics come from the new layout. The netlist has 30 more clock gates
  (``sg13g2_slgcp_1``) and the same 4,976 registers under the same names, every one in a scan chain as before.
  The chains are stitched by location, so their order follows the new placement, and ``scan_en`` opens every
  gate in shift.
- The spare cells have the same count, mix and names, but stand in new places, so ``views/readout_spares.csv``
  is new. A later metal-only change must be planned from it.
- The power figures above are on the testbench's workload. The saving comes from cycles in which no window is
  open and no point, read or write is under way: a workload with the windows closer together saves less, and the
  block draws most with its windows back to back.

What changes for the chip from 1.3 to 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing. Release 1.3.1 has release 1.3's RTL, constraints, layout and views, and S9 built them equal to S8's
(the GDS apart from its date stamps). Only the testbench changed: its ring host now queues a timed register
write only while the write's slot can be reached (the specification, Verification). With it, the 130 MHz grade
is signed off on the same layout. A chip that integrated release 1.3 needs no new view for either grade.


What changes for the chip from 1.2.1 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing changes at the pins or in cycle timing. The abstract is the same file, and the pins, their order, the
supply grid and its feed points are those of 1.2.1. Every port takes and gives its data on the same cycles as in
1.2.1, and the frame, with the invalid-sample flag in header bit 16, is unchanged. At 115 MHz the host sees no
difference. At 130 MHz it must compute its phase increments from the faster clock (Clocks and resets, Speed
grades).

Release 1.2.1 kept release 1.2's base layers, but 1.3 is a new layout, built from the RTL at 7.69 ns, so every
mask is new. Its ``clk`` tree is built balanced, without skewing registers for the data paths, and every spare
flip-flop's clock pin is on ``clk``. Every arc at the pins moved with the new layout. The table compares release
1.2.1's timing models (``views/readout_1.2.1_*.lib`` at commit 81432f5) with those of 1.3
(``views/readout_1.3_*.lib``, S8), as ``make check-views`` reads them at a clock transition of 50 ps, a data
transition of 100 ps and the loads of Port timing. A setup or hold time is the worst bit of the group, and a
clock-to-output figure the range over the group, in ns from the clock edge at the pin.

.. list-table:: Arcs at the pins, 1.2.1 and 1.3
   :header-rows: 1

   * - Ports
     - Clock
     - Figure
     - 1.2.1 slow
     - 1.3 slow
     - 1.2.1 fast
     - 1.3 fast
   * - ``adc_i``
     - ``clk``
     - setup / hold
     - 0.47 / 0.92
     - 0.99 / 0.50
     - 0.10 / 0.37
     - 0.27 / 0.25
   * - ``adc_q``
     - ``clk``
     - setup / hold
     - 0.37 / 0.84
     - 1.03 / 0.55
     - 0.07 / 0.35
     - 0.28 / 0.26
   * - ``adc_valid``
     - ``clk``
     - setup / hold
     - 0.97 / 0.71
     - 1.33 / 0.42
     - 0.30 / 0.30
     - 0.43 / 0.21
   * - ``adc_window``
     - ``clk``
     - setup / hold
     - 0.85 / 0.59
     - 1.27 / 0.46
     - 0.26 / 0.27
     - 0.40 / 0.22
   * - ``drain_ready``
     - ``clk``
     - setup / hold
     - 1.58 / 0.53
     - 1.15 / 0.30
     - 0.51 / 0.23
     - 0.39 / 0.16
   * - ``rst_n``
     - ``clk``
     - setup
     - 3.44
     - 2.47
     - 1.30
     - 0.91
   * - ``scan_in[6:0]``
     - ``clk``
     - setup / hold
     - 0.27 / 1.02
     - 0.47 / 0.81
     - 0.02 / 0.42
     - 0.08 / 0.35
   * - ``scan_en``
     - ``clk``
     - setup
     - 1.08
     - 0.96
     - 0.44
     - 0.40
   * - ``scan_mode``
     - ``clk``
     - setup / hold
     - 5.71 / -3.04
     - 3.24 / -0.88
     - 2.22 / -1.23
     - 1.19 / -0.32
   * - ``ring_in_data``
     - ``ring_clk``
     - setup / hold
     - -0.42 / 0.72
     - -0.23 / 0.49
     - -0.20 / 0.31
     - -0.12 / 0.22
   * - ``ring_in_valid``
     - ``ring_clk``
     - setup / hold
     - -0.50 / 0.72
     - -0.27 / 0.47
     - -0.23 / 0.31
     - -0.14 / 0.22
   * - ``ring_rst_n``
     - ``ring_clk``
     - setup
     - 1.33
     - 1.26
     - 0.50
     - 0.40
   * - ``scan_in[7]``
     - ``ring_clk``
     - setup / hold
     - -0.06 / 0.37
     - 0.17 / 0.13
     - -0.08 / 0.20
     - -0.00 / 0.12
   * - ``scan_en``
     - ``ring_clk``
     - setup
     - 0.89
     - 0.87
     - 0.38
     - 0.35
   * - ``scan_mode``
     - ``ring_clk``
     - setup / hold
     - 3.07 / -2.28
     - 2.20 / -0.95
     - 1.20 / -0.83
     - 0.75 / -0.35
   * - ``res_valid``
     - ``clk``
     - clock-to-output
     - 2.02 to 2.06
     - 1.86 to 1.91
     - 0.83 to 0.85
     - 0.79 to 0.81
   * - ``res_tone``
     - ``clk``
     - clock-to-output
     - 1.97 to 2.05
     - 1.86 to 1.99
     - 0.83 to 0.86
     - 0.79 to 0.83
   * - ``res_state``
     - ``clk``
     - clock-to-output
     - 2.15 to 2.22
     - 2.34 to 2.47
     - 0.88 to 0.91
     - 0.97 to 1.02
   * - ``res_integral``
     - ``clk``
     - clock-to-output
     - 1.98 to 2.11
     - 1.81 to 1.99
     - 0.83 to 0.87
     - 0.78 to 0.83
   * - ``drain_valid``
     - ``clk``
     - clock-to-output
     - 2.36 to 2.41
     - 2.45 to 2.55
     - 0.95 to 0.97
     - 0.97 to 1.01
   * - ``drain_data``
     - ``clk``
     - clock-to-output
     - 2.01 to 2.55
     - 1.93 to 2.49
     - 0.84 to 1.01
     - 0.82 to 1.00
   * - ``scan_out[6:0]``
     - ``clk``
     - clock-to-output
     - 2.23 to 3.05
     - 2.04 to 2.69
     - 0.91 to 1.19
     - 0.86 to 1.07
   * - ``ring_out_valid``
     - ``ring_clk``
     - clock-to-output
     - 1.64 to 1.65
     - 1.88 to 1.95
     - 0.70 to 0.71
     - 0.75 to 0.78
   * - ``ring_out_data``
     - ``ring_clk``
     - clock-to-output
     - 1.65 to 2.19
     - 1.42 to 1.57
     - 0.71 to 0.88
     - 0.61 to 0.66
   * - ``scan_out[7]``
     - ``ring_clk``
     - clock-to-output
     - 2.14 to 2.21
     - 1.92 to 2.00
     - 0.88 to 0.90
     - 0.79 to 0.82

The largest change is in ``scan_mode``. At the slow corner its setup time on ``clk`` fell from 5.71 to 3.24 ns,
and its hold time rose from -3.04 to -0.88 ns, which is still negative. Among the functional ports the ADC inputs
moved most, with their setup times at the slow corner up by as much as 0.66 ns (``adc_q``) and the group's worst
now 1.33 ns (``adc_valid``), and their hold times down by up to 0.42 ns. The latest functional output is
``drain_valid`` at 2.55 ns, 0.14 ns later than in 1.2.1. The sign-off of each grade holds every port to its
budget.

For test, the three registers of the flag are now ordinary core registers in the scan chains, so the flag's
logic is scan-tested like the rest of the block and header bit 16 is no longer masked. Three of the ``clk``
chains are one flip-flop longer (Test, below). Patterns must be generated anew for 1.3 from its own netlist.

Release 1.3 places 20 spare clusters of its own, all unused, and ``views/readout_spares.csv`` now lists them.
Every spare flip-flop's clock pin is on ``clk``, driven by a cell of the tree at most 49.6 um away in S8 (the
limit is 50 um), so a change that uses one needs no clock wire. The spare flip-flops load their tied-low data on
every edge and add 40 clock pins to the ``clk`` tree. They stay outside the scan chains and the fault list.

What changes from 1.2 to 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the host, header bit 16 of every frame is the bank's invalid-sample flag: 1 when at least one sample of
the bank's windows was taken as zero because ``adc_valid`` was low (the specification, Trace drain, gives the
cases). Bits 31:17 stay zero, and nothing else in the frame changes. Host code that required bits 31:16 of
the header to be zero must accept bit 16.

For the chip, the base layers are those of release 1.2, cell for cell, and only metal changed, so the masks
below Metal1 are reused. The abstract is the same file. The drain's arcs did not change in the timing models:
comparing the port tables of ``make check-views`` for 1.2 and 1.2.1, the largest change of any arc is 0.04 ns
(the ``scan_in`` setup arc of the ``clk`` chains at the slow corner, 0.27 to 0.31 ns), and the drain outputs'
clock-to-output figures are unchanged.

For test, the three registers of the flag (built from spare flops ``spare_05_dff0``, ``spare_05_dff1`` and
``spare_02_dff0``) are in no scan chain, and their logic is not observable through the chains: patterns for
1.2.1 must be generated anew, with those registers modelled as unknown in capture, and a header's bit 16
masked where they reach it. The chains and their lengths are those of 1.2. Of the 20 spare clusters, 2 are now
partly used (12 of their cells); 18 are untouched.

What changes for the chip from 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the abstract is the same file, and so are the pins' drivers and receivers and the wires
from them to the pins, which release 1.2 keeps from 1.0. Inside, everything but those port cells was placed
and routed again, so the timing models differ. Comparing the port table of ``make check-views`` for the two
releases, the largest change of any arc is the hold arc of ``scan_mode`` at the slow corner, from -0.50 to
-3.04 ns, which only eases the tester's side: ``scan_mode`` reaches the registers' resets through the bypass
and the new, faster reset tree. The reset pins' setup arcs shrink with the tree, ``rst_n`` from 4.56 to 3.45 ns
and ``ring_rst_n`` from 2.11 to 1.33 ns at the slow corner. The largest change that takes margin from the chip
is the latest ``drain_data`` output at the slow corner, from 2.23 to 2.55 ns, still 1.80 ns inside its
4.35 ns budget, with ``drain_valid`` from 2.09 to 2.41 ns and ``res_state`` from 2.06 to 2.22 ns.

Release 1.2 carries 20 clusters of spare cells, listed with their places in ``views/readout_spares.csv``, for
metal-only changes (the physical design notes, Spare cells). They are outside the scan chains, their inputs are
tied within each cluster and their outputs are open, so they draw only leakage, and the test team should leave
their faults out of the fault list. A later release that uses some of them names them.

Outline and pins
----------------

The block is 1610.88 x 1073.52 um (1,729,311.9 um2) with its origin at the lower-left corner, as the
abstract's ``SIZE`` and ``FOREIGN readout 0 0`` give it. The die edge is the block edge, so the chip's
keep-out around the block is the chip's own choice. Signal pins are 0.20 um wide and 0.72 um deep, at the
block edge.

.. list-table:: Pins by group
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Span along the edge (um)
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - west
     - Metal3
     - y = 529.62 to 551.46
   * - ``adc_window``, ``clk``, ``rst_n``
     - west
     - Metal3
     - y = 558.18, 577.50 and 656.46
   * - ``res_*``
     - east
     - Metal3
     - y = 364.98 to 431.34
   * - ``drain_*``
     - east
     - Metal3
     - y = 637.14 to 753.06
   * - ``ring_*``, with ``ring_clk`` and ``ring_rst_n``
     - north
     - Metal2
     - x = 132.96 to 213.60
   * - ``scan_*``
     - south
     - Metal2
     - x = 20.64 to 213.60

The position of every pin is listed in the pin list (doc/pins.rst), which ``make pin-table`` generates from
the committed abstract. The chip's ADC interface should sit west of the block, and the feedback controller
and the host link east of it, since the port loads below assume those routes.

Views
-----

``make views`` writes the hand-off views of release 1.10 under ``build/views/`` from the routed database. The
abstract, the timing models and the spare list are also committed under ``views/``, and each release's sign-off
holds them equal to every rebuild. The spare list is release 1.10's, with every spare unused. Earlier releases
write their views at their own commits (Releases, above).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``readout.gds``
     - the block with its standard cells and the five memories merged in
   * - LEF
     - ``readout.lef`` (committed)
     - abstract with every signal pin, the TopMetal1 supply pins, their antenna figures, and obstructions on
       Metal1 to Metal5 and TopMetal1
   * - Verilog
     - ``readout.v``
     - the final netlist, scan chains stitched
   * - SPEF
     - ``readout_slow.spef``, ``readout_fast.spef``
     - parasitics at maximum and minimum RC
   * - SDC
     - ``readout_func.sdc`` (115 MHz), ``readout130_func.sdc`` (130 MHz), ``readout_shift.sdc`` (both grades)
     - the constraints of each mode and grade with the clock trees' arrivals resolved
   * - Liberty
     - ``readout_slow.lib``, ``readout_fast.lib`` (committed as ``readout_1.10_*.lib``)
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, for both grades
   * - Spare list
     - ``readout_spares.csv`` (committed)
     - every spare cell with its cluster, master, lower-left corner in um and orientation, the two halves of a
       cluster at two sites

Each timing model is written in a session with only its own corner loaded, so the fast model carries the
fast corner's delays. The models are written from the layout's constraints, those of the 130 MHz grade with
``scan_en`` and ``scan_mode`` free, so every port has an arc. They leave out path exceptions that name
``-through`` or ``-to`` points, which makes them tighter than the block's own timing. The slow model gives
``clk`` a minimum period of 7.62 ns, which counts only the paths between registers, and the ports are held to
their budgets by each grade's sign-off.

``make check-views`` reads the views back. On S8's views every signal pin was on its side and layer, the
supply pins were on TopMetal1 alone, nothing was on TopMetal2, every port had an arc against its clock in both
models, all 508 clock-to-output tables were faster in the fast model (at most 0.43 of the slow value), the
netlist's ports equalled the abstract's pins, and a scan shift through all eight chains of the hand-off
netlist passed.

What the block leaves to the chip
---------------------------------

TopMetal2 belongs to the chip, for its grid and its routing. The block uses Metal2 to Metal5 for signals, and
its grid has Metal1 rails, Metal5 straps over the memories and TopMetal1 straps over the whole block. Its
abstract obstructs Metal1 to TopMetal1 over the whole outline.

The block carries no metal fill. DRC ran without the density rules, so the chip's fill must cover the block's
outline too.

Power feed
~~~~~~~~~~

The block's supplies are ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are TopMetal1 straps, 2.2 um wide, that
run the full height of the block: 22 ``VSS`` straps centred at x = 18.9 + 75.6 k (k = 0 to 21) and 21 ``VDD``
straps at x = 56.7 + 75.6 k (k = 0 to 20).

The block's IR-drop figure assumes that the chip feeds it through TopMetal2 straps that run east-west across
it, 4.0 um wide, a ``VDD`` and ``VSS`` pair every 151.2 um, with ``VDD`` straps centred at y = 37.8 + 151.2 k
and ``VSS`` straps at y = 113.4 + 151.2 k from the block's south edge. Each crossing with a TopMetal1 strap of
the same net needs TopVia2 cuts, two per crossing at 4.0 um (0.9 um cuts at 1.06 um spacing with 0.5 um
enclosure). That gives 147 ``VDD`` and 154 ``VSS`` crossings at release 1.6's outline (176 and 154 at the
outline of releases 1.0 to 1.5). The pitch is twice the block's TopMetal1 pitch
and twice that of the flow platform's own chip grid, so more of the TopMetal2 tracks over the block stay
free for the chip's routing. The chip may use a denser grid, or other offsets at the same pitch.

The specification allows a 2% static drop per rail and shares it between the levels. The block takes 0.5%
(6 mV) from the crossings to its cells, and the chip has 1.5% (18 mV) from its pads to the crossings,
TopVia2 included. At the crossings above, release 1.6 drops 0.101% (1.21 mV at 27.31 mW) at 115 MHz and 0.112%
(1.35 mV at 29.72 mW) at 130 MHz, and ``readout8`` 0.105% (1.26 mV at 32.84 mW), in S13. Release 1.4 dropped 0.078% (0.93 mV at 28.26 mW) at 115 MHz and 0.086%
(1.04 mV at 30.78 mW) at 130 MHz in S10. Release 1.3 dropped 0.102% (1.22 mV at 34.59 mW) at 115 MHz and 0.114%
(1.36 mV at 38.35 mW) at 130 MHz in S8, against 0.119% (1.42 mV at 34.67 mW) in release 1.2 (S6) and 0.102% in
releases 1.0 and 1.1 (S3, S5). With TopMetal2
pairs every 302.4 um the block dropped 0.107% on S2's layout (run I2), against 0.087% at 151.2 um (run I1),
so a grid at a quarter of the platform's density still leaves the block well inside its share.

Port timing
-----------

Each port has a buffer of its own. The block is timed with a 4x buffer (``sg13g2_buf_4``) driving each input
through the chip's route, and with each output driving the chip's route into a receiver. A route is counted at
0.173 fF/um, the flow platform's estimate for signal wire, and a receiver at 5 fF. The route lengths follow
from the pin sides and the neighbours above. The outputs' last stage is sized for that load, the smallest
strength whose transition stays under 0.2 ns at the slow corner. The delay of the chip's route itself lies
on the chip's side of each budget. The budgets are the same in both grades, so the 130 MHz grade's shorter
period is taken entirely from the block's side.

.. list-table:: Port budgets and loads
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ns)
     - Route
     - Load (fF)
     - Block's driver
   * - ``clk``, ``ring_clk``
     - own
     - n/a
     - 100 um from the chip's last clock buffer
     - 17
     - n/a
   * - ``adc_*``
     - ``clk``
     - input 3.5
     - 500 um from the ADC interface
     - 87
     - n/a
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - 500 um
     - 87
     - n/a
   * - ``res_*``
     - ``clk``
     - output 3.9
     - 500 um to the feedback controller
     - 92
     - ``sg13g2_buf_4``
   * - ``drain_valid``, ``drain_data``
     - ``clk``
     - output 4.35
     - 1,000 um to the host link
     - 178
     - ``sg13g2_buf_8``
   * - ``drain_ready``
     - ``clk``
     - input 4.35
     - 1,000 um from the host link
     - 173
     - n/a
   * - ``ring_in_*``, ``ring_rst_n``
     - ``ring_clk``
     - input 10.0, reset asynchronous
     - 1,000 um from the previous ring node
     - 173
     - n/a
   * - ``ring_out_*``
     - ``ring_clk``
     - output 10.0
     - 1,000 um to the next ring node
     - 178
     - ``sg13g2_buf_8``
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - ``clk`` (chain 7 on ``ring_clk``)
     - input 4.35, 16.0 in shift
     - 1,000 um from the test port
     - 173
     - n/a
   * - ``scan_out``
     - ``clk`` (chain 7 on ``ring_clk``)
     - output 4.35, 16.0 in shift
     - 1,000 um to the test port
     - 178
     - ``sg13g2_buf_8``

The budgets count from the mean clock arrival at the block's registers, which the Liberty models include. The
table below gives the models' figures at a clock transition of 50 ps, a data transition of 100 ps and the
loads above (``make check-views``, release 1.3, S8). Setup and hold are the worst of the group, against the clock
edge at the pin.

.. list-table:: Timing at the pins, from the views
   :header-rows: 1

   * - Ports
     - Slow: setup / hold or clock-to-output (ns)
     - Fast: setup / hold or clock-to-output (ns)
   * - ``adc_i``, ``adc_q``, ``adc_valid``, ``adc_window``
     - 1.33 / 0.55
     - 0.43 / 0.26
   * - ``drain_ready``
     - 1.15 / 0.30
     - 0.39 / 0.16
   * - ``ring_in_*``
     - -0.23 / 0.49
     - -0.12 / 0.22
   * - ``scan_in`` (``clk`` chains)
     - 0.47 / 0.81
     - 0.08 / 0.35
   * - ``res_*``
     - 1.81 to 2.47
     - 0.78 to 1.02
   * - ``drain_valid``, ``drain_data``
     - 1.93 to 2.55
     - 0.82 to 1.01
   * - ``ring_out_*``
     - 1.42 to 1.95
     - 0.61 to 0.78
   * - ``scan_out`` (``clk`` chains)
     - 2.04 to 2.69
     - 0.86 to 1.07

``rst_n`` and ``ring_rst_n`` carry only a setup arc (2.47 ns and 1.26 ns at the slow corner),
since their release is synchronized inside the block. ``scan_en`` has a setup arc only, because the tester
switches it with the clocks stopped.

Clocks and resets
-----------------

``clk`` (115 MHz or 130 MHz, by grade) and ``ring_clk`` (50 MHz) are asynchronous to each other. Both trees are
inside the block. In release 1.10 ``readout``'s mean insertion delay is 1.796 ns for ``clk`` and 1.235 ns for
``ring_clk`` at the slow corner, and 0.704 ns and 0.503 ns at the fast corner (S17, ``make clock-tree``), and
the other blocks' are in What changes for the chip from 1.9 to 1.10. The chip's clock tree should balance to the block's
pins using the Liberty models, which include that delay.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently. Each is released inside the block
through a two-stage synchronizer and reaches its registers through a buffer tree of its own. Every node of one
ring takes the same ``ring_rst_n``, and the host starts frames again only after its release. The specification
(Resets) gives what each reset alone does to traffic, and the edge from which each port takes transfers
again. In functional mode the constraints bound each reset's assertion by one core period from the pin and
time its release from the synchronizer. In scan mode the bypass hands the pins straight to the registers: the
tester holds both resets through shift, and the shift constraints bound their assertion by half a shift cycle
and give them no hold relation to a clock.

Speed grades
~~~~~~~~~~~~

The two grades differ only in the period of ``clk``. Every latency and rate in cycles is the same in both, so
the quantities below follow the clock. They are given at exactly 115 MHz and 130 MHz.

.. list-table:: Quantities set by the core clock
   :header-rows: 1

   * - Quantity
     - 115 MHz
     - 130 MHz
   * - ADC sample rate, one complex sample a cycle
     - 115 MS/s
     - 130 MS/s
   * - Phase-increment step, ``f_clk / 2**24`` per count
     - 6.855 Hz
     - 7.749 Hz
   * - Longest window, 64 points of 8 samples (512 cycles)
     - 4.452 us
     - 3.938 us
   * - Drain rate with no bank dropped, one 64-bit word a cycle
     - 115 million words/s (7.36 Gbit/s)
     - 130 million words/s (8.32 Gbit/s)

The same phase increment selects a different tone in each grade, so the host must compute every increment
from its grade's clock, as ``round(f_tone * 2**24 / f_clk)``. For example, the increment 0x12_3456
(1,193,046) mixes down a tone at 8.178 MHz in the 115 MHz grade and at 9.244 MHz in the 130 MHz grade. The
drain rate is one word on every cycle of a frame, with ``drain_ready`` held high, which is the condition of the
rule below that keeps every bank (Latency, throughput and the drain frame).

Latency, throughput and the drain frame
---------------------------------------

The feedback controller sees tone ``t``'s result ``10 + t`` cycles after the edge that takes a window's last
sample, in every shot, so 15 cycles for the last of six tones. A result is one ``clk`` cycle of ``res_valid``
with ``res_tone``, ``res_state`` and ``res_integral``, and the outputs hold their last values between results.

The host sees each completed bank as one frame on ``drain_data``, moved on every edge where ``drain_valid``
and ``drain_ready`` are both high: a header word, then ``tone_count * window_length`` data words, tone by tone
and point by point. A data word is the Q sum in bits 63:32 and the I sum in bits 31:0.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - bank sequence number modulo 65,536, counting dropped banks, from 0 after a core reset
   * - 47:32
     - shots of the bank
   * - 16
     - the bank's invalid-sample flag
   * - 15:8
     - window length in points
   * - 7:4
     - tone count
   * - 0
     - memory bank
   * - 31:17, 3:1
     - zero

With ``drain_ready`` held high the drain moves one word a cycle, and with unchanged settings no bank is dropped
while ``tone_count * window_length + 2`` is at most ``8 * window_length * shots``. A change of ``window_length``
or ``tone_count`` can drop banks all the same (the specification, Smallest shot count). With 2-point windows at
six tones and one shot a bank, a frame of 13 words leaves every 16 cycles. A gap in the sequence numbers marks a
dropped bank.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz in either grade, with 16 ns
of the 40 ns cycle for the tester at each end. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0, 2 and 4
     - ``clk``
     - 606 each
   * - 1, 3, 5 and 6
     - ``clk``
     - 605 each
   * - 7
     - ``ring_clk``
     - 738

The spare flip-flops (``spare_*_dff*``) are in no chain. Their scan enable, scan input and data are tied low,
and their clock pins are on ``clk`` through buffers of the tree alone, where releases 1.2 and 1.2.1 tied them
low. They and the other spare cells
cannot be tested until a change uses them, and belong outside the fault list.

``scan_en`` selects shift and opens every clock gate. ``scan_mode`` bypasses the reset synchronizers, so the
tester controls both resets from the pins. In functional mode both must be held low.
