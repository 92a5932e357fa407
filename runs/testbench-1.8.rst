Testbench 1.8: the 32-point level, runs T1 to T18
==================================================

``readout_short`` is the block with six lanes and windows of at most 32 points on 256-word memories (the
specification, Window depth). The testbench and the model now run it from the same files as ``readout`` and
``readout8``: under the define ``READOUT_SHORT`` the dut is ``readout_short`` and the model works at 32 points, with
``window_length`` reset to 32 and clamped at 32, ``block_id`` 0x5306, and weight writes to points 32 to 63 served
with no effect. Every weight load of every run also writes points 32 to 63, so each run checks that those writes
change nothing.

The first runs at 32 points found a fault in the RTL. After a reset, ``window_length`` reads back 64 at
``readout_short``, where its reset value is 32. The ring node's read-back copy is loaded with a constant 64 on
``settings_clear`` (``rtl/ring_node.sv``, line 296, ``window_length_copy <= 7'd64``), while the core's copy takes
``POINTS``. The windows themselves run at 32 points, so only the read-back is wrong. ``illegal`` reads the register
before it writes it and ``invalid_flag`` reads it after its core reset, and both fail at every seed:

.. code-block:: text

   BENCH FAIL at 983300 ns, core cycle 113, ring cycle 50: read of 010: low half 0040, expected 0020
   BENCH FAIL at 1003300 ns, core cycle 115, ring cycle 51: read of 010 gave 00000040, expected 00000020
   BENCH FAIL at 1023300 ns, core cycle 118, ring cycle 51: window_length after the reset reads 64, expected 32

We left the RTL as it is. ``illegal`` now reads the register first with a message of its own, and the two runs
stand in ``tb/pending``. Because two sign-off runs fail, the sign-off's coverage and mutant checks cannot run at
``readout_short`` (they need every run to pass with no mutant on). To see what the testbench catches there, we
ran them on a copy of the RTL outside the repository with that one line reading ``7'(POINTS)`` (T5): lines 100%,
branches 99.4%, mutants 29 of 30 and 19 of 20. These figures are estimates for the corrected design, not a sign-off
of the present one.

The committed sign-off configuration of ``readout_short`` cannot be read either. It includes
``signoff/readout_short_feed_points.toml``, which ``make feed-points`` writes from the routed layout and which is not
in the repository (T1). Our ``readout_short`` sign-off runs therefore use a configuration outside the repository
that includes the same limits, common settings and design file, without the feed points, which only the IR-drop
check reads.

Checks at the window depth
--------------------------

``boundary`` now ends with ``window_length`` written at 0, 1, 2, 31, 32, 33, 64 and 127. Each value is read back and
compared with the clamp (2 to the depth), and the window length in the next frame's header is compared with it
too. It then writes the weights of points 0, 31, 32 and 63 of tones 0, 5 and 7 in ascending order and runs two banks
at the depth. At 32 points a write to point 32 or 63 that took effect would land on point 0 or 31 of the same tone
after that point's own write, and the model would see it in the integrals. Tone 7 has no lane at six lanes, so its
writes only show that they disturb nothing.

``random``, ``boundary``, ``backpressure``, ``weights``, ``ties`` and ``invalid_flag`` must now check the results and
the frame of a window at the depth, at every level, or they fail. ``random`` adds one-shot banks at the depth when
its random phases did not reach it, ``backpressure`` ends with windows at the depth under random ``drain_ready``,
and ``ties`` adds one bank at the depth after its plan at 64 points. Over 32 points no integral saturates (at most
``2**31 - 2**15``), so at ``readout_short`` the ties plan runs on 32-point windows and gives its full-scale windows a
tie and a neighbour at the largest integrals instead of the cases at the limits.

Each new check was seen to fail on a broken copy (``make bench-short-bad-input``, T6):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Broken copy (``tests/cases``)
     - Run
     - First failure of its kind
   * - ``window_length_clamp_64``
     - ``boundary``
     - ``window_length written as 33 reads 33, expected 32``
   * - ``block_id_depth_lost``
     - ``workload``
     - ``block_id reads 5206``
   * - ``weight_past_depth_taken``
     - ``boundary``
     - ``tone 0 integral is 3595896, expected -8630407``
   * - ``window_length_reset_64``
     - ``invalid_flag``
     - ``drain header of bank 0 is 0000_0001_0000_4060, expected 0000_0001_0000_2060``
   * - ``weights_short_of_depth`` (testbench)
     - ``weights``
     - ``bench: the run checked no window of 32 points, its results and its frame``

Runs
----

The sign-off runs are at 8.70 ns. Figures of the workload are the last tone's latency, the largest interval
between 2-point shots and the banks dropped with ``drain_ready`` high at one shot a bank (two at eight lanes).

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - Run
     - Command
     - Result
     - Figures
   * - T1
     - ``signoff run signoff/readout_short.toml --only bench,coverage,mutants --out /var/cache/tb18-signoff``
     - error
     - ``SIGNOFF ERROR``: ``signoff/readout_short_feed_points.toml`` missing
   * - T2
     - the same with the configuration without feed points
     - open
     - bench 14 of 16 items (10 of 12 runs, ``illegal`` and ``invalid_flag`` open); coverage and mutants open, not
       run; latency 15 cycles, shot interval 16, 0 dropped
   * - T3
     - ``make bench-seeds LEVEL=readout_short``
     - fail
     - 82 of 100 pass; the 18 failures are ``illegal`` and ``invalid_flag`` at every seed, all on the read-back of
       0x010
   * - T4
     - every test at seed 1 at ``readout`` and ``readout8``, while the testbench was changed
     - pass
     - 22 of 22
   * - T5
     - T2's checks on a copy of the RTL with ``window_length_copy`` reset to ``POINTS``
     - pass
     - 12 of 12 runs; lines 100%, branches 99.4%; mutants 29 of 30 and 19 of 20, survivors 31 and 101
   * - T6
     - ``make bench-short-bad-input``
     - pass
     - 5 of 5 broken copies fail as required
   * - T7
     - ``make cosim`` (against release 1.7, 1c11290)
     - pass
     - 196 of 196 runs at ``readout`` and 196 of 196 at ``readout8``; 13,871,364 and 15,106,101 edges compared, 0
       differences; 2 min 36 s
   * - T8
     - ``make cosim-bad-input``
     - pass
     - 3 of 3 runs report the inverted ``res_state`` (3, 7 and 23 differences)
   * - T9
     - ``make cosim LEVEL=readout_short`` (against 039fe49)
     - fail
     - 98 runs, 6,585,211 edges, 0 differences; the testbench fails the 18 runs of T3
   * - T10
     - ``signoff run signoff/readout.toml --only bench,coverage,mutants``
     - pass
     - 16 of 16; lines 100%, branches 99.7%; mutants 30 of 30 and 20 of 20 (two set aside by rule and redrawn);
       latency 15, shot interval 16, 0 dropped
   * - T11
     - ``signoff run signoff/readout8.toml --only bench,coverage,mutants``
     - pass
     - 16 of 16; lines 100%, branches 99.7%; mutants 29 of 30 and 19 of 20, survivors 31 and 101; latency 17,
       shot interval 16, 0 dropped
   * - T12
     - ``make mutant-equiv`` and ``mutant-equiv-bad-input`` at ``LEVEL=readout_short`` and ``readout8``
     - pass
     - EQUIVALENT (exit 0) and NOT-EQUIVALENT (exit 1) at both levels
   * - T13
     - ``make bench-bad-input`` and ``kernel-spacing-bad-input``, with the patches rebased
     - pass
     - both timed-write faults reported; each spacing assertion stops 3 of 3 runs
   * - T14
     - ``make bench-seeds`` at ``readout`` and ``readout8``
     - pass
     - 0 of 200 failed at each level
   * - T15
     - ``make bench-probe LEVEL=readout_short``
     - pass
     - 0 of 128 failed; shots 1892 landed, 870 moved, 2 withdrawn; flips 1920/112/0; every timing kind landed in
       every run
   * - T16
     - ``make bench-mutants`` at ``readout`` and ``readout_short``
     - pass
     - ``readout``: the four survivors survive, 18 and 19 of the review draws caught; ``readout_short``: every
       patch is caught, but only by the two runs of T3 apart from 19 (``resets``)
   * - T17
     - ``make mutant-invariants`` and ``mutant-invariants-bad-input``
     - pass
     - both properties proved, both bad inputs fail
   * - T18
     - ``signoff run ... --only design`` at ``readout_short`` (T2's configuration) and ``readout``
     - pass
     - 14 of 14 at each

The sign-off's time for the twelve runs on the RTL was 3.95 s at ``readout`` (T10), 4.49 s at ``readout8`` (T11)
and 2.53 s at ``readout_short`` (T5), well inside its 40 s.

Before and after, at the sign-off's bench, coverage and mutant checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench 1.7 (U12 to U15)
     - Testbench 1.8
   * - ``readout``
     - 12 of 12 runs; 100% and 99.7%; 30 of 30 and 20 of 20
     - the same (T10)
   * - ``readout8``
     - 12 of 12 runs; 100% and 99.7%; 28 of 30 and 19 of 20
     - 12 of 12; 100% and 99.7%; 29 of 30 and 19 of 20 (T11)
   * - ``readout_short``
     - not run
     - 10 of 12 runs, coverage and mutants blocked (T2); 29 of 30 and 19 of 20 on the corrected copy (T5)

The RTL of 039fe49 changed the text of the RTL, so the draws at ``readout8`` have new numbers. Its survivors are
31 (``u_serializer.pt_valid`` never reset, open since release 1.5) and 101, which is the change that testbench 1.7
called 100 (``point_done_copy`` inverted as the condition of ``weight_tone_count``). ``readout_short``'s draw on the
corrected copy left the same two. The proof unit of ``make mutant-equiv`` now takes ``POINTS``, and 101 is proved to
change no output at 32 points and six lanes as well (T12).

Four patches under ``tests/cases`` no longer applied: ``timed_never_lands`` and ``timed_with_gaps`` to the testbench
(already so at release 1.7), and ``seven_sample_points`` and ``drain_read_point_kept`` to the RTL since 039fe49. So
``make bench-bad-input`` and ``kernel-spacing-bad-input`` stopped at the patch, and ``bench-mutants`` stopped at
mutant 7. All four are rebased with the same change, and T13 and T16 pass with them.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - File
     - Hunk (new lines)
     - What and why
   * - ``tb/readout_tb.sv``
     - +12
     - ``POINTS``, 32 under ``READOUT_SHORT`` and 64 otherwise, so that every run sizes its windows by the level
   * - ``tb/readout_tb.sv``
     - +46
     - ``readout_short`` as the dut under ``READOUT_SHORT``
   * - ``tb/readout_tb.sv``
     - +164, +254
     - the flag ``reach_depth`` and its reset value
   * - ``tb/readout_tb.sv``
     - +276
     - the model is built with the depth
   * - ``tb/readout_tb.sv``
     - +847 (``finish_run``)
     - prints the deepest window checked and the writes past the depth, and fails a run that must reach the depth
       and did not
   * - ``tb/readout_tb.sv``
     - +882, +887 (``read_block_id``)
     - ``block_id``'s high byte must be 0x52 at 64 points and 0x53 at 32
   * - ``tb/readout_tb.sv``
     - +1020, +1026 (``test_workload``)
     - windows at the depth, then the 2-point windows as before
   * - ``tb/readout_tb.sv``
     - +1066, +1112, +1115, +1127 (``test_random``)
     - must reach the depth; one-shot banks at the depth with ``drain_ready`` high when the random phases did not
   * - ``tb/readout_tb.sv``
     - +1132, +1168, +1176, +1178, +1185 (``test_boundary``)
     - the bank-start windows go to the depth instead of 64, the run must reach it, and ends with
       ``boundary_depth``
   * - ``tb/readout_tb.sv``
     - +1192 (``boundary_depth``)
     - new: finishes a bank under way, writes ``window_length`` at 0, 1, 2, 31, 32, 33, 64 and 127 with read-back
       and header checks, then the weights of points 0, 31, 32 and 63 of tones 0, 5 and 7, two banks at the depth,
       ``weights_dropped`` at 0 and the count of writes past the depth (6 at 32 points, 0 at 64)
   * - ``tb/readout_tb.sv``
     - +1332, +1365 (``test_backpressure``)
     - must reach the depth; ends with windows at the depth, every lane active, under random ``drain_ready``
   * - ``tb/readout_tb.sv``
     - +1378 (``test_weights``)
     - windows at the depth instead of 64, and must reach it
   * - ``tb/readout_tb.sv``
     - +1467 (``test_table``)
     - windows at the depth instead of 64 (256 samples still cover every table index at an odd step)
   * - ``tb/readout_tb.sv``
     - +1517 (``test_illegal``)
     - reads ``window_length`` before any write and compares it with the depth, which gives the fault above a
       message of its own
   * - ``tb/readout_tb.sv``
     - +1594, +1596 (``test_illegal``)
     - the ``ignored_strobes`` limit runs on windows at the depth
   * - ``tb/readout_tb.sv``
     - +1722
     - ``TIES_AT_LIMITS`` and ``TIES_POINTS``: 34 points with the cases at the limits at 64, the depth without
       them at 32
   * - ``tb/readout_tb.sv``
     - +1815, +1831 (``ties_kind``)
     - without limits, a full-scale window takes a tie or its neighbour, and a mixed window a tie
   * - ``tb/readout_tb.sv``
     - +1890, +1899, +1931 (``test_ties``)
     - must reach the depth; at 32 points the full-scale integrals must lie inside the limits with the right sign,
       and the plan need not hold the cases at the limits
   * - ``tb/readout_tb.sv``
     - +2045 (``test_ties``)
     - prints the window length of the plan, and at 64 points adds one bank at the depth on random weights and
       samples
   * - ``tb/readout_tb.sv``
     - +2187 (``flag_core_reset``)
     - the first bank after the reset is as long as the depth, its reset value
   * - ``tb/readout_tb.sv``
     - +2304 (``test_invalid_flag``)
     - must reach the depth
   * - ``tb/readout_model.sv``
     - +127, +137, +153, +155
     - ``clamp_setting`` and ``setting_reset_value`` take the depth: ``window_length`` resets to it and is clamped
       at it
   * - ``tb/readout_model.sv``
     - +258, +285, +360, +365, +367, +386
     - the model's depth, the count of writes past it and the deepest window checked and drained, set in ``new``
   * - ``tb/readout_model.sv``
     - +403, +444, +565, +1048, +1082, +1179, +1188
     - every reset value and clamp of a setting, in the core and in the read-back copies, at the model's depth
   * - ``tb/readout_model.sv``
     - +539 (``core_write``)
     - a weight write past the depth is counted and changes no weight, no queue timing and no
       ``weights_dropped`` bound
   * - ``tb/readout_model.sv``
     - +808, +873
     - the deepest window whose results were checked, and the deepest frame drained
   * - ``tb/readout_model.sv``
     - +1237, +1239, +1249
     - ``block_id`` expected at 0x5200 or 0x5300 plus the lanes, by the depth
   * - ``tests/bench_probe.mk``
     - file list, probe, seeds
     - ``readout_short``'s file list is derived from ``tb/readout_tb.f`` with the 256-word wrappers and kit models;
       the probe and the seeds run it at 8.70 ns alone; ``make -n`` of every existing target at ``readout`` and
       ``readout8`` is unchanged
   * - ``tests/bench_probe.mk``
     - ``bench-short-bad-input``
     - new target of T6
   * - ``tests/mutants.mk``
     - runs, defines, file list
     - ``bench-mutants`` takes the level's runs, define, wrapper and file list
   * - ``tests/cosim.mk``
     - reference, levels
     - release 1.7 for ``readout`` and ``readout8``; ``LEVEL=readout_short`` against 039fe49
   * - ``tests/cases``
     - five new patches, four rebased, the proof unit
     - T6, T13 and T12
   * - ``tools/mutants.mk``, ``tools/unit_synth.tcl``
     - ``POINTS``
     - the unit's synthesis and reference take the depth (T12)

After the fix
-------------

The ring node's copy now resets to ``7'(POINTS)`` (commit 3eeac5f), and the synthesized netlists of ``readout`` and
``readout8`` stay equal to release 1.7's by SHA-256. The feed points of ``readout_short`` were written from its routed
layout, so its committed configuration is read. The sign-off of the work build H7 (run H7S, every check) then gave
at ``readout_short``:

.. list-table::
   :header-rows: 1

   * - Check
     - H7S
   * - bench
     - 12 of 12 runs pass; latency 15 cycles in every shot, one 2-point shot every 16 cycles, 0 banks dropped
   * - coverage
     - lines 100%, branches 99.4%
   * - mutants
     - 29 of 30 and 19 of 20 caught, survivors 31 and 101; 101 is proved to change no output (T12)
   * - gatesim
     - 24 of 24 on the synthesized netlist

The rows of the fault in ``tb/pending`` are gone, and ``readout_short``'s survivor 31 stays there beside
``readout8``'s.

Open and not run
----------------

- Survivor 31 stays open at every level.
- The co-simulation of ``readout_short`` compares it with the RTL that brought it in, which is today's RTL, so it
  shows no difference by construction until the RTL changes. Release 1.7 has no 32-point level to compare with.
- The weight checks of ``boundary_depth`` were not seen to fail on their own: with a write past the depth taken,
  every run fails first at its weight load, which also writes points 32 to 63.
- ``weights_dropped`` for a write past the depth is checked only with the weight queue below full. At six lanes the
  queue never fills, so a count of such a write in a full queue cannot be reached.
- At ``readout_short``, ``make bench-mutants`` shows every patch caught by the two failing runs, so its verdicts say
  nothing there apart from mutant 19 (``resets``).
- Not run: gate-level runs and the power figure of the workload (they need synthesis and the layout), ``make
  bench-probe`` at ``readout`` and ``readout8``, ``make bench-counts-1.3``, and ``make mutant-proofs`` at
  ``readout_short`` beyond the equivalence of T12.
