Readout block interface
=======================

The block has four groups of ports on its four sides and one register space reached over the register
ring. Every output comes from a flip-flop. The function behind the ports is in the specification
(doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 10 each
     - ``clk``
     - west
     - sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``adc_window``
     - in
     - 1
     - ``clk``
     - west
     - window start, taken with ``adc_valid``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - one result on this cycle
   * - ``res_tone``
     - out
     - 3
     - ``clk``
     - east
     - tone of the result
   * - ``res_state``
     - out
     - 1
     - ``clk``
     - east
     - state bit, ``integral > threshold`` (release 1.0: ``integral >= threshold``)
   * - ``res_integral``
     - out
     - 32
     - ``clk``
     - east
     - rounded, saturated integral
   * - ``drain_valid``
     - out
     - 1
     - ``clk``
     - east
     - drain word valid
   * - ``drain_data``
     - out
     - 64
     - ``clk``
     - east
     - header, or ``{Q sum, I sum}``
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - east
     - host takes the word
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - ring clock, 50 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - north
     - ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - north
     - ring words out
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode, bypasses reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - south
     - scan chains 0 to 7

The header word that opens each frame on ``drain_data`` has the same fields in every release except bit 16
(the specification, Trace drain, defines them):

.. list-table:: Drain header word by release
   :header-rows: 1

   * - Bits
     - Releases 1.0 to 1.2
     - Release 1.2.1
   * - 63:48
     - bank sequence number
     - bank sequence number
   * - 47:32
     - shots of the bank
     - shots of the bank
   * - 31:17
     - zero
     - zero
   * - 16
     - zero
     - invalid-sample flag of the bank
   * - 15:8
     - window length in points
     - window length in points
   * - 7:4
     - tone count
     - tone count
   * - 3:1
     - zero
     - zero
   * - 0
     - memory bank
     - memory bank

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (functional mode)
   * - ``adc_*``
     - inputs arrive 3.5 ns after the clock
   * - ``res_*``
     - outputs are needed 3.9 ns before the next clock
   * - ``drain_*``
     - ``drain_ready`` arrives 4.35 ns after the clock, and outputs are needed 4.35 ns before the next clock
   * - ``ring_in_*``, ``ring_out_*``
     - 10 ns each way on ``ring_clk``

Budgets count from the mean clock arrival at the block's registers.

Register ring
-------------

A frame is three valid words: header, value bits 15:0, value bits 31:16. Header bit 15 is "served",
bit 14 "read", bits 13:10 the node (this block answers to node 1), bits 9:0 the register address.
A word taken from ``ring_in_*`` at a ``ring_clk`` edge is on ``ring_out_*`` for the next node to take at the
second edge after it, so a frame keeps its length and spacing.

Example: a write of 0x0012_3456 to address 0x000 (phase increment of tone 0) is the words 0x0400,
0x3456, 0x0012. It leaves as 0x8400, 0x3456, 0x0012 once taken. A read of address 0x019 sent as 0x4419,
0x0000, 0x0000 leaves as 0xC419 followed by the value's halves.

Registers
---------

Values are 32 bits wide on the ring. Unused upper bits are ignored on a write and read as zero.
``t`` is a tone from 0 to 7.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Illegal values and effect
   * - 0x000 + t
     - ``phase_inc[t]``
     - 23:0
     - read, write
     - 0
     - a write for ``t >= TONES`` is served and ignored, and reads 0. Takes effect from the next window
   * - 0x008 + t
     - ``threshold[t]``
     - 31:0, signed
     - read, write
     - 0
     - as for ``phase_inc``. Takes effect from the next window
   * - 0x010
     - ``window_length``
     - 6:0, points
     - read, write
     - 64 (32 in ``readout_short``)
     - 0 and 1 are taken as 2, 65 to 127 as 64 (33 to 127 as 32 in ``readout_short``). Takes effect at the next
       bank
   * - 0x011
     - ``shots``
     - 15:0
     - read, write
     - 1
     - 0 is taken as 1. Takes effect at the next bank. With unchanged settings and eight active tones
       (``readout8``), at least 2 keep every bank with ``drain_ready`` high, and 1 drops every second bank
   * - 0x012
     - ``tone_count``
     - 3:0
     - read, write
     - ``TONES``
     - 0 is taken as 1, above ``TONES`` as ``TONES``. Takes effect at the next bank
   * - 0x018
     - ``block_id``
     - 15:0
     - read
     - 0x5200 + ``TONES`` (``readout_short``: 0x5306)
     - 
   * - 0x019
     - ``ignored_strobes``
     - 15:0
     - read
     - 0
     - counts strobes inside an open window, stops at 65,535
   * - 0x01A
     - ``invalid_samples``
     - 15:0
     - read
     - 0
     - counts samples in a window with ``adc_valid`` low, stops at 65,535
   * - 0x01B
     - ``overruns``
     - 15:0
     - read
     - 0
     - counts dropped banks, stops at 65,535
   * - 0x01C
     - ``weights_dropped``
     - 15:0
     - read
     - 0
     - counts weight writes that found the weight queue full, stops at 65,535
   * - 0x01D
     - ``writes_discarded``
     - 15:0
     - read
     - 0
     - counts ring writes discarded during a reset or with the FIFO full, stops at 65,535
   * - 0x200 + 64t + p
     - ``weight[t][p]``
     - ``{WQ, WI}``, 16 bits each, signed
     - write
     - none
     - reads 0. Used from the next read of that word. In ``readout_short``, whose windows end at 32 points, a
       write with ``p`` at 32 or more has no effect

Any other address is served: a read returns 0 and a write has no effect. The status counters are
cleared by the core reset (0x019 to 0x01C) and by the ring reset (0x01D). Each of 0x019 to 0x01B counts at
most 4 core cycles after the edge that takes its strobe or sample at the ports, or after its bank's completion,
and ``weights_dropped`` counts on the edge on which a register write in its place would land. The read-back of
0x019 to 0x01C lags the core by at most 16 ``ring_clk`` cycles, counted from the end of a ring reset, so a read
in the first 16 cycles after a ring reset can show a count from before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - weight write and kernel read of one word
     - never in one cycle, since writes use only cycles without a kernel read. A read after the write's cycle sees the new weight
   * - setting write and a window start on one edge
     - the write is part of the window (see the specification, Register ring and configuration)
   * - bank completion and a drain still reading the other bank
     - the completed bank is dropped and counted, and the drain's frame stays whole
   * - averager write and drain read of one bank
     - never: the drain reads only a bank that has been handed over, after its last write
   * - two register writes in the FIFO
     - applied in ring order, one per core cycle
   * - weight write with the weight queue full
     - dropped and counted in ``weights_dropped``. Later register writes still apply
   * - ring write during either reset, or with the FIFO full
     - discarded, served bit clear, counted in ``writes_discarded``, whatever its address. At a core reset this
       holds from the cycle in which the ring node sees the reset (the specification, Resets). A frame inside a
       ring reset is lost
   * - core reset during traffic
     - see the specification, Resets
   * - ring reset during traffic
     - see the specification, Resets
