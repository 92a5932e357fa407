Readout block specification
===========================

The readout block demodulates one resonator feedline of the qubit readout chip. It takes one
complex ADC sample per core cycle, mixes it down with one numerically controlled oscillator per
tone, sums eight samples into a point, and sends every point to two consumers. The kernel unit
weights and integrates the points of a window and gives each tone a 32-bit integral and a state
bit. The averager adds the same points into 32-bit sums held in SRAM, across shots, in two banks
that the host drains in turn. A register ring on a slower, unrelated clock writes the
configuration and the weights.

The block is one flat level, top module ``readout``, on IHP SG13G2. The number of tone lanes is the
parameter ``TONES`` (4 to 8). The register ``tone_count`` selects how many of them are in use. ``readout``
has six lanes. The derivative ``readout8`` (``rtl/readout8.sv``) is the same RTL with eight, with the same
ports, register map, memories and clocks, for a feedline of eight resonators. The derivative ``readout_short``
(``rtl/readout_short.sv``) has six lanes and windows of at most 32 points on the kit's 256-word memories, for a
feedline whose windows end within 2.2 us. What changes with the window depth is listed once, in Window depth.
``readout8_130`` is the eight-lane block at 130 MHz. It is ``readout8``'s RTL and module, with ``readout8``'s
cycle behaviour at every port, built at 7.69 ns in ``readout8``'s outline and with every pin where ``readout8`` has
it, so that the chip can take either part in the same place.

Ports and registers are listed in the interface description (doc/interface.rst). This document
fixes the function bit by bit, the timing at the ports, the behaviour at every reset and the
physical plan.

Numbers and formats
-------------------

All data are two's complement. ``sat(x, n)`` clamps ``x`` to the range of an ``n``-bit signed
number, and ``x >>> s`` is an arithmetic shift right (floor division by ``2**s``). Rounding half-up
is ``(x + 2**(s-1)) >>> s``.

.. list-table:: Data path widths
   :header-rows: 1

   * - Step
     - Operation
     - Result
   * - Phase
     - ``P(k) = k * inc mod 2**24`` for sample ``k`` of the window
     - 24 bits, table index ``P[23:16]``
   * - Table
     - sine and cosine of ``2 pi (i + 1/2) / 256`` at index ``i``, from a quarter-wave table
     - 10 bits each, range -511 to 511
   * - Mix
     - ``BI = I*cos + Q*sin``, ``BQ = Q*cos - I*sin``
     - 20 bits each (magnitude at most 523,264)
   * - Point
     - ``PI = sat((SI + 32) >>> 6, 16)`` with ``SI`` the sum of the 8 values ``BI`` of the point, same for Q
     - 16 bits each, ``SI`` needs 23 bits
   * - Kernel term
     - ``PI*WI - PQ*WQ``
     - 33 bits
   * - Kernel sum
     - sum of the terms of a window's points
     - 39 bits
   * - Integral
     - ``sat((A + 16) >>> 5, 32)``
     - 32 bits
   * - State
     - ``integral > threshold``, signed (release 1.0: ``integral >= threshold``)
     - 1 bit
   * - Sums
     - 32-bit I and Q sums of points per tone and point index
     - 32 bits each

Point shift
~~~~~~~~~~~

The largest 8-sample sum is ``8 * 523,264 = 4,186,112``. A shift of 7 would give at most 32,704,
so saturation could never happen and one bit of range would be wasted. A shift of 6 gives up to
65,408, so points saturate for large inputs, as the requirements ask. The shift is therefore 6.

Integral shift
~~~~~~~~~~~~~~

The largest kernel term is ``2**31 - 2**15`` (both products at their extremes). Over 64 points the
sum reaches ``2**37 - 2**21``. A shift of 6 keeps every integral inside 32 bits, so saturation could
never be reached, while a shift of 5 reaches ``2**32`` and saturates from about 33 full-scale points
on. The shift is therefore 5.

Sums
~~~~

A bank holds at most 65,535 shots, and ``65,535 * 32,768 < 2**31``, so a sum never overflows and is
not saturated.

Quarter-wave table
~~~~~~~~~~~~~~~~~~

The table holds ``T[k] = round(511 * sin(2 pi (k + 1/2) / 256))`` for ``k`` = 0 to 63. The half step
keeps every entry away from zero and gives the table exact odd symmetry, so index 64 is never needed.
The values are:

.. code-block:: text

   k  0- 7:   6  19  31  44  56  69  81  94
   k  8-15: 106 118 130 142 154 166 178 190
   k 16-23: 201 213 224 235 246 257 268 279
   k 24-31: 289 299 309 319 329 338 348 357
   k 32-39: 366 374 383 391 399 407 414 421
   k 40-47: 428 435 441 448 454 459 465 470
   k 48-55: 474 479 483 487 491 494 497 500
   k 56-63: 502 505 506 508 509 510 511 511

