The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on an input made to break it, and failed as it should. The
bad inputs are kept as make targets, which pass only when the check fails on the planted fault itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (target)
     - What the check printed
   * - floorplan and scan targets
     - the placed DEF with ``u_weights`` turned R90 (``check-bad-input``)
     - failures on the orientation, on the count of memories flush east (2 of 3) and on 1,840 cells inside
       a halo
   * - scan shift
     - the scan input of ``g_lane[0].u_lane.cosine[0]`` tied low (``scan-shift-bad-input``)
     - ``FAIL scan-shift: 1 of 8 chains lost the pattern, 4364 of 4961 scan flops on a chain``
   * - outputs after reset
     - ``drain_valid`` without its reset, as a patch on a copy of the RTL (``reset-x-bad-input``)
     - ``drain_valid unknown in 200 of 200 cycles`` and ``FAIL reset-x: 1 control and 0 data outputs unknown
       after reset``
   * - broadcast fanout
     - the loads of one lane strobe copy moved onto its twin (``fanout-bad-input``)
     - ``FAIL fanout: 2 over 24 loads, worst 42``
   * - frozen outline (part of the floorplan check)
     - the placed DEF on a die one row taller (``check-bad-input``, in CI)
     - ``FAIL outline: die 1651.20 x 1107.54 um, frozen at 1651.20 x 1103.76 um``
   * - port frame in both polarities
     - a frame cell of another function at ``res_valid``, and the inverter behind ``ring_out_valid``'s port cell
       taken out after the frame (``frame-swap-bad-input``, in CI, run O7 in runs/port-frame-1.7.rst)
     - ``port frame: res_valid has sg13g2_buf_4 where the frame has sg13g2_nand2_2`` and ``FAIL ring_out_valid:
       reaches net163 not inverted, given net163 inverted``
   * - clock skew bound (part of ``make clock-tree``)
     - the routed ``readout_short`` of run N1 with two delay cells in series at the clock pin of
       ``u_drain.buffer_count[0]`` (``clock-tree-bad-input``, run N1c)
     - ``FAIL clock-tree: clk skew 1.216 ns at the slow corner, above 0.20 ns``; the same layout without the
       cells gave ``clock-tree: clk skew 0.192 ns at the slow corner, within 0.20 ns``
   * - hand-off views
     - S3's views with the slow timing model as the fast one, and a TopMetal2 rectangle added to the
       abstract's obstructions (``check-views-bad-input``)
     - ``FAIL liberty/fast-below-slow: 0 of 508 clock-to-output tables faster at the fast corner`` and
       ``FAIL lef/obstructions: ... TopMetal2 used``

The same checks on the layout of run R4 passed: 8 chains and 4,973 scan flops with every pattern intact, no
control or data output unknown for 200 core cycles after both resets (``scan_out`` is unknown in functional
mode, where the specification gives it no value, because two chains end on flip-flops without a reset), and
324 broadcast and strobe registers within 24 loads, the worst at 20.

The flow stages fail on their own faults too, each tried once on a copy of the project: an unknown port in the
constraints stops the floorplan, a removed output budget stops placement (unconstrained endpoints), and memory
straps moved off the ``VDD!`` stubs stop the grid stage.
