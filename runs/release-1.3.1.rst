Release 1.3.1: the testbench's timed ring writes, runs S9, S9R and S9F
======================================================================

Release 1.3.1 is release 1.3's layout, RTL, constraints and views with a corrected testbench. In release 1.3
the 130 MHz grade was not signed off, because one run of the testbench failed at 7.69 ns for a reason of its
own (runs/release-1.3.rst). The fault was in the ring host's timed writes, and it could strike at 8.70 ns as
well. We corrected it on the testbench's side and signed both grades off on the same layout. S9 is
``make signoff THREADS=8`` from a fresh clone of the release commit into an empty build folder, and S9R and
S9F are ``signoff run signoff/readout.toml --release`` and ``signoff run signoff/readout130.toml --release`` on
S9's build, each with its own output folder. The release commit is caf4e25.

The failing case
----------------

The ring host sends one word a ring cycle (20 ns). For a timed write it holds the frame's last word until the
ring edge that falls within the write's slot of core cycles, and fails the run when that edge has passed. In
``+test=backpressure`` the host looks for an open 2-point window only after a random wait of its own, and then
queued the ``shots`` write for cycles 16 to 20 after the window's first cycle. The window could have opened up
to 14 cycles before, so the slot started as few as 2 cycles ahead, while the frame's three words take 50 to
70 ns, or 6.5 to 9.1 core cycles at 7.69 ns and 5.7 to 8.0 at 8.70 ns. The same fault sat in every caller that
queued a timed write without a check, although only ``backpressure`` met it. Release 1.3's testbench, run by
``make bench-counts-1.3`` with seed 1 at 7.69 ns:

.. code-block:: text

   BENCH FAIL at 26933300 ns, core cycle 3502, ring cycle 1347: bench: a timed ring write missed cycles 3499 to 3503
   BENCH FAIL at 69513300 ns, core cycle 9039, ring cycle 3476: bench: a timed ring write missed cycles 9036 to 9040

Seeds 1, 2, 3, 4, 6 and 8 fail in this way at 7.69 ns, as in S8F, and seeds 5 and 7 pass. At 8.70 ns all
eight pass.

The fix
-------

A timed write is now queued only while its slot can be reached. The host takes the words already queued and
any words held back after a reset, lets a timed word ahead wait for its own slot, and assumes the next ring
edge a full ring period away. The frame's last word is then taken ``T = (n + 3) * 20 ns + 10 ns`` from now at
the latest, which is at most ``floor(T / period) + 1`` core cycles, and this must not pass the slot's first
cycle. A slot that can no longer be reached moves to the same place in the next 2-point window (``shots``), the
next window (threshold flips, and the per-window threshold and phase increment, which move together), or the
next bank (bank settings). ``boundary`` runs one more window for each flip that moves, so all 60 flips still
land. The host still fails the run when a queued timed word misses its slot. A timed write asked for while the
host leaves random gaps between words now fails the run, since no bound holds then; no run does this. The
specification's Verification section states the rule, and the design review lists the fault as J1.

Each run counts the timed writes of each kind that land, move, or are withdrawn because the traffic stopped
while a write waited, and prints the counts at the end. A run fails when a kind that it plans never lands. The
ring clock's start after ``clk`` is the plusarg ``+ring_phase_ns``, 3.3 ns by default as before, so the sign-off
runs keep their clocks.

Both new checks fail on bad inputs, in two patched copies of the testbench that ``make bench-bad-input``
builds and runs (``tests/cases/timed_never_lands.patch`` and ``timed_with_gaps.patch``):

.. code-block:: text

   timed shots_boundary: 0 landed, 480 moved, 1 withdrawn
   BENCH FAIL at 141713300 ns, core cycle 16289, ring cycle 7086: bench: no timed shots_boundary write landed
   BENCH FAIL at 28353300 ns, core cycle 3259, ring cycle 1418: bench: a timed ring write was asked for while the ring host leaves random gaps

The diff by hunk
----------------

