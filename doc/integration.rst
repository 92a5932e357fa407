Integration notes
=================

These notes are for the chip team that places the readout block. The block is one hardened macro with
its supply pins on TopMetal1. It leaves TopMetal2 free for the chip's grid and routing.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its standard cells and the five memories merged in
   * - LEF
     - abstract with pins, obstructions on Metal1 to Metal5 and the TopMetal1 supply straps
   * - Verilog
     - the final netlist, scan chains stitched
   * - SPEF
     - parasitics at the slow (maximum RC) and fast (minimum RC) corners
   * - SDC
     - the functional and shift constraints, as used at sign-off
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners

Each Liberty view is written in a session with only its own corner loaded and from constraints without
a driving cell, so that the fast view keeps the fast clock-to-output times.

Every signal pin of the LEF carries its antenna figures (gate area on each input, diffusion area on each
output, and the partial metal areas inside the block), so the chip's antenna check and repair see the
block's side of each net.

Placement and pins
------------------

The ADC bus, its window strobe, the core clock and the core reset enter on the west edge near
mid-height. The result bus leaves on the east edge between the south memories and the weight memory, and
the drain between the weight memory and the north memories. The ring pins sit in the north-west corner
and the scan pins in the south-west corner. The chip's ADC interface should therefore sit west of the
block and the feedback controller and host link east of it.

Power
-----

The block's supplies are VDD and VSS at 1.2 V nominal. Its pins are the TopMetal1 straps that run
north-south over the whole block. The chip grid on TopMetal2 should cross every strap with vias, since the
block's own IR-drop figure assumes every strap is fed. The requirements share the IR-drop limit between
the levels, because the drops add. The block's own figure is given in the README.

The rows carry filler cells but no metal fill, so the metal density rules are left to the chip's fill.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (50 MHz) are asynchronous to each other. Both trees are inside the
block. The port budgets count from the mean clock arrival at the block's registers, so the chip-level
timing should use the Liberty views, which include the clock insertion delay.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, independently. Each is released inside the
block through a two-stage synchronizer. The specification (Resets) gives what each reset alone does to
traffic, and the edge from which each port takes transfers again.

Test
----

In shift mode, ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``. Their lengths are printed by the floorplan stage and checked by
``make scan-shift``. ``scan_mode`` also bypasses the reset synchronizers, so the tester controls both resets
from the pins.

Latency and throughput
----------------------

The feedback controller sees tone ``t``'s result ``10 + t`` cycles after the window's last sample, every
shot, so 15 cycles for the last of six tones. The host sees each bank as a header word followed by
``tone_count * window_length`` words, and must take one word per cycle on average to keep up with
back-to-back 2-point shots at one shot per bank.
