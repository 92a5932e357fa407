Release 1.9: the eight-lane block at 130 MHz
============================================

Release 1.9 adds ``readout8_130``, the eight-lane block at 130 MHz (7.69 ns at the slow corner), built in
``readout8``'s frozen outline of 1700.64 x 1134.00 um with every pin where ``readout8`` has it, so that the chip can
take either part in the same place. It is ``readout8``'s RTL, unchanged, and its design module is ``readout8``,
which the locked testbench takes as its dut, while its hand-off views carry the name ``readout8_130``.
``readout``, ``readout130``, ``readout8`` and ``readout_short`` stay as release 1.8 built them. The physical design
notes (Eight-tone derivative at 130 MHz) give the plan, its budget and its review.

Plan against measurement
------------------------

AT0 timed ``readout8``'s layout of release 1.7 at 7.69 ns and missed by 0.551 ns, with eight classes failing. Its
stages took 0.42 to 1.08 ns more logic delay than ``readout``'s at the same endpoints, because it was synthesized
and repaired against 8.70 ns, and the clocks and die span did not explain the gap. The plan's first lever was
therefore synthesis, placement, tree and repairs against 7.69 ns, and it was enough.

.. list-table:: Budget of the plan against AT1 at 7.69 ns, slow corner
   :header-rows: 1

   * - Item
     - Plan
     - AT1 (routed, extracted)
   * - Logic and wire of the closest register stages
     - about 6.45 to 6.6 ns
     - 6.41 ns into ``res_state`` (+0.037 ns), 5.91 ns into ``product_q_low[23]``
   * - Sum memories' read, room for wire and buffers
     - 0.18 ns plus a later read clock
     - +0.206 ns. At ``u_sum_q0`` the output drives its read register with no buffer, and the register's clock
       comes 0.05 ns before the memory's (+0.231 ns)
   * - Drain's gate enables
     - about 2.4 ns from ``drain_ready``
     - +0.766 ns at the worst gate
   * - Growth from the scan netlist, utilization
     - 1.108, 56.8% (window 1.073 to 1.112)
     - 1.106, 56.7%
   * - Power on the workload, static drop
     - up to 37.2 mW, about 0.10%
     - 35.31 mW, 0.088%
   * - ``clk`` skew by ``make clock-tree``
     - at most 0.20 ns with a balanced tree
     - 0.194 ns

Trials
------

