Release 1.4: power recovery at both grades, runs W0 to W11, S10, S10R and S10F
================================================================================

Release 1.4 has release 1.3.1's function, cycle for cycle at every port, and draws 30.78 mW at 130 MHz and
28.26 mW at 115 MHz on the workload, 19.8% and 18.3% less than release 1.3.1 (38.35 and 34.59 mW, S9). The
targets were 34.5 and 31.1 mW. The saving comes from 30 clock gates added to the datapath registers, which were
clocked in every cycle but needed in 17% to 61% of them, and from the quieter logic behind them. The outline,
pins and abstract are release 1.3.1's. S10 is ``make signoff THREADS=8`` from a fresh clone of the release commit
into an empty build folder, and S10R and S10F are ``signoff run signoff/readout.toml --release`` and ``signoff
run signoff/readout130.toml --release`` on S10's build, each with its own output folder.

Analysis
--------

W0 (runs/power-1.3.1.rst) took release 1.3.1's power apart on the workload. Registers drew 17.80 mW at 130 MHz,
the clock network 5.99, logic 10.85 and memories 3.72. A register clocked every cycle draws about 5.3 uW even
when it never changes. Of the 2,072 registers that took ``clk`` directly, 1,744 belong to groups that are needed
in a fraction of the cycles: the tone lanes' phase, table, mixer and sum registers and the capture copies (61%
of the cycles, the cycles of a window), the kernel's product, term, addend and integral registers (46%, 17% for
the integral), the averager's point stages (61%) and the memory wrappers' address, data and read-data registers
(23% to 50%). Outside a window the capture copies also took every valid ADC sample, so the lanes' 24 mixers and
their adders kept switching in the idle cycles, and the six lanes drew 8.2 mW of logic.

Plan and review
---------------

The plan (the physical design notes, Power) put a ``clock_gate`` wrapper on each of these groups, with enables
made from valid and strobe signals that the block already has: no register was added, moved or changed. It
expected 7.4 to 9.4 mW at 130 MHz. A review given only the requirements and the plan found two serious faults
and five minor ones (K1 to K7 in the design review). K1 showed that the plan did not state the lane's pipeline,
and for pipelines that it allowed the lane gates would mix the wrong samples or table values. The plan now
states the pipeline stage by stage. The gates follow it, and ``make cosim`` checks the result. K2 showed that
gating the window control's strobe copies with the strobe would hold each strobe high, so they stay ungated.

The RTL change (commit ce70ccc) adds the gates in ten files and an enable rule for each in the specification
(Clock gating). Two enables need a signal from the next module: the weight memory's read data take the
serializer's issue, which is high in the cycle in which the weight is on the macro's output, and the sum memories' read data
take the averager's and the drain's second pipeline stage.

Equal to release 1.3.1 at the ports
-----------------------------------

No proof against release 1.3.1's RTL was run. A gated register holds its value in the cycles in which the
free-running one took a value that nothing reads (the lane's phase keeps adding its increment between windows
in 1.3.1), so with the gates taken as enables the registers' next-state functions differ by design, and a proof
that pairs the registers must fail on them. A sequential proof of 4,976 registers and five memories was not
attempted. In its place ``make cosim`` compiles both RTLs together under a wrapper that drives the testbench from
the new one and compares all 9 output ports of the two at both edges of ``clk`` and ``ring_clk``. It ran every
test, seeds 1 to 8, at 8.70 and 7.69 ns, and the sign-off runs (196 runs after duplicates):

.. code-block:: text

   test          period seed bench  cosim  edges    differences
   workload      8.70   1    PASS   PASS   32472    0
   illegal       8.70   1    PASS   PASS   418253   0
   ...
   0 of 196 runs failed

``make cosim-bad-input`` runs the same on a copy of the RTL with ``res_state`` inverted for one integral pattern,
and its three runs each report differences (3, 7 and 23), so the check fails on a bad input. The testbench
itself passes at both periods on the RTL and on the synthesized and final netlists in S10.

Trials
------

Each trial ran through detailed routing and extraction, since a whole run takes two to three minutes, and was
judged on the flow's final timing at 7.69 ns, the routed area against the floorplan check's band (55.0% to
57.0%) and the sign-off command's power at both grades. runs/runs.rst has a row for each, with power by class.

- W1, the gates with release 1.3.1's flow, reached 31.18 mW at 130 MHz, past the target at once, but missed
  timing by 0.129 ns and routed at 57.1%. The misses were drain_ready into the drain's clock gates and its
  buffer counter. The tree builder had moved each drain gate about 220 um from its enable logic, and the tree
  stage had buffered that net. The repairs on the global routes, which read the net short, took those buffers
  out (+0.60 ns before, -0.09 ns after routing in W5).