For an index ``i`` with quadrant ``q = i[7:6]`` and ``k = i[5:0]``, ``sin(i)`` is ``T[k]``,
``T[63-k]``, ``-T[k]`` and ``-T[63-k]`` for ``q`` = 0, 1, 2 and 3, and ``cos(i) = sin((i + 64) mod 256)``.
For example index 127 (178.6 degrees) gives ``sin = T[0] = 6`` and ``cos = -T[63] = -511``.

Sample path
-----------

Windows
~~~~~~~

A sample is taken on every rising edge of ``clk``. ``adc_window`` high together with ``adc_valid``
high marks the first sample of a window, when no window is open or when the open window's last sample
was taken on an earlier edge. A window holds ``8 * window_length`` samples, that is
``window_length`` points. A strobe that arrives while a window is open, on its last sample included,
is ignored and counts in ``ignored_strobes``. Back-to-back windows, with the next strobe on the sample
after the last, are the normal case. Samples outside windows are discarded.

A sample inside a window with ``adc_valid`` low is taken as zero (I and Q) and counts in
``invalid_samples``, so the timing of the window never shifts. ``adc_window`` with ``adc_valid`` low
is no strobe and is not counted.

Each window carries the settings that are in the core's staging registers on the cycle after the edge
that takes its first sample: the phase increments and the thresholds. A window that starts a bank also
fixes the bank's ``window_length``, ``tone_count`` and ``shots``.

Mixing and points
~~~~~~~~~~~~~~~~~

Lane ``t`` mixes sample ``k`` of a window with ``P(k) = k * inc[t] mod 2**24``, so the phase restarts
at zero on every window. Samples ``8p`` to ``8p + 7`` form point ``p``. Every lane produces its point
on the same cycle, so the points of all tones are ready together every 8 cycles.

Point serializer and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 8 cycles after the points of a frame are ready are the frame's slots 0 to 7. Tone ``t`` is issued
to the kernel unit and to the averager in slot ``t``, for ``t`` below ``tone_count``. The slots from
``tone_count`` to 7 carry no point. The same slot is used in every frame, so every latency below is a
fixed number of cycles.

Every point carries a tag: tone, point index, first and last point of the window, first and last shot
of the bank, window parity (which of two threshold copies applies), and the bank's ``tone_count``. The
averager takes the bank's ``window_length`` and ``shots`` for the drain's header from window control in the
cycle that the bank's last point leaves the serializer, because at eight tones the next window's values
replace them on the edge that issues the point. Each unit switches to a new window's settings when that window's first point
reaches it, never at the head of the pipeline, because the previous window's last points are still in
the kernel unit and the averager for up to 14 cycles at six active tones and 16 at eight.

Kernel unit
-----------

For each point of tone ``t``, the kernel unit reads the weight ``(WI, WQ)`` at word ``t * 64 + p`` of
the weight memory and forms ``PI*WI - PQ*WQ``. Tone ``t`` has its own 39-bit accumulator, which is
loaded with the term on the window's first point and adds the term on every later point. On the
window's last point the accumulator is rounded and saturated to the 32-bit integral, compared with the
window's threshold for that tone, and sent on the result bus as ``res_tone = t``, ``res_state`` and
``res_integral``, with ``res_valid`` high for one cycle. A window therefore gives ``tone_count`` results,
tone 0 first, on consecutive cycles.

Thresholds are double-buffered: the window's parity selects the copy taken at its start, so a threshold
written during window ``w`` takes effect from window ``w + 1`` and never changes a compare of window ``w``.

The compare is strict from release 1.1 on: ``res_state`` is 1 only when the integral is greater than the
threshold, so an integral equal to its threshold gives 0. A threshold of 2,147,483,647 therefore gives 0 for
every integral, and a threshold of -2,147,483,648 gives 1 for every integral except -2,147,483,648, which a
saturated integral takes and an unsaturated one can reach too. No threshold forces the bit to 1 any more.
Release 1.0 gives 1 on equality, so the two releases differ exactly when the integral equals the threshold.
The change was made as an ECO on release 1.0's layout (doc/eco.rst).

Latency
~~~~~~~

Latency counts clock edges from the edge that takes a window's last sample at the ``adc_`` ports to
the edge that takes tone ``t``'s result at the ``res_`` ports:

.. list-table:: Pipeline of the last point, edge numbers from the sampling edge (edge 1)
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - input registers (cloned for each lane)
   * - 2
     - mixer products
   * - 3
     - 8-sample sums complete
   * - 4
     - points rounded and saturated
   * - 5 + t
     - tone ``t`` leaves the serializer, and its weight is at the memory output on the same edge
   * - 6 + t, 7 + t
     - the two 16x16 products in two stages, then their difference
   * - 8 + t
     - accumulate
   * - 9 + t
     - the accumulator holds the sum, and the tone and parity move one stage on
   * - 10 + t
     - round and saturate from the accumulator, threshold compare, result register
   * - 11 + t
     - result taken at the ports

The latency of tone ``t`` is ``10 + t``, the same in every shot. The last of six active tones comes
after 15 cycles, within the specification's limit of 16. With ``tone_count`` at 7 or 8 the last tone
comes after 16 or 17 cycles, and 17 is the limit of ``readout8`` with eight active tones.