The trials are rows AT1 and AT2 of runs/runs.rst. AT1 met 7.69 ns at global route (+0.128 ns against the
layout's constraints) with no edge short of tracks, and routed with no marker, wiring fault or antenna violation.
Its routed skew, 0.194 ns, is set by the read registers of ``u_sum_q1`` behind their capture gate, whose inverter
branch routed about 0.05 ns after the rest. A listing of every register's clock arrival on AT1's extracted
layout, from a one-off script in the layout tool outside the flow's targets, put all 32 of them at 1.633 to
1.634 ns, where 99% of the registers arrive by 1.582 ns:

.. code-block:: text

   clock tree clk at slow: 4991 registers from 1.440 to 1.634 ns, mean 1.507 ns, skew 0.194 ns

AT2 built the tree from buffers alone, the setting that had mended a late gated branch at ``readout_short``
(release 1.8, H5). It failed here: the routed skew rose to 0.224 ns, over the bound, so it was dropped and AT1 is
the release layout. No RTL change and no ECO was needed, and no third trial was run.

Worst paths at 7.69 ns
----------------------

``make path-classes`` with the sign-off's functional constraints at 7.69 ns, on ``readout8`` 1.7 (AT0) and on
``readout8_130`` (AT1):

.. list-table:: The ten worst setup paths, slow corner
   :header-rows: 1

   * - 
     - AT0, ``readout8`` 1.7
     - AT1, ``readout8_130``
   * - 1
     - -0.551 ns, kernel product, ``pt_q[14]`` to ``product_q_low[23]``
     - +0.037 ns, compare stage, ``integral_tone[0]`` to ``res_state``
   * - 2
     - -0.473 ns, kernel product, ``pt_q[14]`` to ``product_q_low[22]``
     - +0.078 ns, kernel product, ``u_weights.rdata[9]`` to ``product_i_high[22]``
   * - 3
     - -0.457 ns, compare stage, ``integral_tone[1]`` to ``res_state``
     - +0.127 ns, kernel product, ``u_weights.rdata[9]`` to ``product_i_high[23]``
   * - 4
     - -0.430 ns, kernel product, ``pt_q[14]`` to ``product_q_high[22]``
     - +0.206 ns, sum memory read, ``u_sum_i1`` bit 14
   * - 5
     - -0.385 ns, kernel product, ``pt_q[14]`` to ``product_q_high[23]``
     - +0.207 ns, sum memory read, ``u_sum_i1`` bit 3
   * - 6
     - -0.364 ns, averager write data, ``stage_first_shot[2]`` to ``u_sum_i0.write_data[31]``
     - +0.207 ns, sum memory read, ``u_sum_i1`` bit 10
   * - 7
     - -0.356 ns, kernel product, ``pt_i[4]`` to ``product_i_low[23]``
     - +0.207 ns, sum memory read, ``u_sum_i1`` bit 15
   * - 8
     - -0.332 ns, lane mixer, ``g_lane[4]`` ``sine[9]`` to ``mix_q[19]``
     - +0.208 ns, sum memory read, ``u_sum_i1`` bit 2
   * - 9
     - -0.304 ns, kernel difference, ``product_q_low[0]`` to ``term[32]``
     - +0.208 ns, sum memory read, ``u_sum_i1`` bit 13
   * - 10
     - -0.295 ns, lane mixer, ``u_capture.lane_i[71]`` to ``g_lane[3]`` ``mix_q[19]``
     - +0.208 ns, sum memory read, ``u_sum_i1`` bit 0

.. list-table:: Worst setup slack by class at 7.69 ns
   :header-rows: 1

   * - Class
     - AT0
     - AT1
   * - kernel product
     - -0.551 ns
     - +0.078 ns
   * - compare stage
     - -0.457 ns
     - +0.037 ns
   * - other (averager write data in AT0)
     - -0.364 ns
     - +0.486 ns
   * - lane mixer
     - -0.332 ns
     - +0.332 ns
   * - kernel difference
     - -0.304 ns
     - +0.509 ns
   * - sum memory read
     - -0.165 ns
     - +0.206 ns
   * - drain clock gate
     - -0.158 ns
     - +0.766 ns
   * - weight memory read
     - -0.057 ns
     - +0.278 ns
   * - result port, drain port
     - +2.571 ns, +1.557 ns
     - +2.469 ns, +1.472 ns

The sign-off's own setup figure for AT1 is +0.126 ns, better than the class report's +0.037 ns at the compare
stage. The sign-off extracts its own parasitics from the routed DEF, while the class report reads the flow's, and the
difference between the two was not traced further.

readout8_130 against readout8
-----------------------------

.. list-table:: ``readout8_130`` (AT1S, equal to S16) against ``readout8`` 1.7 (S15)
   :header-rows: 1

   * - Figure
     - ``readout8`` 1.7
     - ``readout8_130``
   * - ``clk``
     - 8.70 ns
     - 7.69 ns
   * - Cells synthesized; placed with spares, without them; registers
     - 32,291; 37,776, 37,376; 5,791
     - 32,504; 38,841, 38,441; 5,791
   * - Standard cell area, utilization of the free area
     - 686,549 um2, 55.9%
     - 695,786 um2, 56.7%
   * - Setup at the grade's period
     - +0.554 ns
     - +0.126 ns
   * - Hold at the fast and slow corners
     - +0.079 ns, +0.200 ns
     - +0.080 ns, +0.255 ns
   * - Power on the workload, typical corner
     - 32.94 mW
     - 35.31 mW (goal 37.2 mW)
   * - of which memories, clock tree, registers, logic
     - 4.85, 4.53, 13.98, 9.57 mW
     - 4.98, 4.97, 15.17, 10.19 mW
   * - Static drop, worst rail
     - 0.090%
     - 0.088%
   * - Worst broadcast and strobe fanout, routed
     - 15
     - 15
   * - Farthest register from a spare flop
     - 135.2 um
     - 137.1 um
   * - ``clk`` skew at the slow corner: ``make clock-tree``, sign-off
     - 0.146 ns, 0.150 ns
     - 0.194 ns, 0.188 ns
   * - ``clk`` insertion, mean at the registers: ``make clock-tree``, sign-off
     - 1.353 ns, 1.388 ns
     - 1.507 ns, 1.537 ns
   * - Scan chains on ``clk``, on ``ring_clk``
     - six of 706 and one of 705, 850
     - six of 706 and one of 705, 850
   * - Coverage, mutants
     - 100% and 99.7%, 29 of 30 and 19 of 20
     - 100% and 99.7%, 29 of 30 and 19 of 20

The power rises 7.2%, not the 13% of the clock, because the workload runs only 7.2% shorter at 7.69 ns (100.3 us
against 108.0 us). Its ring traffic is paced by ``ring_clk``, which does not change. The energy of each class on
the workload stays within 5% of ``readout8``'s: memories 500 against 524 nJ, clock tree 499 against 489 nJ,
registers 1,521 against 1,510 nJ and logic 1,022 against 1,034 nJ. We take the clock tree's and registers' small
rise to come from the 1,065 more cells placed, and the memories' small fall from their static share over the
shorter run; neither was split further. The insertion delay is 0.15 ns longer, and the two trees' structure was
not compared.

Sign-off
--------

S16 is ``make signoff THREADS=8`` from a fresh clone of the release commit into an empty build folder. It took
63 minutes (3,800 s), with the first three ``--release`` runs started beside its last checks, built all four
blocks, ran the sign-off command for the five configurations, and ran the project's own checks at every block,
which passed:

.. code-block:: text

   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8_130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout_short: 30 passed; not applicable: lock, frozen, levels, faults
   PASS utilization: 56.7% of 1227256 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/distance: largest 137.1 um (g_lane[3].u_lane.phase[9]$_DFF_P_, cluster 04) against 150.0 um
   PASS fanout: 430 registers within 24 loads, worst 15 at u_capture.lane_q[109]$_DFF_PP0_
   clock tree clk at slow: 4991 registers from 1.440 to 1.634 ns, mean 1.507 ns, skew 0.194 ns
   PASS lef compare: build/readout8_130/views/readout8_130.lef equals views/readout8.lef in all 2620 lines,
        apart from the macro's name on 4 lines
   PASS views library: readout, readout8, readout8_130 each named alone in GDS, abstract, models and netlist;
        1144 cells shared by name between pairs, all with equal shapes

S16a to S16e, ``signoff run signoff/NAME.toml --release`` for ``readout``, ``readout130``, ``readout8``,
``readout8_130`` and ``readout_short`` on S16's build, each with its own output folder, ended in SIGNOFF PASS with
nothing open:

.. code-block:: text

   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8_130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout_short: 30 passed; not applicable: lock, frozen, levels, faults

The record of ``readout8_130`` was written by a ``--record`` run on AT1's work build, whose stage digests equal the
committed sources and which S16 rebuilt equal. R19a to R19e then renewed the record of all five configurations with
``--record`` on S16's build, each in a copy of the release commit with its own output folder. Each ended in SIGNOFF
PASS, and the figures they wrote equal the committed ``runs/signoff.csv`` row for row, so the file did not change.

The other levels
----------------

S16's synthesized netlists, placed and routed DEF, final netlists, SPEF at every corner, abstracts, timing models,
constraints and spare lists of ``readout``, ``readout8`` and ``readout_short`` equal S15's by SHA-256, 46 files in
all, with the timing models compared under their unnumbered build names. Their GDS files differ only in their date
stamps (``scripts/gds_compare.py``). ``readout8_130``'s 17 files of S16 equal those of AT1's work build by SHA-256,
and its GDS and its renamed hand-off GDS differ only in their date stamps. The sign-off figures of the other four
configurations equal S15's: setup +1.212, +0.202, +0.554 and +0.717 ns, hold +0.072, +0.072, +0.079 and
+0.062 ns, 26.86, 29.24, 32.94 and 25.94 mW. ``make cosim`` keeps comparing ``readout`` and ``readout8`` with
release 1.7 (1c11290), and no RTL changed in this release.

The abstract
------------

``make lef-compare LEVEL=readout8_130`` compares ``views/readout8_130.lef`` with ``views/readout8.lef`` line by line
after reading the macro's name as ``readout8``. All 2,620 lines are equal: size, pins, their layers, shapes and
antenna figures, and the obstructions. Its bad input moves the first rectangle of ``adc_valid`` by one database
unit, and the compare fails on exactly that pin's two lines. CI runs both on the committed abstract, and
``make signoff`` runs the compare on the built one.

Not run, and open
-----------------

- ``readout8_130``'s skew is 0.194 ns by ``make clock-tree``, 6 ps under the bound. AT2's tree of buffers alone was
  worse, and no other tree was tried.
- ``readout8_130`` is signed off at 130 MHz only. A 115 MHz chip takes ``readout8``.
- Its co-simulation runs at 7.69 ns only, and ``readout8``'s at both periods covers the same RTL at 8.70 ns.
- The sign-off's own comparison of the netlist with the RTL rests 391 of 20,231 compare points on random cycles;
  ``make equiv LEVEL=readout8_130`` (AE1) proved the placed netlist equivalent in full.
- Survivor 31 stays open at every eight-lane and short-window draw, in ``tb/pending`` with a row for
  ``readout8_130``, since the testbench is locked for this release.
- ``readout_short``'s GDS shares 42 inner cell names of the kit's memories with the other parts, with other shapes,
  so ``make views-library`` leaves it out. Renaming them would change release 1.8's GDS, so the integration notes
  give the chip the step instead.
- The difference between the sign-off's setup figure and the class report's was not traced.
- The items carried from earlier releases stay open: DRC without the density rules, static drop with the chip's
  crossings as ideal sources, corner parasitics scaled from the nominal rules, and timing models without the
  ``-through`` and ``-to`` exceptions.