``git diff ee0dbfd -- tb/readout_tb.sv`` has 19 hunks, and nothing else in the testbench changed.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Hunk
     - Lines of 1.3
     - What it does
   * - 1
     - 6
     - removes the fixed ring phase ``RING_PHASE_NS``
   * - 2
     - 63
     - declares ``ring_phase_ns``
   * - 3
     - 103
     - the kinds of timed write, and per kind whether the run plans it and how many landed, moved and were
       withdrawn
   * - 4
     - 110
     - a queued word carries its kind
   * - 5
     - 218
     - clears the counts, and reads ``+ring_phase_ns`` with 3.3 ns as default
   * - 6
     - 238
     - starts ``ring_clk`` after ``ring_phase_ns``
   * - 7
     - 410
     - counts a timed word as landed when it is sent within its slot; the miss check above it is unchanged
   * - 8
     - 444
     - the words of ``ring_send`` carry no kind
   * - 9
     - 456
     - ``slots_reachable`` and ``word_presented``, the reach rule with its bound; ``ring_write_timed`` takes the
       kind
   * - 10
     - 576
     - the ``shots`` write of the backpressure traffic draws its value as before, and moves to a later 2-point
       window until its slot can be reached, or counts as withdrawn if the traffic stops
   * - 11
     - 632
     - ``wait_later_window``
   * - 12
     - 699
     - prints the counts of each planned kind in ``finish_run`` and fails a planned kind that never landed
   * - 13
     - 838
     - the stray words of the ring reset carry no kind
   * - 14
     - 953
     - ``boundary`` plans its threshold flips
   * - 15
     - 967
     - a flip that cannot be reached moves to the next window, and the run starts one more window
   * - 16
     - 1068
     - ``backpressure`` plans its ``shots`` writes
   * - 17
     - 1322
     - ``timing`` plans its six kinds
   * - 18
     - 1337
     - the per-window threshold and phase increment are checked together and move together
   * - 19
     - 1347
     - each bank setting keeps its offset from the bank start (-14 or 0 cycles) and moves to the next bank's
       start until it can be reached

Timed writes by kind
--------------------

Landed timed writes per run, seeds 1 to 8 on the RTL at the default phase, with moved writes in parentheses.
Release 1.3's testbench was counted with only the counting hunks applied (``make bench-counts-1.3``), and the
corrected one by ``make bench-seeds``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Kind (run)
     - 1.3's testbench, 8.70 ns
     - 1.3.1, 8.70 ns
     - 1.3.1, 7.69 ns
   * - ``shots`` at a 2-point shot boundary (``backpressure``)
     - 63 65 53 52 67 65 60 65, mean 61.3
     - 53 72 64 50 63 54 53 53 (13 to 39), mean 57.8
     - 50 51 63 51 59 50 50 74 (18 to 38), mean 56.0; one withdrawn for seed 6
   * - threshold flip at a window boundary (``boundary``)
     - 60 each
     - 60 each (3)
     - 60 each (15)
   * - per-window threshold and phase increment (``timing``)
     - 8 and 8 each
     - 8 and 8 each
     - 8 and 8 each
   * - window length 14 cycles before a bank start, ``shots`` at a bank start, tone count 14 cycles before a
       bank start, window length at a bank start (``timing``)
     - 1 each
     - 1 each
     - 1 each

No kind drops by a quarter. The ``shots`` writes drop by 6% on average at 8.70 ns and by 9% at 7.69 ns, and by
23% at most in one run (seed 6 at 7.69 ns, 65 to 50). The reason is that a moved write waits for the next
window, and the run has a fixed 480 windows for its writes. The old host also queued many writes late and still
landed them, because the 5-cycle slot and the actual ring phase left room that the worst case does not, so
the rule moves writes at 8.70 ns too. Every other kind lands as often as before.

Probe and seeds
---------------

``make bench-probe`` ran ``backpressure``, ``random``, ``boundary`` and ``timing`` at 8.70 and 7.69 ns with
``ring_clk`` starting 0, 5, 10 and 15 ns after ``clk`` and seeds 1 to 8, 256 runs, and all passed. The model
checks the 12-cycle bound from a ring write to the staging copy on every register write of these runs. The
``shots`` writes landed 39 to 67 times a run (14 to 36 moved, two withdrawn in all), every flip landed, and
``timing`` landed all its writes without a move at every phase. ``make bench-seeds`` ran every test with seeds
1 to 8 at both periods and the twelve sign-off runs at both, 200 runs, and all passed. The twelve sign-off runs
take 4.6 s at 7.69 ns and 4.2 s at 8.70 ns.

.. code-block:: text

   0 of 256 runs failed          (make bench-probe)
   0 of 200 runs failed          (make bench-seeds)
   6 of 8 backpressure runs at 7.69 ns miss a timed write   (make bench-counts-1.3)