The kernel keeps no copy of a tone's sum. A term is added to its tone's accumulator in the cycle that reads
it, and the integral is rounded from the accumulator itself between edges ``9 + t`` and ``10 + t``, one edge
after the window's last term landed at ``8 + t``. Both rely on the points of one tone reaching the term stage
at least a frame (8 cycles) apart, so the tone's next term lands at edge ``16 + t`` at the earliest. The
kernel itself needs only two cycles between them: one cycle apart, the next term would land at edge ``9 + t``,
under the integral. Two assertions of the kernel unit check this in every simulation of the RTL.
``tone_points_frame_apart`` fails when two points of one tone reach the term stage fewer than 8 cycles apart,
and ``integral_before_next_write`` fails when a write to a tone's accumulator lands on the edge that opens the
cycle in which its integral is taken. A write issued in that cycle itself lands on the edge that takes the
result, too late to change it, and is allowed. ``make kernel-spacing-bad-input`` must see each of them stop
the testbench on a broken copy of the RTL: one with points of seven samples, and one that takes the integral a
frame late.

Averager and banks
------------------

The averager adds each point into the 32-bit I and Q sums at word ``t * 64 + p`` of the filling bank.
Bank 0 is the pair ``u_sum_i0``, ``u_sum_q0`` and bank 1 the pair ``u_sum_i1``, ``u_sum_q1``. Port A of a
bank's memories reads and port B writes. A point that is not in the first shot of its bank is read on
port A in its slot and written back, added, on port B exactly 5 cycles after its slot. A point of the
first shot is not read: it is written as it is, sign-extended, at the same 5 cycles after its slot,
so banks are never cleared. The same word comes back at least 8 cycles later (16 with 2-point windows), so no forwarding
is needed, and a read and a write of one word never meet in one cycle.

A bank completes with the write of its last point: the last point of the last shot, for tone
``tone_count - 1``. On the cycle that write is issued, the averager decides:

- if the drain is idle, the completed bank is handed to the drain and the other bank becomes the
  filling bank;
- if the drain is still issuing reads of the other bank, the completed bank is dropped, the same bank
  is filled again from its first shot, and ``overruns`` counts one.

Either way the bank sequence number advances, so the host sees a dropped bank as a gap. The first
points of the next window reach the write stage only after this decision.

Trace drain
-----------

The drain sends a handed-over bank to the host as one frame on ``drain_data`` with ``drain_valid`` and
``drain_ready``. A word moves on an edge where both are high. The frame is a header word followed by
the used words of the bank in address order, tone by tone and point by point: ``tone_count *
window_length`` words with the bank's own values. A 2-point bank at six tones is 13 words, and at eight 17.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - bank sequence number: completed banks since the core reset modulo 65,536, counting dropped ones, the first
       being 0
   * - 47:32
     - shots of the bank
   * - 31:17
     - zero
   * - 16
     - invalid-sample flag of the bank, from release 1.2.1 on (zero in releases 1.0 to 1.2)
   * - 15:8
     - window length in points
   * - 7:4
     - tone count
   * - 3:1
     - zero
   * - 0
     - memory bank (0 or 1)

From release 1.2.1, header bit 16 is the bank's invalid-sample flag. It is 1 when at least one sample of the
bank's windows was taken as zero because ``adc_valid`` was low, that is a sample that ``invalid_samples``
counts, and 0 otherwise. The bank's windows are those whose points the averager adds into it, from the
window of its first shot that starts it to the window whose last point completes it. So:

- every sample of those windows counts, up to and including the last sample of the window that completes
  the bank, while a window's first sample is always valid, since a strobe with ``adc_valid`` low opens no
  window;
- a bank of one shot with 2-point windows has 16 samples, and any of samples 1 to 15 sets its flag;
- with back-to-back banks, the next bank's first window starts on the sample after the completing window's
  last one, and its samples set only the next bank's flag, so a flagged bank may be followed by a clear one
  and the reverse;
- a dropped bank's flag is lost with it, and the bank that is filled again after the drop starts clear, so
  the frame after a gap carries only the flag of its own windows;
- a core reset clears the flag with the rest of the banks' state, so the first bank after it starts clear,
  and a flagged bank that the reset cuts short is never sent;
- samples outside windows, and a strobe with ``adc_valid`` low, which opens no window, set nothing.

Nothing else changes with the flag: ports, register map, latency, result bus, drain timing and frame length.

A data word is ``{Q sum, I sum}``. On the cycle after the decision the drain issues the header as a slot
of its own, then one read per cycle, each against a credit of its output FIFO. The header travels
through the same three stages as a read, so it never overtakes the last words of the previous frame,
and it reaches ``drain_data`` four cycles after it is issued. With the drain idle and ``drain_ready`` held high,
the header is taken at the ports ``T + 12`` edges after the edge that takes the last sample of a bank of ``T``
tones (18 at six tones), and the data words on the edges that follow. A word issued in cycle ``x`` is popped at
the earliest on edge ``x + 5``, and ``drain_ready`` returns its credit through one register, so the FIFO
holds 5 words (the output register and 4 entries behind it). That sustains one word per cycle with
``drain_ready`` high, and the credits bound everything in flight, so no word is lost when ``drain_ready``
falls. Draining ends when the last read is issued. ``drain_data`` holds its last value while
``drain_valid`` is low, and the ``res_`` outputs likewise while ``res_valid`` is low.

