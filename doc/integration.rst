Integration notes
=================

The readout block is one hardened macro for the chip team to place. It takes the ADC samples on its west
edge, gives results to the feedback controller and frames to the host link on its east edge, and is
configured over the register ring on its north edge. Its supply pins are on TopMetal1, and TopMetal2 is
left to the chip. Every figure below comes from release 1.2's sign-off run S6 and the views built from the
same layout, unless another run is named (runs/release-1.2.rst).

Releases
--------

Four releases of the block exist. They have the same outline, pins, abstract, register map, latency and
result bus timing. Release 1.0 sets the state bit on ``integral >= threshold`` and 1.1 on ``integral >
threshold``. Release 1.2 has the function of 1.1 in a new layout built from the RTL, with spare cells for
later metal-only changes and designed reset trees. Release 1.2.1 is 1.2 with the bank's invalid-sample flag in
bit 16 of the drain header, made from spare cells and metal alone.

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
     - ``views/readout_1.2_slow.lib``, ``views/readout_1.2_fast.lib``
   * - 1.2.1
     - ``integral > threshold``, signed; drain header bit 16 is the bank's invalid-sample flag
     - the release commit named in the README, ``make eco-views`` (ECO 2 on release 1.2's routed database)
     - ``views/readout_1.2.1_slow.lib``, ``views/readout_1.2.1_fast.lib``

Releases 1.0 and 1.1 differ only when an integral equals its threshold, where 1.0 gives 1 and 1.1 gives 0. A
controller that set a threshold of -2,147,483,648 to force the bit to 1 no longer gets 1 for an integral of
-2,147,483,648, and no threshold forces it to 1 from release 1.1 on. A threshold of 2,147,483,647 gives 0 in
every release except, in 1.0, for an integral of 2,147,483,647. Release 1.2 computes exactly what 1.1 does.

All three share the abstract ``views/readout.lef``: the sign-off of each holds the abstract built from its
layout equal to it byte for byte, pins, antenna figures and obstructions included. The GDS, netlist,
parasitics and constraints of each release come from its own build. Every timing model carries the library
name ``readout_slow`` or ``readout_fast``, so a chip reads only one release's models. Only the models of releases 1.2 and
1.2.1 stand at the head of the repository; those of 1.0 and 1.1 are at their release commits.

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

The block is 1651.20 x 1103.76 um (1,822,528.5 um2) with its origin at the lower-left corner, as the
abstract's ``SIZE`` and ``FOREIGN readout 0 0`` give it. The die edge is the block edge, so the chip's
keep-out around the block is the chip's own choice. Signal pins are 0.20 um wide and 0.72 um deep, at the
block edge.

.. list-table:: Pins by group
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Span along the edge (um)
   * - ``clk``
     - west
     - Metal3
     - y = 492.66
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - west
     - Metal3
     - y = 573.30 to 602.70
   * - ``adc_window``, ``rst_n``
     - west
     - Metal3
     - y = 654.78 and 671.58
   * - ``res_*``
     - east
     - Metal3
     - y = 354.90 to 433.02
   * - ``drain_*``
     - east
     - Metal3
     - y = 669.06 to 723.66
   * - ``ring_*``, with ``ring_clk`` and ``ring_rst_n``
     - north
     - Metal2
     - x = 109.92 to 219.36
   * - ``scan_*``
     - south
     - Metal2
     - x = 20.64 to 219.36

The position of every pin is listed in the pin list (doc/pins.rst), which ``make pin-table`` generates from
the committed abstract. The chip's ADC interface should sit west of the block, and the feedback controller
and the host link east of it, since the port loads below assume those routes.

Views
-----

``make views`` writes the hand-off views of release 1.2 under ``build/views/`` from the routed database, and
``make eco-views`` those of release 1.2.1 under ``build/eco2/views/``. The abstract, the timing models and the
spare list are also committed under ``views/``, and each release's sign-off holds them equal to every rebuild.
The spare list is release 1.2's; ``build/eco2/flow/used_spares.txt`` names the spares that 1.2.1 uses. Releases 1.0 and 1.1 write theirs at their own commits (Releases, above).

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
     - ``readout_func.sdc``, ``readout_shift.sdc``
     - the constraints of each mode with the clock trees' arrivals resolved
   * - Liberty
     - ``readout_slow.lib``, ``readout_fast.lib`` (committed as ``readout_1.2_*.lib``)
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C
   * - Spare list
     - ``readout_spares.csv`` (committed)
     - every spare cell with its cluster, master, lower-left corner in um and orientation

Each timing model is written in a session with only its own corner loaded, so the fast model carries the
fast corner's delays. The models are written from the layout's constraints, in which ``scan_en`` and
``scan_mode`` are free, so every port has an arc. They leave out path exceptions that name ``-through`` or
``-to`` points, which makes them tighter than the block's own timing.

``make check-views`` reads the views back. On S6's views every signal pin was on its side and layer, the
supply pins were on TopMetal1 alone, nothing was on TopMetal2, every port had an arc against its clock in both
models, all 508 clock-to-output tables were faster in the fast model (at most 0.42 of the slow value), the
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
run the full height of the block: 22 ``VSS`` straps centred at x = 18.9 + 75.6 k and 22 ``VDD`` straps at
x = 56.7 + 75.6 k (k = 0 to 21).

The block's IR-drop figure assumes that the chip feeds it through TopMetal2 straps that run east-west across
it, 4.0 um wide, a ``VDD`` and ``VSS`` pair every 151.2 um, with ``VDD`` straps centred at y = 37.8 + 151.2 k
and ``VSS`` straps at y = 113.4 + 151.2 k from the block's south edge. Each crossing with a TopMetal1 strap of
the same net needs TopVia2 cuts, two per crossing at 4.0 um (0.9 um cuts at 1.06 um spacing with 0.5 um
enclosure). That gives 176 ``VDD`` and 154 ``VSS`` crossings. The pitch is twice the block's TopMetal1 pitch
and twice that of the flow platform's own chip grid, so more of the TopMetal2 tracks over the block stay
free for the chip's routing. The chip may use a denser grid, or other offsets at the same pitch.

The specification allows a 2% static drop per rail and shares it between the levels. The block takes 0.5%
(6 mV) from the crossings to its cells, and the chip has 1.5% (18 mV) from its pads to the crossings,
TopVia2 included. At the crossings above, the block drops 0.119% (1.42 mV at 34.67 mW) in S6, against
0.102% in releases 1.0 and 1.1 (S3, S5). With TopMetal2
pairs every 302.4 um the block dropped 0.107% on S2's layout (run I2), against 0.087% at 151.2 um (run I1),
so a grid at a quarter of the platform's density still leaves the block well inside its share.

Port timing
-----------

Each port has a buffer of its own. The block is timed with a 4x buffer (``sg13g2_buf_4``) driving each input
through the chip's route, and with each output driving the chip's route into a receiver. A route is counted at
0.173 fF/um, the flow platform's estimate for signal wire, and a receiver at 5 fF. The route lengths follow
from the pin sides and the neighbours above. The outputs' last stage is sized for that load, the smallest
strength whose transition stays under 0.2 ns at the slow corner. The delay of the chip's route itself lies
on the chip's side of each budget.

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
loads above (``make check-views``, release 1.2, S6). Setup and hold are the worst of the group, against the clock edge at
the pin.

.. list-table:: Timing at the pins, from the views
   :header-rows: 1

   * - Ports
     - Slow: setup / hold or clock-to-output (ns)
     - Fast: setup / hold or clock-to-output (ns)
   * - ``adc_i``, ``adc_q``, ``adc_valid``, ``adc_window``
     - 0.97 / 0.92
     - 0.30 / 0.37
   * - ``drain_ready``
     - 1.58 / 0.53
     - 0.51 / 0.23
   * - ``ring_in_*``
     - -0.42 / 0.72
     - -0.20 / 0.31
   * - ``scan_in`` (``clk`` chains)
     - 0.27 / 1.02
     - 0.02 / 0.42
   * - ``res_*``
     - 1.97 to 2.22
     - 0.83 to 0.91
   * - ``drain_valid``, ``drain_data``
     - 2.01 to 2.55
     - 0.84 to 1.01
   * - ``ring_out_*``
     - 1.64 to 2.19
     - 0.70 to 0.88
   * - ``scan_out`` (``clk`` chains)
     - 2.23 to 3.05
     - 0.91 to 1.19

``rst_n`` and ``ring_rst_n`` carry only a setup arc (3.45 ns and 1.33 ns at the slow corner),
since their release is synchronized inside the block. ``scan_en`` has a setup arc only, because the tester
switches it with the clocks stopped.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (50 MHz) are asynchronous to each other. Both trees are inside the block,
with a mean insertion delay of 1.47 ns for ``clk`` and 1.13 ns for ``ring_clk`` at the slow corner, and 0.63 ns
and 0.49 ns at the fast corner (S6). The chip's clock tree should balance to the block's pins using the Liberty
models, which include that delay.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently. Each is released inside the block
through a two-stage synchronizer and reaches its registers through a buffer tree of its own. The specification
(Resets) gives what each reset alone does to traffic, and the edge from which each port takes transfers
again. In functional mode the constraints bound each reset's assertion by one core period from the pin and
time its release from the synchronizer. In scan mode the bypass hands the pins straight to the registers: the
tester holds both resets through shift, and the shift constraints bound their assertion by half a shift cycle
and give them no hold relation to a clock.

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
     - bank sequence number, counting dropped banks, from 0 after a core reset
   * - 47:32
     - shots of the bank
   * - 15:8
     - window length in points
   * - 7:4
     - tone count
   * - 0
     - memory bank
   * - 31:16, 3:1
     - zero

With ``drain_ready`` held high the drain moves one word a cycle, and no bank is dropped while
``tone_count * window_length + 2`` is at most ``8 * window_length * shots``. With 2-point windows at six tones
and one shot a bank, a frame of 13 words leaves every 16 cycles. A gap in the sequence numbers marks a dropped
bank.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz, with 16 ns of the 40 ns
cycle for the tester at each end. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 6
     - ``clk``
     - 605 each
   * - 7
     - ``ring_clk``
     - 738

The spare flip-flops (``spare_*_dff*``) are in no chain: their scan enable and scan input are tied low, and
their clocks too, so they and the other spare cells cannot be tested until a change uses them, and belong
outside the fault list.

``scan_en`` selects shift and opens every clock gate. ``scan_mode`` bypasses the reset synchronizers, so the
tester controls both resets from the pins. In functional mode both must be held low.
