Release 1.5: the eight-lane derivative readout8, runs A1 to A4, A4S, A4D, S11, S12, S12R, S12F and S12E
=========================================================================================================

Release 1.5 adds ``readout8``, the block's RTL at ``TONES = 8`` for a feedline of eight resonators, with the same
ports, memories, clocks, modes and port budgets, in an outline of its own and signed off at 115 MHz. Release 1.4's
``readout`` and its two grades stay as they were: they rebuild to the same netlists, layout, parasitics, views and
spare list, and to the same GDS apart from its date stamps. The RTL is unchanged apart from the wrapper
``rtl/readout8.sv``, since the eight-tone runs found no fault in it. A4S is the sign-off of the release's layout on
the work build. S12 is ``make signoff THREADS=8`` from a fresh clone of the release commit into an empty build
folder, and S12R, S12F and S12E are ``signoff run signoff/readout.toml --release``, ``signoff/readout130.toml`` and
``signoff/readout8.toml`` with ``--release`` on S12's build, each with its own output folder.

Outline
-------

The outline comes from the rule that gave ``readout`` its outline (the physical design notes, Outline), applied to
``readout8``'s own scan netlist before any trial was routed. ``make outline LEVEL=readout8`` printed:

.. code-block:: text

   outline: readout8, cells 640652 um2 grown by 1.099 to 704076 um2, keep-outs 777634 um2, die 1747.20 x 1168.02 um (2040765 um2)

The estimate of about 2.07 mm2 was close: the netlist synthesized at 8.70 ns has 640,652 um2 of cells once its
5,884 flops are scan flops. The outline was then set in ``flow/settings.tcl`` and put in
``signoff/readout8.toml`` as a goal on ``die_area_um2`` (at most 2,040,800 um2), and no trial moved it. The memories
sit flush with the die edges as in ``readout``, so the keep-outs are the same 777,634 um2 and 1,263,131 um2 are left
for the standard cells.

Plan and review
---------------

The plan is the section Eight-tone derivative of the physical design notes. One review, given only the
requirements and the plan, found two serious and three minor faults (D1 to D5 in the design review). D1: at its
reset settings ``readout8`` drops every second bank with ``drain_ready`` high, because eight active tones need 2
shots a bank. The RTL keeps its reset value, since no window gives a defined result before the host writes the
weights, and the interface, the specification and the integration notes now state the rule. D2 asked for the
loading rule of the weights at eight tones, now in the integration notes. D3 showed that the drain gates' enables
were timed before routing with less margin than run A1's extracted wires took from them, and ``drain_ready`` is
now timed 0.4 ns late in ``readout8``'s layout. D4 noted that ``readout8`` has no power goal, and its power is
reported. D5 listed the figures that change at eight tones, each now exercised at eight tones by the testbench.

Function at eight tones
-----------------------

The testbench runs both levels from one file (runs/bench-1.5.rst, with its changes hunk by hunk and runs B8-1 to
B8-15). At ``readout8`` the workload runs all eight tones at 2 shots a bank and fails unless the last tone's
latency is exactly 17 cycles, 2-point shots come every 16 cycles and no bank is dropped. The random, boundary,
backpressure, weights, ties and invalid-flag runs reach tone 7, and every run fails if a lane gave no result. At
``readout`` 175 of the 176 seed runs show the same ports in every cycle as with release 1.4's testbench, and the
one that differs gains two windows at its end.