Smallest shot count
~~~~~~~~~~~~~~~~~~~

A bank that completes before the drain is idle again is dropped. With ``drain_ready`` held high, the drain of
a bank of ``T`` tones and ``W`` points is idle again ``T*W + 2`` cycles after that bank's completion. With
windows back to back, the next bank, of ``T'`` tones, ``W'`` points and ``S'`` shots, completes
``8*W'*S' + T' - T`` cycles after it, so with unchanged settings no bank is dropped when ``T*W + 2 <= 8*W*S``.
One shot a bank is therefore enough for every window length at up to 7 active tones, and 8 active tones need 2.
So with unchanged settings the smallest shot count that keeps every bank with ``drain_ready`` held high is 1 for
``readout`` and 2 for ``readout8`` with all its lanes in use.

A change of ``window_length`` or ``tone_count`` at a bank start can drop banks although both settings keep the
rule. For example, ``readout`` at six tones and one shot a bank, with a 64-point bank followed by 2-point banks,
drops the 24 short banks that complete while the long bank's 385-word frame is drained (``overruns`` counts 24
and the sequence numbers skip 24), and ``readout_short`` drops 12 after a 32-point bank. A 2-point bank at one
tone that follows 2-point banks at six tones completes 11 cycles after the last of them, while the 13-word
drain of that last six-tone bank needs 14, so the one-tone bank is dropped.

Register ring and configuration
-------------------------------

Ring frames
~~~~~~~~~~~

The ring carries 16-bit words with ``ring_in_valid``. A frame is three valid words, which need not be
consecutive: a header and the low and high halves of a 32-bit value. The node counts valid words
modulo 3 from its reset.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - served: set by the node that served the frame
   * - 14
     - read (1) or write (0)
   * - 13:10
     - node number, 1 for this block
   * - 9:0
     - register address

A word taken from ``ring_in_*`` at a ``ring_clk`` edge is on ``ring_out_*`` for the next node to take at the
second edge after it. A frame for another node, or one already served, passes unchanged. A frame for this
block that is not served yet is served: a read has its two data words replaced by the register's value as it
was when the header arrived, and a write is taken. In both cases bit 15 is set. A write that the node must
discard (see Resets) passes with bit 15 clear and counts in ``writes_discarded``. A write to an address with no
writable register is served and has no effect.

Registers
~~~~~~~~~

The register map, with reset values and the handling of illegal values, is in the interface
description. In summary: phase increments and thresholds per tone, ``window_length`` (clamped to 2
to 64), ``shots`` (0 is taken as 1), ``tone_count`` (clamped to 1 to ``TONES``), status counters, and
the weights, which are write-only. Read-back of a setting returns the clamped value.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The ring node writes a register only when its frame's last word has arrived, so a 24-bit or 32-bit
value is never applied half-written. Writes cross to the core through a 4-entry asynchronous FIFO of
address and value. The core takes one entry a cycle. A register write updates the core's staging
copy on the next edge, at most 12 core cycles after the ``ring_clk`` edge that takes the frame's last
word and never before it. A weight write moves into a 4-entry weight queue in the core. When that queue
is full the weight write is dropped and counts in ``weights_dropped``, so a weight never blocks a later
register write.

The weight memory has one port. Kernel reads use the slots below ``tone_count`` of every frame in a
window, and the weight queue writes in any other cycle. During back-to-back windows ``8 - tone_count``
cycles of every 8 are free, so the sustained weight-write rate is ``(8 - tone_count) * 14.375`` million
words per second at 115 MHz and ``(8 - tone_count) * 16.25`` at 130 MHz: 28.75 or 32.5 at six active
tones and none at eight. The ring delivers at most one write per three ``ring_clk`` cycles (16.7 million
per second), so weight writes are never dropped at up to six active tones, are partly dropped at seven
during back-to-back windows, and are all dropped at eight once the queue is full. A weight written during a
window is used from its next read.

Settings take effect as follows: phase increments and thresholds from the next window to start,
window length, shots and tone count from the next bank to start. A write that reaches the staging
copy on or before the edge that takes a window's first sample is part of that window, and one that
arrives on a later edge is not.

Resets
------

Each domain has one reset: ``rst_n`` for the core (``clk``) and ``ring_rst_n`` for the ring node and the
FIFO's write side (``ring_clk``). Each is asserted asynchronously and released synchronously to its
own clock. No port accepts a transfer while the logic behind it is in reset: ``res_valid``,
``drain_valid`` and ``ring_out_valid`` are low, and ``adc_*``, ``drain_ready`` and ``ring_in_*`` are ignored.

