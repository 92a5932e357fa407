ECO 1, strict threshold compare: runs X1, X2 and T1
===================================================

ECO 1 makes ``res_state`` strict (``integral > threshold``) on release 1.0's routed database. The plan is
doc/eco.rst. X1 and X2 are ``signoff run signoff/readout_eco1.toml`` on the work build, X1 with only the RTL
part of the patch and X2 with the whole patch and ``--record``. T1 is ``make eco-ties-on-1.0``, the patched
testbench on release 1.0's RTL. The work build's release 1.0 layout is the one of S4 (same figures, same
DEF).

Patch
-----

The patch finder's report (``build/eco1/flow/patch.txt``), written before the layout stage ran:

.. code-block:: text

   register u_kernel.res_state$_DFF_PP0_: cone of 436 cells in the start's synthesis, 432 in the patched synthesis, of which 263 are logic of the start, 453 in the layout
   cells added 169, removed 188, nets added 169, nets removed 188, existing nets with new or lost pins 250

From it the plan estimated 169 cells of the patch and about 50 for repairing the compare stage, 188 cells
removed, no cell of the start moved, and 657 nets rerouted (219 new, 250 with new or lost pins, 188
removed). The goals are twice that: 440, 376, 0 and 1,314. They were written into the configuration after
the trial runs below, which had already shown 216 and 223 cells added; the derivation itself uses only the
report above and the allowance for repair.

Trials of the stage
-------------------

The stage was developed in short runs on the work build (about 15 s each, then release 1.0's final stage in
5 s). Each decided one part of it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Change that followed
   * - Patch placed, routed, no repair
     - compare stage -0.10 ns at the slow corner, a chain of 20 gates of strength 1; 66 nets whose pins
       had not changed were rerouted by the router, clock leaf nets among them
     - repair of the new logic alone, with the start's cells and unchanged nets held
   * - Repair with dont-touch alone
     - 8 cells of the start shifted by the repair's own placement (``hold6525`` by 1.92 um, say), and
       the incremental global route took the wires of their 16 nets
     - the start's cells are locked around the repairs
   * - Every unchanged net held as special wiring
     - 65 pins of new cells without an access point (DRT-0073), under held Metal2 wires
     - sites under held Metal1 and Metal2 wires blocked while new cells are legalized
   * - Centres on the weight memory
     - 55 to 65 new cells legalized more than 12 rows from their centres, up to 224 um, on alternate
       sides of the memory
     - centres on a memory or its halo move to the nearest halo edge: 6 cells over 12 rows, at most 64 um
   * - Repair aims of 0.3, 0.5 and 0.7 ns
     - routed compare stage +0.27, +0.62 and +0.59 ns, with 197, 216 and 211 new cells
     - 0.5 ns
   * - Clock nets with the tree's non-default rule held too (X1's layout)
     - new wires at normal spacing beside the clock trunks: 0.66 pF more on the clock nets (45 fF on
       ``clknet_1_0__f_clk``), the mean clock arrival 35 ps later, the register skew 0.194 ns
     - those 37 nets stay ordinary nets, which the router left in place: 0.56 pF more, 6 ps later,
       skew 0.173 ns

X1
--

X1 ran on the layout of the second to last trial, with only the RTL change applied. Every group of the
layout passed, among them ``frozen`` (216 cells added, 188 removed, 0 moved, 654 nets rerouted), ``equiv``,
``rtl``, ``slack`` (+0.680 / +0.072 ns), ``drc`` and ``lvs``. ``bench``, ``coverage``, ``mutants`` and
``gatesim`` failed, as they must with release 1.0's model against the strict RTL. The table test already
meets a tie at the top saturation limit:

.. code-block:: text

   fail run/test=table: BENCH FAIL at 63496950 ns, core cycle 7299, ring cycle 3175: tone 0 state is 0 for integral 2147483647 and threshold 2147483647

X2
--

X2 ran on the final layout, with the whole patch, and wrote the ECO's row of runs/signoff.csv:

.. code-block:: text

   eco: 169 cells added, 188 removed, 188 nets removed
   eco: 202 filler cells of the start replaced by new cells
   eco: 216 new cells, 263 filler cells of the start replaced
   eco: 32175 nets held, 37 with a non-default rule left to the router
   eco: 0 nets with a non-default rule rerouted
   eco route: 0 router markers, 0 wiring faults, 0 antenna violations
   summary final: setup wns 0.492 tns 0.000, hold wns slow 0.174 fast 0.073, cell area 586091 um2, cells 32465

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  frozen       7 of 7 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 425 s
   PASS  lvs          11 of 11 items passed, 563 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=34.427 period_ns=8.7 setup_slack_ns=0.54747 hold_slack_ns=0.07245 ...
   SIGNOFF PASS readout-eco1: 31 passed; not applicable: levels, faults, record