Coverage is 100% of lines and 99.7% of branches at both levels. The mutants are 30 of 30 and 20 of 20 at
``readout``, as in release 1.4, and 29 of 30 and 19 of 20 at ``readout8``, whose draw differs. The two survivors
change no port in any run that was tried: ``u_serializer.pt_valid`` without its reset can leave one stray point
after a core reset, whose data and tag are the reset's zeros, so it adds zero to a sum that the bank's first
shot overwrites; and the inverted enable of ``u_window.weight_tone_count`` loads the bank's tone count one edge
early, which differs only if a bank starts inside an open window. Both gave the same hash of every port on every
edge as the unmutated block over 176 runs each. No test was found that catches them, so release 1.5 misses
release 1.4's bar of 30 of 30 and 20 of 20 at ``readout8`` by one mutant each, while it meets the sign-off's bars
of 26 of 30 and 14 of 20. ``make cosim`` (every output port of the RTL against release 1.3.1's at every edge)
passed 196 of 196 runs with the new testbench.

Trials
------

Each trial ran from the synthesized netlist through detailed routing and extraction, two to four minutes, and was
judged on the flow's timing at global routing and after extraction, the drain gates' enables, the routed area in
the floorplan check's band, the fanout check and the spare distances (runs/runs.rst, Release 1.5 trials).

A1, the first layout, met timing with room (+0.562 ns after extraction) at 56.4%, but the sign-off's electrical
check found an input port without its own buffer:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 107 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_valid

``readout`` gets its port cells from the port frame of release 1.0, which ``readout8`` does not have yet. The
synthesized netlist drives three gates from ``adc_valid``, and after the port buffering and the placement's
repairs the port still reached those gates directly.
The placement now gives every input port a buffer of its own where it lacks one and holds the port's net. The
first attempt held the scan inputs' nets too, and its detailed routing stopped on one antenna violation on
``scan_in[3]``, whose net runs to the chain's first flop and which the antenna repair could not touch, so the
scan inputs keep the stitcher's buffers as in ``readout``. A1 also showed the drain gates' enables losing 0.35 ns
from global routing (+0.908 ns) to extraction (+0.562 ns), more than ``readout``'s 0.13 ns, and the layout
constraints now time ``drain_ready`` 0.4 ns late (D3).

A2 routed clean at +0.317 ns but failed two of the project's checks:

.. code-block:: text

   FAIL fanout: 1 over 24 loads, worst 25 at g_lane[6].u_lane.second[1]$_DFF_PP0_
   FAIL spares/distance: largest 228.2 um (u_sum_q0.rd_data[11]$_DFF_P_, cluster 04) against 225.0 um, ...

The strobe copy selects 12 bits of the phase through ``a22oi`` gates, which need the copy and its inverse, and
synthesis made the inverse with an inverter of its own. The timing-driven placement's repairs replaced that
inverter with their own buffer tree and inverters, so the check counted the gates behind it as the copy's loads,
25 in all. A3 kept the logic in the repairs after placement and still had 25, since the placement had already
made the change. A4 keeps the logic from the first global placement on, and the worst broadcast or strobe
register drives 14 loads. On A4's placement the largest distance to a spare is 209.0 um (176.6 um for the
weighted ones), with the same 25 clusters. ``readout``'s flow has
no such setting and is unchanged.

A4 is the release's layout: +0.404 ns at global routing and +0.360 ns after extraction with ``drain_ready`` timed
late, 712,139 um2 (56.4%), and its drain gate enables at +0.646 and +0.513 ns.

Sign-off
--------

A4S, the sign-off of A4 on the work build with ``--record`` (every group but DRC and LVS), passed every group and
wrote ``readout8``'s rows of ``runs/signoff.csv``. LVS passed in an earlier run on the same layout, and A4D, the
DRC alone (``--only drc``), passed in 2,209 s with the kit's extra rules:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  slack        39 of 39 items passed, 119 s
   PASS  power        4 of 4 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=34.164 period_ns=8.7 setup_slack_ns=0.47858 hold_slack_ns=0.096145 ...

The project's own checks passed on A4's layout: floorplan, scan and spares, scan shift through all eight chains
on the layout's and the hand-off netlist, outputs after reset in four states, fanout, the reset trees, the
compare stage and the views read back, with the views check failing on its bad input as it must.

S11, the first ``make signoff THREADS=8`` from a fresh clone (commit 7ace447), never built ``readout8``: the
target started that level in the background with its log in ``build/``, which a fresh clone does not have yet.

.. code-block:: text

   /bin/sh: 2: cannot create build/signoff_level_readout8.log: Directory nonexistent

It was stopped once that was seen, and ``make signoff`` now creates the folder first (commit 3aca45f, the release
commit). S12, ``make signoff THREADS=8`` from a fresh clone of 3aca45f into an empty build folder, took 51.0
minutes. It built both layouts, signed off all three levels and ran the project's own checks at both levels,
which passed, and the make ended with exit status 0:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

   PASS  drc          3 of 3 items passed, 2276 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

   PASS  bench        16 of 16 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 2591 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout8: 31 passed; not applicable: frozen, levels, faults

   PASS utilization: 56.4% of 1263131 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS outline: die 1747.20 x 1168.02 um, frozen at 1747.20 x 1168.02 um
   PASS spares/distance: largest 209.0 um (u_sum_i1.rd_data[12]$_DFF_P_, cluster 06) against 225.0 um, ...
   PASS fanout: 430 registers within 24 loads, worst 14 at u_capture.lane_i[139]$_DFF_PP0_
   PASS scan-shift: 8 chains, 5884 scan flops, every pattern intact