A reset ends two edges after the first edge of its clock that sees the reset pin high, since the
synchronizer has two stages. If edge ``k`` is the first to see ``rst_n`` high, the sample on the
``adc_`` ports at edge ``k + 2`` is the first one taken, so a window strobe presented with it opens a
window. The ring node likewise takes the word presented at the third ``ring_clk`` edge that sees
``ring_rst_n`` high, and counts frame words from there. Earlier words are ignored, so the host starts a
frame no earlier than that edge.

A core reset alone clears every window, point and result in flight, the drain and its FIFO, both
banks' state (the next window starts bank 0 with its first shot, and the sequence number restarts at
0), the status counters and the configuration, which holds its reset values until the host writes it
again. The memories keep their contents, which the first shot overwrites. The ring node keeps passing
frames, and its read-back copies of the settings return to their reset values.

A ring reset alone clears the ring node: frames inside it are lost and ``ring_out_valid`` stays low
until the reset ends. The core, its configuration and its data path run on. Every node of one ring takes the
same ``ring_rst_n``, and the host starts frames again only after its release. A node in reset cuts the frames
that pass through it, so the nodes after it would count later words out of step.

Either reset empties both sides of the ring-to-core FIFO. The flush is requested in the reset's own
domain, synchronized into the other domain and held until that domain acknowledges it, and the
crossing pointers pass through two more synchronizer stages than the flush request, so the surviving
side never compares a cleared pointer with an old one. A core reset reaches the ring node within 3
``ring_clk`` cycles after ``rst_n`` falls. From then, or from the end of a ring reset, until both sides are out
of reset and the flush is acknowledged, the node passes frames on but discards every write addressed to the
block, whatever its address, and counts it in ``writes_discarded``. No write is therefore queued during a
reset and applied later. Writes are discarded for at most 13 ``ring_clk`` cycles after ``ring_rst_n`` rises
and at most 9 after ``rst_n`` rises.

Every write that the node serves before it sees a core reset and that the core has not applied when ``rst_n``
falls is lost: an entry of the FIFO, a weight in the weight queue, or a write whose last word comes later.
Only the last kind counts in ``writes_discarded``, and only for a writable register: ``phase_inc`` and
``threshold`` of a tone below ``TONES``, ``window_length``, ``shots``, ``tone_count`` and every weight address.
For example, ``readout8`` with eight active tones and windows back to back has no free cycle for weight
writes, so four served weights can wait in the queue, and a core reset loses all four with no count. After a
core reset the host must write again every weight that may have been in flight. At a ring reset, an entry that
the core has not taken is lost, except that entries the core takes in the 2 or 3 core cycles before it sees
the reset are applied.

After a ring reset alone the read-back copies keep their values, so they still show the settings the
core runs with, except for an entry lost in the flush.

Clock gating
------------

Registers that hold a value between its uses take a gated clock. From release 1.4 this covers the datapath
registers too, to save power, while the ports see exactly what release 1.3.1 shows in every cycle. Every gate is
a ``clock_gate`` wrapper with ``scan_en`` on its test enable. A gate's enable must be high in every cycle at whose
end one of its registers must load a value that is used later. While the gate is closed the registers keep
their last value, which nothing reads.

.. list-table:: Clock gates of the datapath, from release 1.4
   :header-rows: 1

   * - Registers
     - Gate
     - Enable, in the cycle before the load
   * - a lane's phase, sine, cosine, mixer products and sums
     - ``g_lane[t].u_lane.u_datapath_gate``
     - the lane's start strobe, its window open, its last mixer product of the window, or the core reset
   * - a lane's two copies of the sample (``u_capture.lane_i[t]``, ``lane_q[t]``)
     - ``u_capture.g_lane[t].u_gate``
     - a window sample at the ports: a window strobe that starts a window, or a window that continues
   * - the kernel's partial products
     - ``u_kernel.u_product_gate``
     - ``pt_valid``
   * - the kernel's term
     - ``u_kernel.u_term_gate``
     - the point valid one stage on (``product_valid``)
   * - the averager's point stages (``stage_i``, ``stage_q``, ``stage_address``)
     - ``u_averager.u_stage_gate``
     - ``pt_valid`` or a valid point in the first or second stage
   * - a sum memory's read address, and its write address and data
     - ``u_sum_*.u_read_gate``, ``u_sum_*.u_write_gate``
     - the read request (from the averager or the drain), the write request
   * - a sum memory's read data register
     - ``u_sum_*.u_capture_gate``
     - the averager's or the drain's read two cycles before (a point or a drain slot in its second stage)
   * - the weight memory's address and write data
     - ``u_weights.u_request_gate``
     - the memory request, read or write
   * - the weight memory's read data register
     - ``u_weights.u_capture_gate``
     - the serializer issuing a point, which comes three cycles after the point's weight read

The lane's table registers need one more load than the rest. Out of a window they must hold the values of
table index 0, because the first sample of the next window is mixed with them. The last cycle of every window
loads index 0, and the core reset term loads it before the first window. The phase is not restarted from its
held value: on a window's second sample the increment stands in for it, as before.

A memory's output changes only after a read, so a read data register that is clocked in the cycle after each
read holds what the free-running register would. Its gate may be open in more cycles than that, and the sum
memories share one enable for both banks.

