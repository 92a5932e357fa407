Power of release 1.3.1 on the workload, run W0
===============================================

Release 1.3.1 draws 38.35 mW at 130 MHz and 34.59 mW at 115 MHz on the testbench's workload (S9). Before
planning release 1.4 we took this power apart by class, by top-level instance and by register group, to see
where the clock is spent on registers that hold their value. W0 is ``make power-analysis
POWER_BUILD=<S9's build folder>`` on commit caf4e25's RTL. It reads S9's synthesized and final netlists and the
per-instance power reports that the sign-off command's power check wrote for both grades, and it runs the
workload (``+test=workload``) on the RTL at 8.70 and 7.69 ns with two monitors bound into the testbench: one
counts, for every register group, the edges of its clock and the edges at which its value had changed, and one
counts the cycles in which each candidate clock-gate enable is high.

The power reports are the sign-off figures themselves. The activity behind them comes from a simulation of the
final netlist on the same workload, and it annotates all 118,818 connected pins of the leaf cells at each
grade: the sign-off command's list of pins without activity is empty (``power/unannotated.txt`` of both grades).

By class
--------

Registers are the scan flops, clock network the clock buffers and clock gates from ``clk`` and ``ring_clk`` to
the registers, logic every other standard cell, and memories the five macros. The reset network (the buffers
behind the two reset synchronizers) draws under 1 uW and is left out below.

.. list-table:: Power by class (mW), S9
   :header-rows: 1

   * - class
     - 130 MHz internal
     - switching
     - total
     - 115 MHz total
     - share at 130 MHz
   * - registers
     - 16.33
     - 1.47
     - 17.80
     - 15.94
     - 46%
   * - clock network
     - 2.95
     - 3.04
     - 5.99
     - 5.34
     - 16%
   * - logic
     - 3.86
     - 6.99
     - 10.85
     - 9.77
     - 28%
   * - memories
     - 3.70
     - 0.01
     - 3.72
     - 3.54
     - 10%
   * - total
     - 26.84
     - 11.51
     - 38.35
     - 34.59
     -

Leakage is 9 uW in all. Registers draw mostly internal power, and most of that is their clock pin: a flop
that is clocked every cycle and never changes (``u_config.window_length_cfg``) draws 5.3 uW at 130 MHz, while
one behind a closed clock gate draws 0.07 to 0.16 uW. Of the 4,976 registers, 2,793 already sit behind the 76
clock gates of release 1.3.1, 2,072 take ``clk`` directly and 111 take ``ring_clk``.

By instance
-----------

Synthesis flattens the logic, so ``scripts/power_breakdown.py`` gives each logic cell to the instance whose
registers are nearest in its fanout. Registers, clock gates and macros keep their instance names. The clock
tree's buffers are shown as one row.

.. list-table:: Power by top-level instance (mW), S9
   :header-rows: 1

   * - instance
     - registers
     - logic
     - memories
     - total at 130 MHz
     - total at 115 MHz
   * - clock tree (buffers)
     -
     -
     -
     - 5.84
     - 5.20
   * - kernel unit (``u_kernel``)
     - 2.18
     - 1.03
     -
     - 3.23
     - 2.92
   * - tone lanes, each (``g_lane[0]`` to ``[5]``)
     - 1.17 to 1.22
     - 1.35 to 1.37
     -
     - 2.53 to 2.59, 15.37 for six
     - 2.26 to 2.32, 13.71 for six
   * - sample capture (``u_capture``)
     - 2.18
     - 0.26
     -
     - 2.44
     - 2.17
   * - weight memory (``u_weights``)
     - 0.47
     - 0.02
     - 1.18
     - 1.67
     - 1.57
   * - sum memories, each (``u_sum_i0`` to ``u_sum_q1``)
     - 0.50 to 0.54
     - 0.04 to 0.09
     - 0.63
     - 1.18 to 1.26, 4.84 for four
     - 1.08 to 1.16, 4.46 for four
   * - drain control (``u_drain``)
     - 0.84
     - 0.17
     -
     - 1.02
     - 0.93
   * - averager (``u_averager``)
     - 0.88
     - 0.03
     -
     - 0.91
     - 0.81
   * - configuration registers (``u_config``)
     - 0.67
     - 0.07
     -
     - 0.79
     - 0.74
   * - logic ahead of the output ports
     -
     - 0.74
     -
     - 0.74
     - 0.69
   * - ring node (``u_ring``)
     - 0.39
     - 0.06
     -
     - 0.46
     - 0.46
   * - window control (``u_window``)
     - 0.41
     - 0.02
     -
     - 0.43
     - 0.38
   * - point serializer (``u_serializer``)
     - 0.30
     - 0.07
     -
     - 0.38
     - 0.34
   * - spare cells
     - 0.22
     -
     -
     - 0.22
     - 0.20

The six tone lanes take 40% of the block, more than half of it in their logic: four 10-bit multipliers, the
phase adder, the sine table and two 23-bit adders each. The sum memories' logic is the averager's two 32-bit
adders, which sit in front of the memories' write-data registers.

