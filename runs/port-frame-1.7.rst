Port frame in both polarities, runs O1 to O14
=============================================

The port frame gives every port's net the cell and wires of the level's first layout in its outline, so that a
later netlist keeps the abstract byte for byte (physical design notes, Pins). Until now the frame could only turn
a netlist's buffer into an inverter pair at an output, which release 1.0's frame needed at two scan outputs. A
netlist that gave a port an inverter, or an inverter pair, where the frame has a buffer stopped the placement, and
so did a frame inverter at an input. Both frames of release 1.6 have buffers on all 181 ports, so a later netlist
with inverters at a port would have stopped there.

What a netlist can bring to the frame
-------------------------------------

O3 stopped a copy of the placement script just before the frame is applied and listed every data port's cell. At
both levels all 179 are buffers, since ``buffer_ports`` puts one on every port. Behind them sit scan flip-flops,
gates and other buffers, and at ``readout8``'s ``scan_en`` a lone inverter. The synthesized netlist of
``readout`` has no port whose only cell is an inverter. Synthesis does give one, though, where the RTL reads or
drives a port inverted. A small module synthesized with the flow's settings came out with an output driven
straight from an inverter and five inputs whose only load is an inverter, and ``buffer_ports`` then put a buffer in
front of each. The inverter pair comes from the repairs, which rebuffer port cells (the scan ports' cells of the
release 1.6 frames are named ``rebuffer3932`` and so on) and turned two scan outputs' buffers into inverter pairs in
release 1.0. A lone inverter has not reached the frame in this flow, but it is what synthesis gives a port that
comes to the frame without its buffer, so it is handled too.

Fix
---

``apply_port_frame`` now takes a buffer and an inverter in either direction, at inputs and at outputs. An inverter
pair on a net of its own gives way to the frame's buffer. Every other mix gets the frame's cell at the port and an
``sg13g2_inv_1`` behind it on the core side (``NAME_first`` at an output, ``NAME_second`` at an input), which the
incremental placement then legalizes. Any other function still stops the flow. The output case of release 1.0
builds the same cells and nets in the same order as before.

``make frame-swap`` takes the placed design, frees six port cells as they are before the frame, and turns them to
the other polarity. ``res_valid`` and ``adc_window`` get inverters in a copy of the frame, ``drain_valid`` and
``drain_ready`` get inverter pairs in the netlist, and ``ring_out_valid`` and ``ring_in_valid`` get lone
inverters. After the frame, each port cell must have the frame's master, place, orientation and pin, be held, and
reach the same net with the same polarity as the netlist that the frame was given. The polarity is counted through
the cells' Liberty functions (``A`` or ``!A``), not their names. A pair must be gone, and every other change must
add exactly one inverter. ``make frame-swap-bad-input`` runs it with a frame cell of another function
(``sg13g2_nand2_2`` at ``res_valid``), which must stop the frame, and with the inverter behind ``ring_out_valid``
taken out after the frame, which the case must report. CI runs both targets at each level.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - O1, O2
     - c999fd1
     - ``make place THREADS=4``, ``readout`` and ``readout8``, before the change
     - ``port frame: 179 port cells placed as in the frame``; setup +0.202 and +0.983 ns, 29,755 and 36,289 cells
   * - O3
     - c999fd1
     - port cells just before the frame, both levels, and synthesis of a small module
     - 179 of 179 buffers at each level; the module's six inverter ports each got a buffer in front
   * - O4
     - 09d0a6c
     - old and new frame on O1's and O2's placed designs, five outputs given inverters in a frame copy
     - DEF and netlist equal byte for byte at both levels
   * - O5, O6
     - 09d0a6c
     - ``make place THREADS=4``, both levels
     - ``3_place.def`` equal to O1's and O2's byte for byte
   * - O7, O8
     - 0307ccb
     - ``make frame-swap frame-swap-bad-input``, both levels
     - 6 of 6 ports pass at each level, both bad inputs fail as intended, about a second
   * - O9
     - 0307ccb's case, c999fd1's procedure
     - the same case with the old frame procedure
     - stops at the first input and the first pair (lines below)
   * - O10, O11
     - 0307ccb
     - ``make views THREADS=4``, both levels
     - ``views/readout.lef`` and ``views/readout8.lef`` rebuilt byte for byte, and the 1.6 Liberty views and spare
       lists too; 0 router markers and 0 antenna violations at each level
   * - O12
     - 0307ccb
     - placement of ``readout`` with all three cases set up inside the flow, in a folder of its own
     - legal placement, 179 port cells as in the frame, each added inverter placed beside its port cell
   * - O13, O14
     - 0307ccb
     - ``make ci-level THREADS=4``, both levels, the flow part of CI with the new targets
     - passed in 3.2 and 1.1 minutes: early runs, floorplan and fanout checks, the placed netlist of ``readout``
       proved equal to the RTL, every bad input failing as intended

O7, for ``readout``::

    PASS adc_window (inverted): sg13g2_inv_1 at 634560 517860 FS, 2 cells to net22, not inverted
    PASS drain_ready (pair): sg13g2_buf_1 at 1076160 676620 FS, 1 cells to net23, not inverted
    PASS drain_valid (pair): sg13g2_buf_8 at 1603200 676620 FS, 1 cells to net109, not inverted
    PASS res_valid (inverted): sg13g2_inv_4 at 1598400 400680 N, 2 cells to net146, not inverted
    PASS ring_in_valid (single): sg13g2_buf_1 at 202080 1062180 FS, 2 cells to net40, inverted
    PASS ring_out_valid (single): sg13g2_buf_8 at 195840 1062180 FS, 2 cells to net163, inverted
    Error: swapped_port_cells.tcl, 124 port frame: res_valid has sg13g2_buf_4 where the frame has sg13g2_nand2_2
    FAIL ring_out_valid: reaches net163 not inverted, given net163 inverted

O9, the old procedure on the same case::

    Error: case_main.tcl, 124 port frame: adc_window reaches input22 at another pin than A
    Error: case_main_b.tcl, 122 port frame: drain_ready has sg13g2_inv_1 where the frame has sg13g2_buf_1

.. list-table:: Before and after, by case
   :header-rows: 1

   * - Frame cell
     - Netlist's port cell
     - Before
     - After
   * - inverter
     - buffer, at an output
     - inverter pair
     - the same pair, byte for byte (O4)
   * - inverter
     - buffer, at an input
     - stops
     - the frame's inverter and one behind it
   * - buffer
     - inverter pair
     - stops
     - the frame's buffer
   * - buffer
     - lone inverter
     - stops
     - the frame's buffer and an inverter behind it
   * - buffer or inverter
     - a cell of another function
     - stops
     - stops

The flow's results do not move: O5 and O6 place both levels byte for byte as before, and O10 and O11 end at setup
+0.158 ns and hold +0.082 ns at ``readout`` (579,628 um2, 31,766 cells) and +0.299 ns and +0.077 ns at
``readout8`` (688,587 um2, 37,978 cells), with both abstracts equal to the committed ones. A frame written again
from O10's and O11's routed DEFs has every port's master, place, orientation and pin as committed. The wires are
the same, although the clock ports' wires carry more TAPER words, which the flow drops when it reads a frame.

What was not checked
--------------------

The function is checked by structure, through the chain of one-input cells between the port and the first other
cell. No equivalence run covers the changed cones. O12 shows the new cases through placement only, not through
routing, and the committed frames have no inverter, so no layout of either level has yet been built with one of
the new cases. The sign-off command was not run on these builds, nor the sign-off part of CI, whose sources
this change does not touch.