Test modes
----------

Every flip-flop is a scan flip-flop. The 8 scan chains (``scan_in[i]`` to ``scan_out[i]``) are balanced
within each clock domain: chains 0 to 6 hold ``clk`` registers and chain 7 holds ``ring_clk`` registers.
No chain ends on the first stage of a synchronizer. ``scan_en`` selects shift and opens every clock gate, and ``scan_mode``
bypasses the reset synchronizers, so that both resets come straight from their ports. Shift runs at 25 MHz on both clocks.

Window depth
------------

The window depth is the parameter ``POINTS`` of ``readout``: 64 in ``readout`` and ``readout8``, and 32 in
``readout_short``. Every word of the five memories holds one tone and point, at address ``t * POINTS + p``, so
the tone takes the top three address bits and the point the rest. At 64 points the memories have 512 words and
at 32 they have 256 (``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the weights and ``RM_IHPSG13_2P_256x32_c2_bm_bist``
for the sums). The sections above give the addresses at 64 points. At 32 points the following differs, and
nothing else does.

.. list-table:: What changes at 32 points
   :header-rows: 1

   * - Item
     - At 64 points
     - At 32 points (``readout_short``)
   * - ``window_length`` at reset
     - 64
     - 32
   * - ``window_length`` written above the depth
     - 65 to 127 are taken as 64
     - 33 to 127 are taken as 32
   * - weight and sum of tone ``t``, point ``p``
     - word ``64t + p`` (9 address bits)
     - word ``32t + p`` (8 address bits)
   * - weight write to ``0x200 + 64t + p`` with ``p`` from 32 to 63
     - written
     - served on the ring with no effect: no weight changes and ``weights_dropped`` does not count it
   * - ``block_id``
     - ``0x5200 + TONES``
     - ``0x5300 + TONES`` (0x5306)
   * - integral saturation
     - reached from about 33 full-scale points on
     - never reached, so a threshold of -2,147,483,648 gives 1 for every integral

The register map keeps its addresses, so a host writes the same frames to every level. A write of 0 or 1 to
``window_length`` is still taken as 2, and read-back returns the clamped value. The ring node clamps the value
before it crosses to the core, so no window in the core is ever longer than ``POINTS``.

A weight write to a point at or beyond the depth is a ring write like any other. The ring node serves it and sets
bit 15, it takes a FIFO entry and crosses to the core, and the core drops it before the weight queue, so it never
counts in ``weights_dropped`` and never takes a queue entry. Where the ring node discards writes (during a reset
of either side, or with the FIFO full) it is discarded and counted in ``writes_discarded`` as any write is. A write
to point ``32 + k`` therefore never changes the weight of point ``k``.

The drain's frame, the bank timing, the latencies and the slots do not depend on the depth, only on the
bank's ``window_length`` and ``tone_count``. The header's window length field (bits 15:8) is unchanged, and a
frame of ``readout_short`` is at most ``1 + 6 * 32 = 193`` words long. With unchanged settings the smallest shot
count is 1 at up to 7 active tones (Smallest shot count), so ``readout_short`` with its six lanes keeps every
bank with ``drain_ready`` high at one shot a bank. Over 32 points the kernel sum stays within ``2**36 - 2**20``, so the integral (shift 5)
stays within 2,147,450,880 in magnitude and never saturates. The kernel keeps its 39-bit accumulator and its
saturation at both depths, so that the other levels keep their netlists. At 32 points the two saturating branches
and the top two accumulator bits can never be exercised, and the testbench's coverage and mutants at
``readout_short`` are judged with that in mind (the testbench record of release 1.8).

Clocks and floorplan
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.70 ns (115 MHz) or 7.69 ns (130 MHz), by grade
     - everything but the ring node and the FIFO's write side
   * - ``ring_clk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - ring node, FIFO write side, read-back copies

The block comes in two speed grades from one layout: ``clk`` at 115 MHz and, from release 1.3, at 130 MHz, both
at the slow corner (1.08 V, 125 C). The grades differ only in the core period. Their function, their latencies and
rates in cycles and their port budgets in nanoseconds are the same, so every cycle count in this document holds in
both. The physical design notes give the budget of the 130 MHz grade. ``readout8`` and ``readout_short`` have the
115 MHz grade alone. The eight-lane block's 130 MHz grade is ``readout8_130``, a layout of its own at 7.69 ns in
``readout8``'s outline and pins, with the same functional and shift constraints as ``readout`` at 130 MHz.

The die is a 1.5:1 rectangle, long side east-west. Data flows west to east through the middle band.
The sum memories sit on the north and south edges, flush with the east side, with their pins facing
the middle band. The weight memory stands unrotated against the east edge at mid-height, its pins
facing south to the kernel unit. The ADC pins and input registers are on the west edge, the result and
drain pins on the east edge, the ring pins in the north-west corner and the scan pins in the south-west
corner. The derivation of the outline from the cell area is kept in the physical design notes. ``readout_short``
keeps this plan in an outline of its own, which its section of the physical design notes derives. The outlines in
force are frozen with each level's netlist: 1610.88 x 1073.52 um for ``readout`` and 1700.64 x 1134.00 um for
``readout8`` (release 1.6), the latter taken by ``readout8_130`` as well, and 1477.44 x 990.36 um for
``readout_short`` (release 1.8). The outlines named in the release paragraphs below are those of their releases.

