First full pass: from the first route to sign-off
=================================================

These runs took the placed trial netlist through the clock trees, routing and GDS to the full sign-off,
on 8 threads. Each run rebuilt from the stage whose inputs changed.

Die size (R0 to R1)
-------------------

R0 sized the die from the scan netlist's cell area alone (1607 x 1074 um). The clock trees, the hold buffers
at the memory inputs and the repairs then grew the standard-cell area from 529,021 to 581,307 um2, a factor of
1.099, and the routed utilization came out near 58% against the 56% target. The factor went into
``flow/settings.tcl`` as ``cell_growth``, and R1 and later runs size the die for the grown area: 1651.20 x
1103.76 um, routed utilization 55.8% by the floorplan check.

R0 also showed the rails of the outermost rows lying half outside the die, where their vias shorted four
scan and ring pin wires on Metal2. Those rows are no longer made, and the TopMetal1 straps are clipped to the
die.

Broadcast fanout (R1 to R2)
---------------------------

The fanout check on R1's placement found one lane's first-sample copy at 25 loads: 23 sum selects, its scan
input, and an inverter that placement had added. Each half of each lane sum now takes its own copy
(commit 096e466), and the worst register in the ADC broadcast and the strobes drives 20 loads in R4:

.. code-block:: text

   group: ADC sample copies, 240 registers, worst 20 loads at u_capture.lane_i[79]
   group: lane strobes, 24 registers, worst 15 loads at u_window.lane_start[0]
   group: window and point strobes, 6 registers, worst 19 loads at u_window.point_done_copy
   group: strobe copies in the lanes, 54 registers, worst 20 loads at g_lane[0].u_lane.second[1]
   PASS fanout: 324 registers within 24 loads, worst 20 at u_capture.lane_i[79]

Port buffers (R1 to R4)
-----------------------

The sign-off's electrical check wants a buffer at every port that switches. The scan ports appear only when
the chains are stitched, after the ports were buffered:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off line
     - Fix
   * - R1
     - scan_out[0], [2] and [3] meet logic with no buffer
     - scan outputs get buffers when the chains are stitched
   * - R2
     - scan_in[2], [3], [4] and [7] meet logic with no buffer
     - scan inputs through buffers of their own (6fcce29)
   * - R3
     - 1 ports meet logic with no buffer or pad between: scan_in[4]
     - the setup repair had removed that buffer, so port buffers are now kept out of the repairs (dba3663)

R4, rebuilt from an empty build folder at dba3663, passed every check that ran except ``record``, which
needs the figures of a recorded run in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   (R3) 1 ports meet logic with no buffer or pad between: scan_in[4]
   ERROR record       (R4) runs/signoff.csv has no row for readout: run once with --record, and commit it

.. list-table:: R4 sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow corner
     - +1.129 ns
   * - hold slack, both modes, fast corner
     - +0.065 ns
   * - clock skew, port skew, clock slew
     - 0.141 ns, 0.068 ns, 54.7 ps
   * - power, IR drop
     - 34.05 mW, 0.081% (0.97 mV)
   * - cells, cell area
     - 32,322, 582,820 um2
   * - DRC, router violations
     - 0, 0

The setup slack held from placement (+0.890 ns) through the tree (+1.059 ns) to sign-off, and hold was met at
both corners after the tree's repair with a margin of 0.1 ns. The flow's own last summary showed +0.682 ns on a
path from ``scan_en``, which the layout constraints leave free so that shift paths get hold repair, and which
the sign-off's modes hold by case analysis.

The IR-drop figure feeds the grid at all 22 TopMetal1 pin shapes as ideal sources, which shows little. The
chip's real feed points will give more, and the chip's share of the 2% limit should allow for it.