Sign-off
--------

S9 took 41.8 minutes on 8 threads from the fresh clone to the last check. It built the layout once, ran both
configurations side by side and then the project's own checks, and the make exited 0. Lines from its log, the
115 MHz grade first:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 509 s
   PASS  drc          3 of 3 items passed, 2196 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 399 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

S9R and S9F ran on S9's build, each into its own output folder:

.. code-block:: text

   signoff 1.6d: readout (block, ihp-sg13g2); logs in build/signoff-release
   PASS  bench        16 of 16 items passed, 118 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  drc          3 of 3 items passed, 944 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults

   signoff 1.6d: readout130 (block, ihp-sg13g2); logs in build/signoff-release130
   PASS  bench        16 of 16 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  drc          3 of 3 items passed, 939 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

Both release runs passed every group with nothing open, as ``tb/pending`` is empty. As in S8R and S8F, the
release runs leave out the kit's extra DRC rules at this size. S9's DRC, which took 2,196 s and has no such
note, passed.

Release 1.3 against 1.3.1, from S8, S8F and S9:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 115 MHz (S8)
     - 1.3 at 130 MHz (S8, S8F)
     - 1.3.1 at 115 MHz (S9)
     - 1.3.1 at 130 MHz (S9, S9F)
   * - Verdict, and at the release bars
     - PASS, PASS
     - OPEN, FAIL on ``tb/pending``
     - PASS, PASS
     - PASS, PASS
   * - Testbench runs passing
     - 12 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - Gate-level runs (synthesized and routed)
     - passed
     - failed on ``backpressure``
     - 24 of 24
     - 24 of 24
   * - Line and branch coverage
     - 100% and 99.7%
     - not run
     - 100% and 99.7%
     - 100% and 99.7%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - not run
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Setup, slow corner
     - +1.085 ns
     - +0.075 ns
     - +1.085 ns
     - +0.075 ns
   * - Hold, both corners and modes
     - +0.072 ns
     - +0.072 ns
     - +0.072 ns
     - +0.072 ns
   * - Power, and static drop
     - 34.59 mW, 0.102%
     - 38.35 mW, 0.114%
     - 34.59 mW, 0.102%
     - 38.35 mW, 0.114%
   * - Bench figures (latency, shot interval, overruns)
     - 15, 16, 0
     - 15, 16, 0
     - 15, 16, 0
     - 15, 16, 0

The record check passed 20 of 20 at both grades against the rows that X5 wrote, so the rows were not renewed:
the bench's figures come from ``workload``, which has no timed writes, and did not move.

The layout is release 1.3's
---------------------------

Since release 1.3 no file of the RTL, constraints, flow, settings, scripts of the layout, sign-off
configurations, ``design*.json`` or ``tools/`` has changed. ``git diff ee0dbfd`` lists only the testbench and its
pending list, the testbench's targets and patches, the GDS comparison's target and script, the documents and the
run records. S9's build equals S8's:

.. list-table::
   :header-rows: 1

   * - File of the build
     - S8 and S9
   * - synthesized netlist, routed DEF, final netlist, SPEF (nominal, slow and fast)
     - equal SHA-256
   * - LEF, Liberty of both corners, spare list
     - equal SHA-256, and equal to the committed ``views/`` (``[[rebuilt]]`` in both grades' sign-off)
   * - SDC of both grades and of shift
     - equal SHA-256
   * - routed GDS (``6_final.gds`` and ``views/readout.gds``)
     - 4,263,041 records each; all equal but the 388 date stamps of the library and its cells, which each GDS
       merge writes from the clock (``make gds-compare``)

``make gds-compare`` compares the GDS record by record apart from those stamps, and was seen to fail on a copy
with one point moved by one database unit (``make gds-compare-bad-input``).

Not run
-------

- Gate-level simulation of the probe's phases: the probe runs on the RTL, and the gate-level runs of sign-off
  use the default phase.
- Seeds beyond 1 to 8 and phases other than 0, 5, 10, 15 and 3.3 ns.
- Releases 1.0 to 1.3 were not rebuilt; their commits have not changed.
- The kit's extra DRC rules in the release runs, which the sign-off command leaves out at this size (S9's DRC has
  no such note).
- CI runs neither the probe nor the seed runs; it runs the sign-off bench of both grades.