Register groups
---------------

A group is one RTL variable on one clock. The table sums the groups of each family; ``changed`` is the share of
clocked edges at which the value had changed, weighted by bits. Power is the family's registers plus its share
of the clock network (each clock buffer's power split evenly over the registers that it clocks). ``Idle`` is
the ceiling of what a perfect gate could save: the unchanged share of that power.

.. list-table:: Register families clocked every cycle, 130 MHz (11,770 clock edges of the workload)
   :header-rows: 1

   * - family
     - bits
     - changed
     - registers (mW)
     - clock share (mW)
     - share of register and clock power
     - idle (mW)
   * - sum memories' read data (``u_sum_*.rd_data``)
     - 128
     - 22.8%
     - 0.81
     - 0.31
     - 4.8%
     - 0.86
   * - sum memories' write data and address
     - 164
     - 45.7%
     - 1.03
     - 0.38
     - 6.0%
     - 0.77
   * - lane sums (``sum_i``, ``sum_q``)
     - 276
     - 82.8%
     - 2.25
     - 0.58
     - 12.1%
     - 0.49
   * - lane sine and cosine
     - 120
     - 60.8%
     - 0.94
     - 0.24
     - 5.0%
     - 0.46
   * - kernel partial products
     - 96
     - 45.7%
     - 0.64
     - 0.21
     - 3.6%
     - 0.46
   * - averager point stages (``stage_i``, ``stage_q``, ``stage_address``)
     - 123
     - 60.9%
     - 0.80
     - 0.26
     - 4.5%
     - 0.42
   * - lane phase
     - 144
     - 72.2%
     - 1.07
     - 0.32
     - 6.0%
     - 0.39
   * - kernel term and addend
     - 72
     - 40.9%
     - 0.47
     - 0.18
     - 2.8%
     - 0.38
   * - weight memory's address and write data
     - 41
     - 19.7%
     - 0.21
     - 0.11
     - 1.4%
     - 0.26
   * - sample capture copies (``u_capture.lane_i``, ``lane_q``)
     - 240
     - 91.2%
     - 2.18
     - 0.50
     - 11.5%
     - 0.24
   * - lane mixer products
     - 240
     - 91.3%
     - 2.10
     - 0.52
     - 11.2%
     - 0.23
   * - kernel integral
     - 32
     - 45.7%
     - 0.28
     - 0.08
     - 1.5%
     - 0.19
   * - weight memory's read data
     - 32
     - 45.7%
     - 0.24
     - 0.08
     - 1.4%
     - 0.17
   * - sum memories' read address
     - 36
     - 48.4%
     - 0.22
     - 0.08
     - 1.3%
     - 0.15
   * - all other groups
     - 3,232
     -
     - 4.36
     - 1.97
     - 27.0%
     - 2.79

The families above hold 1,744 of the 4,976 registers and 73% of the register and clock power (17.58 and
5.83 mW). At 115 MHz the shares are the same within 0.7 points. Clocked far more often than they change are
the memory wrappers' registers (20% to 48% changed), the kernel's product, term, addend and integral registers
(41% to 46%), and the averager's point stages (61%).

The lanes and the capture copies change on 61% to 91% of edges, but that figure hides how much of it is
needed. Outside a window the lane's phase keeps adding its increment, the capture copies take every valid ADC
sample, and the mixers and sums follow them, although no point is taken from them. The enable monitor counts
the cycles that do matter:

.. list-table:: Cycles with each candidate enable high, out of 11,744 cycles at 130 MHz (11,291 at 115 MHz)
   :header-rows: 1

   * - enable
     - cycles
     - share at 130 MHz
     - at 115 MHz
   * - a window's sample at the ports (window start or continuing)
     - 7,168
     - 61.0%
     - 63.5%
   * - lane datapath (lane start, open, or the window's last mixer product)
     - 7,170
     - 61.1%
     - 63.5%
   * - kernel point valid, and product valid a cycle later
     - 5,376
     - 45.8%
     - 47.6%
   * - kernel sum result
     - 1,944
     - 16.6%
     - 17.2%
   * - averager point or stage valid
     - 7,168
     - 61.0%
     - 63.5%
   * - each sum memory's read, and its write
     - 2,688
     - 22.9%
     - 23.8%
   * - weight memory enable
     - 5,905
     - 50.3%
     - 52.3%

So the lanes and capture copies, 46% of the register and clock power (10.7 mW) with 8.4 mW of logic behind
them, do useful work in 61% of the cycles. In the other 39% their clock runs and, worse, new ADC samples ripple through
the 24 mixers.

What was not run
----------------

The per-instance power of logic rests on the nearest-register rule above, so a cell shared by two instances
is counted once, in the nearer. The register monitor runs on the RTL, whose registers are those of the
netlist by name (the sign-off command's rtl check pairs them), and the workload at each period is the one the
sign-off command runs. No other test was measured: the workload is the only run that gives the activity for
power.