``rebuilt`` found the abstract built from the ECO equal to ``views/readout.lef``, byte for byte, as well as
the committed 1.1 timing models and the committed list of removed cells. The filler that new cells took (263
cells) is not in the frozen list, because the check leaves filler out and fails on names that match no
change (seen in a trial that listed them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Goal
     - X2
   * - cells added
     - 220
     - 440
     - 216 (169 of the patch, 47 from repair)
   * - cells removed
     - 188
     - 376
     - 188
   * - cells resized (start's cells)
     - 0
     - none
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 657
     - 1,314
     - 654 (216 new, 250 with new or lost pins, 188 removed)

No net whose pins stayed was rerouted: 654 is exactly the sum of new, changed and removed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S4)
     - Release 1.1 (X2)
   * - compare stage setup, slow corner (``make eco-compare-timing``)
     - +1.494 ns
     - +0.492 ns
   * - compare stage hold, fast corner (``make eco-compare-timing``)
     - +0.304 ns
     - +0.368 ns
   * - setup slack, sign-off
     - +1.194 ns
     - +0.547 ns
   * - hold slack, sign-off
     - +0.071 ns
     - +0.072 ns
   * - power
     - 34.35 mW
     - 34.43 mW
   * - IR drop
     - 0.102% (1.23 mV)
     - 0.102% (1.23 mV)
   * - placed cells, cell area
     - 32,437, 585,735 um2
     - 32,465, 586,091 um2
   * - DRC, LVS
     - clean
     - clean
   * - clock ``clk`` at the registers, slow corner (``make clock-tree``)
     - 1.254 to 1.416 ns, skew 0.162 ns
     - 1.255 to 1.428 ns, skew 0.173 ns

The compare stage is the block's worst path in release 1.1. It lost 1.0 ns because release 1.0's comparator
had been sized by the layout's repairs in the middle of the kernel, while the new one comes from synthesis,
sits in the free sites round the weight memory, and routes round held wires. The project's own checks
on X2's layout (``make eco-checks eco-clock-tree eco-check-views``) passed:

.. code-block:: text

   PASS utilization: 56.1% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS outline: die 1651.20 x 1103.76 um, frozen at 1651.20 x 1103.76 um
   PASS scan: chains of 605 605 605 605 605 605 605 738 flops, 4973 of 4973 scan flops chained, clk chains within 0 flops
   PASS scan-shift: 8 chains, 4973 scan flops, every pattern intact
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets, scan_out unknown in functional mode
   PASS fanout: 324 registers within 24 loads, worst 20 at u_capture.lane_i[119]$_DFF_PP0_
   clock tree clk at slow: 4235 registers from 1.255 to 1.428 ns, mean 1.347 ns, skew 0.173 ns
   PASS liberty/fast-below-slow: 508 of 508 clock-to-output tables faster at the fast corner, largest fast/slow ratio 0.43
   port slow res_state on clk: clock-to-output at 92 fF 2.00 to 2.06 ns
   port fast res_state on clk: clock-to-output at 92 fF 0.82 to 0.84 ns
   PASS views

Release 1.0's views give ``res_state`` 1.98 to 2.04 ns and 0.81 to 0.83 ns. runs/readout_eco1.png
(``make eco-picture``) shows the new cells in green round the weight memory.

T1: the tie cases on release 1.0
--------------------------------

The patched testbench on release 1.0's RTL fails the tie test and the table test, and passes the other
ten:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 27 s
   BENCH FAIL at 12532350 ns, core cycle 1441, ring cycle 627: tone 0 state is 1 for integral 2147483647 and threshold 2147483647, expected integral > threshold
   BENCH FAIL at 12541050 ns, core cycle 1442, ring cycle 627: tone 1 state is 1 for integral -2147483648 and threshold -2147483648, expected integral > threshold
   BENCH FAIL at 12558450 ns, core cycle 1444, ring cycle 628: tone 3 state is 1 for integral -276894 and threshold -276894, expected integral > threshold
   BENCH FAIL at 14916150 ns, core cycle 1715, ring cycle 746: tone 2 state is 1 for integral 45600659 and threshold 45600659, expected integral > threshold
   BENCH FAIL: stopping after 8 errors

On the patched sources (X2) the same test passes, with its own count of the cases:

.. code-block:: text

   ties: tone 0 parity 0 integral 2147483647: 2 tie, 2 above, 0 below
   ties: tone 1 parity 1 integral -2147483648: 2 tie, 0 above, 2 below
   ties: tone 2 parity 0 integral 45600659: 1 tie, 2 above, 1 below
   ties: tone 3 parity 1 integral -276894: 1 tie, 1 above, 2 below
   run ties: 8 windows, 8 results, 8 frames, 0 banks dropped, 0 bank starts held back
   BENCH PASS

The test runs four tones at window length 34 with constant input, so tones 0 and 1 saturate at the two
limits, and changes the thresholds of every tone at every window boundary. Each tone sees its cases in both
threshold copies. The model now also fails if ``res_tone``, ``res_state`` or ``res_integral`` change while
``res_valid`` is low, which killed a mutant that loaded the result register on every cycle.

Open and unchecked
------------------

- Ties on tones 4 to 7 are not driven; they rest on the random tests, which almost never meet one.
- Of the mutants of other draws than the sign-off's, one near the change survives: ``res_state`` without
  its reset, which the specification leaves open.
- The routed compare stage came 0.35 ns below the repair's estimate. The stage does not time the routed
  layout itself; release 1.0's final stage and the sign-off do.
- The new wires add coupling to nets they pass, so the 1.1 timing models differ from 1.0's by up to 0.08 ns
  (latest ``drain_data`` at the slow corner), and the clock arrives 6 ps later on average.
- The same notes as release 1.0: DRC without density rules, static drop with ideal sources, 320 of 16,442
  ``rtl`` points on random cycles, models without the ``-through`` and ``-to`` exceptions.