- W2 to W7 tried a setup margin of 0.15 ns (W3: met, but 57.8%), leaving out the sum memories' read-data gates
  (W2, W4, W7: no better on that class, and 0.7 mW more), timing drain_ready 0.2 ns late in the layout (W5) and
  power recovery on the global routes (W6: 56.7%, but -0.239 ns).
- W8 kept the buffers in the repairs on the global routes and met timing (+0.039 ns) at 57.2%. W9 added the late
  drain_ready (+0.064 ns, 57.1%). W10 ended those repairs with a power recovery and a second setup repair, both
  keeping buffers (+0.009 ns, 56.95%), and W11 gave them a margin of 0.05 ns (+0.026 ns, 56.97%). W11 is the
  release's layout.

The power recovery stage after routing, which the plan held in reserve, was not needed, nor were the third
trial's smaller groups.

.. list-table:: Expected and measured savings at 130 MHz (mW), W0 against S10
   :header-rows: 1

   * - Lever
     - Expected
     - Measured
   * - G1 and G2, lanes and capture copies
     - 4.0 to 6.0
     - 4.5: lanes' registers 1.9, lanes' logic 2.0, capture copies 0.6
   * - G3, kernel
     - 1.2
     - 0.6, registers only; the kernel's logic is unchanged, since its weight operand changes with every read
   * - G4, memory wrappers
     - 1.9
     - 1.2 from registers, and 0.17 in the sum memories' macros, whose address and data pins now change only
       with a request
   * - G5, averager
     - 0.4
     - 0.2
   * - clock tree buffers
     - in the groups above
     - 0.9
   * - all
     - 7.4 to 9.4
     - 7.6

Sign-off
--------

S10, ``make signoff THREADS=8`` from a fresh clone of commit a85b50d into an empty build folder, took 41.6
minutes. It built the layout once, signed both grades off and ran the project's own checks, which passed, and
the make ended with exit status 0. Its synthesized netlist, routed DEF, final netlist, both corner SPEFs, both
timing models, the abstract and the spare list have the same SHA-256 as the work build's (W11), and its figures
are those of the work build but for the simulator's run time. Lines of its log, 115 MHz grade first:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  slack        39 of 39 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  drc          3 of 3 items passed, 2191 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

   PASS  slack        39 of 39 items passed, 297 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

   PASS utilization: 57.0% of 1044895 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/distance: largest 207.8 um (u_sum_q1.rd_data[2]$_DFF_P_, cluster 03) against 225.0 um, ...
   PASS spares/clock: 0 of 40 spare flops off the core clock, 0 over 50.0 um from the cell that drives ...
   PASS fanout: 324 registers within 24 loads, worst 20 at g_lane[3].u_lane.second[1]$_DFF_PP0_
   PASS reset-x: no control or data output unknown in 200 core cycles after both resets
   PASS scan-shift: 8 chains, 4976 scan flops, every pattern intact

The record rows (``runs/signoff.csv``) were renewed with ``--record`` at both grades on the work build before the
release commit, since the power had moved by a fifth and the excepted endpoints by 12: the lane gates' reset
term reaches them from ``rst_n`` through the scan-mode bypass, under that port's existing bound. Coverage stayed
at 100% of lines and 99.7% of branches and the mutants at 30 of 30 and 20 of 20, at both grades.

S10R and S10F, the ``--release`` runs of both grades on S10's build with their own output folders, ended in
SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 784 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

``.ci/run`` passed on a clean clone of the release commit in 10.5 minutes.

Before and after
----------------

.. list-table:: Release 1.3.1 (S9) against release 1.4 (S10)
   :header-rows: 1

   * - Figure
     - 1.3.1, 115 MHz
     - 1.4, 115 MHz
     - 1.3.1, 130 MHz
     - 1.4, 130 MHz
   * - power (mW)
     - 34.59
     - 28.26
     - 38.35
     - 30.78
   * - clock network / registers / logic / memories (mW)
     - 5.34 / 15.94 / 9.77 / 3.54
     - 4.71 / 12.22 / 7.94 / 3.39
     - 5.99 / 17.80 / 10.85 / 3.72
     - 5.18 / 13.38 / 8.67 / 3.55
   * - internal / switching / leakage (mW)
     - 24.24 / 10.35 / 0.009
     - 19.67 / 8.58 / 0.009
     - 26.84 / 11.51 / 0.009
     - 21.38 / 9.39 / 0.009
   * - setup slack, slow corner (ns)
     - +1.085
     - +1.060
     - +0.075
     - +0.050
   * - hold slack, both modes (ns)
     - +0.072
     - +0.071
     - +0.072
     - +0.071
   * - static drop, worst rail
     - 0.102% (1.22 mV)
     - 0.078% (0.93 mV)
     - 0.114% (1.36 mV)
     - 0.086% (1.04 mV)