S12R, S12F and S12E, the ``--release`` runs of the three levels on S12's build with their own output folders,
ended in SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1211 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1213 s
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1293 s
   SIGNOFF PASS readout8: 31 passed; not applicable: frozen, levels, faults

The ``--release`` runs left out the kit's extra DRC rules, as they do for a block of over 10,000 cells, and S12's
own runs of the three levels passed with them.

Release 1.4 unchanged
---------------------

S12's ``readout`` build has the same SHA-256 as S10's (release 1.4) in its synthesized netlist, routed DEF, final
netlist, both corner SPEFs, both timing models and their release copies, the abstract, the constraints of both
grades and of scan shift, the hand-off netlist and SPEFs, and the spare list, 17 files in all, and ``make
gds-compare`` finds its GDS equal to S10's apart from 384 date stamps. Its sign-off figures are S10's, and the
record rows of both grades passed unchanged. S12's ``readout8`` build equals the work build of A4 in the same
way (11 files by SHA-256, and the GDS apart from its date stamps).

readout8 against readout
------------------------

``readout`` is release 1.4 (S10, which S12 rebuilt equal) and ``readout8`` is A4 (which S12 rebuilt equal). Power is on each block's own workload at 115 MHz: six
tones at one shot a bank for ``readout``, eight tones at two shots a bank for ``readout8``. The clock figures are
from ``make clock-tree`` on the extracted layouts at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout`` (release 1.4)
     - ``readout8`` (release 1.5)
   * - Outline
     - 1651.20 x 1103.76 um, 1,822,528.5 um2
     - 1747.20 x 1168.02 um, 2,040,764.5 um2
   * - Scan flip-flops, cells as placed
     - 4,976, 33,065
     - 5,884, 39,698
   * - Standard cell area, utilization of the free area
     - 595,267 um2, 56.97% of 1,044,895 um2
     - 712,139 um2, 56.4% of 1,263,131 um2
   * - Setup slack at 8.70 ns, slow corner
     - +1.060 ns (layout built at 7.69 ns)
     - +0.479 ns (layout built at 8.70 ns)
   * - Hold slack
     - +0.071 ns
     - +0.096 ns
   * - Power: total, clock network / registers / logic / memories (mW)
     - 28.26: 4.71 / 12.22 / 7.94 / 3.39
     - 34.16: 5.35 / 14.32 / 9.64 / 4.85
   * - Static IR drop, worst rail
     - 0.078% (0.93 mV)
     - 0.096% (1.15 mV)
   * - Broadcast and strobe fanout, worst
     - 20
     - 14
   * - Largest register distance to a spare flop, weighted registers
     - 207.8 um, 183.3 um (20 clusters)
     - 209.0 um, 176.6 um (25 clusters)
   * - ``clk`` skew and mean insertion delay, registers
     - 0.190 ns, 1.336 ns
     - 0.253 ns, 1.483 ns
   * - Scan chains on ``clk``, and the one on ``ring_clk``
     - 604 to 607, 738
     - 717 to 721, 850

The memories draw 1.46 mW more, since at eight tones the weight memory is read in every cycle of back-to-back
windows and the sums take a third more words. The larger tree of the larger block adds 0.15 ns of insertion
delay.

Weaknesses and what was not run
-------------------------------

- ``readout8`` has no port frame. Its pins are placed by rule and its abstract is committed and rebuilt equal by
  every sign-off, but its port cells and wires are not frozen as ``readout``'s are. A later release that must
  keep ``readout8``'s abstract byte for byte needs a frame taken from this release's routed layout.
- Two mutants survive at ``readout8`` (Function at eight tones), one under release 1.4's bar each.
- The seed sweeps (``make bench-seeds``), the ring phase probe (``make bench-probe``) and the co-simulation
  (``make cosim``) run ``readout`` only. The eight-lane seed sweeps of runs/bench-1.5.rst were scratch builds.
- At eight tones ``weights_dropped`` is exact in the workload and ``weights`` runs, and only bounded by the model
  in ``random`` and the end of ``weights``.
- ``readout8``'s power and drop hold for its workload, eight tones at two shots a bank with 2-point windows after
  64-point ones. No power goal was set for it.