Verification
------------

The self-checking testbench (``tb/readout_tb.sv``) drives every port and compares every output, in every
cycle, with the reference model (``tb/readout_model.sv``). The sign-off runs are listed in ``design.json`` and
run at the grade's core period, 8.70 ns or 7.69 ns, with ``ring_clk`` at 20 ns starting 3.3 ns after ``clk``.
The model checks the bound of Crossing to the core, at most 12 core cycles from the ``ring_clk`` edge that takes
a write's last word to the staging copy, on every register write of every run.

Some runs place a register write at chosen core cycles around a window or bank start, to test when a setting
takes effect. These timed writes are the ``shots`` write at the boundary of back-to-back 2-point shots
(``backpressure``), the threshold flip at every window boundary (``boundary``), and the per-window threshold,
the per-window phase increment and four bank settings around a bank start (``timing``). The ring host holds a
timed frame's last word until a ``ring_clk`` edge that falls within the write's slot of core cycles, and fails
the run if that edge has already passed.

A timed write is queued only while its slot can still be reached. With ``n`` words queued ahead of it, the
frame's last word is taken at most ``T = (n + 3) * 20 ns + 10 ns`` from now, when the next ``ring_clk`` edge is
a full period away. That is at most ``floor(T / period) + 1`` core cycles from now, which must not be later than
the slot's first cycle. A timed word already in the queue counts from its own slot. At 7.69 ns and with an empty
queue, ``T`` is 70 ns, so the slot must start at least 10 cycles ahead (9 at 8.70 ns). For example, the
``shots`` write's slot starts 16 cycles after its window's first cycle, so the host must queue it no later than
6 cycles after that first cycle at 7.69 ns. A slot that can no longer be reached moves to the same place in the next window, shot or bank,
and ``boundary`` then runs one more window so that all 60 flips still land. Each run prints how many timed
writes of each kind landed, moved, or were withdrawn because the traffic stopped, and fails if a kind that it
plans never lands. The ring host's random gaps between words (``random``) leave no bound on the time, so the
testbench fails a run that asks for a timed write while they are on.

Two targets run the testbench outside CI, in the simulator that the sign-off command uses. ``make
bench-seeds`` runs every test with seeds 1 to 8 at both periods, as well as the sign-off runs.
``make bench-probe`` runs ``backpressure``, ``random``, ``boundary`` and ``timing`` with seeds 1 to 8 at both
periods, with ``ring_clk`` starting 0, 5, 10 and 15 ns after ``clk`` (``+ring_phase_ns``). This tries the
12-cycle bound and the timed slots across one ring period of phase. Both targets take ``LEVEL=readout8`` for the
eight-lane block and ``LEVEL=readout_short`` for the 32-point block. The probe runs both at 8.70 ns alone, the
period of their one grade, and ``make bench-seeds`` runs ``readout_short`` there alone too.

Under the define ``READOUT_SHORT`` the testbench takes ``readout_short`` as the block, with the 256-word memory
wrappers and kit models, and the model works at 32 points (Window depth). Every run that loads weights also writes
points 32 to 63, which must change nothing there. ``boundary`` writes ``window_length`` at 0, 1, 2, 31, 32, 33, 64
and 127, reads each back and checks the window length in the frame's header, then writes the weights of points
0, 31, 32 and 63 of tones 0, 5 and 7 in that order, so that a write past the depth that took effect would change
points 0 and 31. ``random``, ``boundary``, ``backpressure``, ``weights``, ``ties`` and ``invalid_flag`` fail unless
they check the results and the frame of a window at the depth, at every level. Over 32 points no integral saturates,
so at that depth ``ties`` runs on 32-point windows without its cases at the limits. ``make bench-short-bad-input``
must see these checks fail on broken copies of ``readout_short``: the clamp at 64, ``block_id`` 0x5206, a weight
write past the depth taken, the core's ``window_length`` reset at 64, and a ``weights`` run one point short of the
depth.

The sign-off's mutant check draws its mutants from the RTL's own text, so each level gets a draw of its own. A
mutant that the testbench does not catch is kept as a patch under ``tests/cases``. ``make bench-mutants`` runs the
sign-off runs on each patched copy, and ``make mutant-proofs`` proves that the survivors of ``readout8``'s draw
that it covers change no output (the run record of testbench 1.7 lists them).

Survivor 110 of ``readout_short``'s draw stops counting the weight writes that find the weight queue full, and
the testbench cannot catch it at six lanes, because no write can find the queue full there (Crossing to the
core). Back-to-back windows leave the queue 2 free cycles in every 8, and the ring hands the core one write per
60 ns at most. A pointer step of the FIFO can be seen one edge late, so the core takes writes at least 5 edges
apart at 8.70 ns and 6 at 7.69 ns. ``make mutant-invariants`` proves on the window control, the kernel's weight
reads and the core's registers that no weight write finds the queue full, with at most ``TONES`` (6) active
tones and writes at least 5 edges apart, and ``make mutant-invariants-bad-input`` sees the proof fail on a kernel
that reads a seventh weight slot. At eight tones the ``weights`` run fills the queue and checks the count.