.. list-table:: Power by top-level instance at 130 MHz (mW), S9 against S10 (``make power-analysis``)
   :header-rows: 1

   * - Instance
     - 1.3.1 registers / logic
     - 1.4 registers / logic
     - 1.3.1 total
     - 1.4 total
   * - clock tree (buffers)
     -
     -
     - 5.84
     - 4.91
   * - kernel unit
     - 2.18 / 1.03
     - 1.56 / 1.02
     - 3.23
     - 2.62
   * - six tone lanes
     - 7.18 / 8.16
     - 5.31 / 6.08
     - 15.37
     - 11.44
   * - sample capture
     - 2.18 / 0.26
     - 1.61 / 0.25
     - 2.44
     - 1.89
   * - weight memory (macro 1.18 and 1.17)
     - 0.47 / 0.02
     - 0.30 / 0.02
     - 1.67
     - 1.50
   * - four sum memories (macros 2.54 and 2.38)
     - 2.09 / 0.21
     - 1.08 / 0.19
     - 4.84
     - 3.68
   * - drain control
     - 0.84 / 0.17
     - 0.85 / 0.18
     - 1.02
     - 1.04
   * - averager
     - 0.88 / 0.03
     - 0.70 / 0.04
     - 0.91
     - 0.74
   * - configuration registers
     - 0.67 / 0.07
     - 0.65 / 0.07
     - 0.79
     - 0.78
   * - logic ahead of the output ports
     -
     -
     - 0.74
     - 0.64
   * - ring node, window control, serializer, spares, resets
     -
     -
     - 1.51
     - 1.53

``make power-analysis`` prints the same tables at 115 MHz.

.. list-table:: Layout, S9 against S10 (the same at both grades)
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4
   * - cells as placed, with / without spares
     - 33,124 / 32,804
     - 33,065 / 32,745
   * - clock gates
     - 76
     - 106
   * - cell area, utilization with / without spares
     - 594,356 um2, 56.9% / 56.4%
     - 595,267 um2, 56.97% / 56.5%
   * - registers, all in scan chains
     - 4,976
     - 4,976, the same names
   * - broadcast and strobe fanout, worst
     - 24
     - 20
   * - largest register to spare flop distance, likely registers
     - 220.1 um, 187 um
     - 207.8 um, 183.3 um
   * - spare flop to the cell driving its clock
     - at most 49.6 um
     - at most 45.5 um
   * - ``clk`` registers at slow, extracted: range, mean, skew
     - 1.242 to 1.376 ns, 1.308 ns, 0.134 ns
     - 1.236 to 1.426 ns, 1.336 ns, 0.190 ns
   * - ``clk`` registers at fast
     - 0.514 to 0.578 ns, skew 0.064 ns
     - 0.497 to 0.586 ns, skew 0.088 ns
   * - memories' clock pins at slow
     - 1.250 to 1.309 ns
     - 1.339 to 1.424 ns
   * - ``ring_clk`` registers at slow
     - 0.866 to 0.935 ns, skew 0.070 ns
     - 0.980 to 1.022 ns, skew 0.042 ns
   * - reset trees
     - core 3 levels, ring 2 levels
     - core 3 levels, ring 2 levels
   * - abstract
     - ``views/readout.lef``
     - built equal to it byte for byte

The clock skew on ``clk`` grew from 0.134 to 0.190 ns at the slow corner, inside the tree's bound of 0.20 ns, since
each gated subtree now carries a gate's delay that the tree builder balances with buffers. The sum memories'
reads remain the closest class at 7.69 ns, at +0.050 ns: their read-data registers now sit behind a gate while the
macros' clock does not, so the two share less of the tree.

Weaknesses and what was not run
-------------------------------

- The co-simulation runs in a two-state simulator, so an unknown value that a gate could leave in a register
  would not show there. The four-state check of the outputs after reset (``make checks``) passed on the RTL and
  on the final netlist, and every gate-level run of the testbench passed.
- The co-simulation compares the ports at the clock edges, with the testbench's stimulus: scan mode, other
  parameter values and the ring phases of ``make bench-probe`` are not compared.
- The power figures are on the workload. A workload whose windows come back to back saves less, since the gates
  of the lanes, the capture copies and the averager are then open in every cycle.
- Glitch power is left out, as the sign-off command's activity comes from a run without cell delays.
- The trials ran through detailed routing rather than being judged at global routing, since a whole run took
  two to three minutes. W1's power at 115 MHz was not taken, as its build was replaced by W11 before the
  per-trial power runs.
- No sequential proof against release 1.3.1's RTL was attempted.
- The release runs leave out the kit's extra DRC rules at this size, as in S9R and S9F.