A change of the RTL that must keep the function, such as a clock gate or a register taken out, is checked
against release 1.7's RTL (commit 1c11290) by ``make cosim``. Both copies are compiled together with their
modules and package renamed apart, under a wrapper that takes the block's place in the testbench. The wrapper
drives the ports from the changed RTL and compares every output port of the two on both edges of ``clk`` and
``ring_clk``. It runs the same runs as ``make bench-seeds`` at both levels, once with ``readout`` and once with
``readout8`` as the block (the testbench's ``READOUT8`` define), and a run passes when the testbench passes and
the comparison found no difference over a nonzero number of edges. Release 1.7 has no 32-point level, so ``make
cosim LEVEL=readout_short`` compares ``readout_short`` with the RTL that brought it in (commit 039fe49), under the
``READOUT_SHORT`` define and at 8.70 ns alone. ``make cosim-bad-input`` must see the
comparison fail on a copy of the RTL with ``res_state`` inverted for a few results.

Status
------

Release 1.0 has the compare ``integral >= threshold``. Release 1.1 has the strict compare, made by ECO 1 on
release 1.0's routed layout with the RTL change as a patch in ``eco/`` (doc/eco.rst, at release 1.1's commit).

Release 1.2 is a new layout built from the RTL, with spare cells and designed reset trees (the physical
design notes). Its RTL takes the strict compare, ``res_state <= $signed(integral) > threshold`` in
``rtl/kernel_unit.sv``, because that is the released function of release 1.1, and the model and testbench
take ECO 1's strict rule and its tie cases, which now drive all six tones. Release 1.2 has no other RTL change.

Release 1.2.1 adds the invalid-sample flag in bit 16 of the drain header (Trace drain), because the host asked
to see in each frame whether the bank's sums include samples taken as zero. It is made as ECO 2 on release
1.2's routed layout from spare cells and metal alone, with the RTL, model and testbench change as a patch in
``eco/``, so the RTL in ``rtl/`` stays that of release 1.2 (doc/eco.rst, ECO 2, with its files at release
1.2.1's commit).

Release 1.3 adds the 130 MHz grade (Clocks and floorplan) on a new layout built at 7.69 ns, which must sign off
at both grades. Its RTL, model and testbench take the invalid-sample flag of release 1.2.1 (Trace drain), folded
in from ECO 2's patch, so ``rtl/`` now has it. That is the change that ECO 2 specified, and no timing report
called for it. The flag's three registers are now ordinary core registers in the scan chains. No other RTL change was made for the 130 MHz
grade, since the layout met 7.69 ns without one (run F5, the physical design notes, 130 MHz grade). Any later
one needs a failing path in a placed or routed report at 7.69 ns, and must keep every port cycle-exact.

In release 1.3 one run of the testbench failed at 7.69 ns for a reason of its own. In ``+test=backpressure``
the ring host queued a timed write of ``shots`` for the window that it saw open, and that window could have
opened up to 14 cycles before, so the write's slot started as few as 2 cycles ahead. The three ring words take
50 to 70 ns, 6.5 to 9.1 core cycles at 7.69 ns, and the host reported the write as missed before the design saw
it. The run failed in this way for six of eight seeds at 7.69 ns, so the 130 MHz grade of release 1.3 was not
signed off. Release 1.3.1 corrects the ring host, which now queues a timed write only while its slot can be
reached (Verification), and keeps release 1.3's RTL, constraints and layout.

Release 1.4 adds clock gates to the datapath registers that hold a value between its uses (Clock gating), to
cut the power on the workload by 10% at each grade, from the analysis of release 1.3.1's power
(runs/power-1.3.1.rst). No register, stage or port changes, and every port shows in every cycle what release
1.3.1 shows (``make cosim``). The reason for each gate is that analysis, and the physical design notes (Power)
give the plan and its review.

Release 1.5 adds ``readout8``, the eight-lane derivative, in an outline of its own (1747.20 x 1168.02 um,
derived by the same rule, the physical design notes, Eight-tone derivative), and leaves ``readout`` and its
two grades as release 1.4 built them. The RTL is unchanged apart from the wrapper that sets ``TONES``. At eight
active tones the latency is 17 cycles, a bank needs 2 shots so that none is dropped with ``drain_ready`` high,
and back-to-back windows leave no cycle for weight writes, so the weight queue's writes are dropped once it is
full (Register ring and configuration).

The RTL is frozen at commit 246bc49. From then on every RTL change needs a reason from a report, a review
or a failing test, and line and branch coverage run in continuous integration. The outline derived from
the frozen cell area, 1651.20 x 1103.76 um (1,822,528.5 um2), is a fixed setting of the floorplan from then
on. The physical design notes give its derivation.
