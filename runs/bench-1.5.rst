Testbench of release 1.5 at six and eight tone lanes, runs B8-1 to B8-15
==========================================================================

Release 1.5 adds ``readout8``, the block's RTL at ``TONES = 8`` behind the wrapper ``rtl/readout8.sv``, with the
same ports. One testbench serves both levels. With ``READOUT8`` defined, as ``design8.json`` asks, the dut is
``readout8``, and otherwise ``readout``. The testbench reads the lane count from ``block_id`` as before, and both
design files list the same twelve runs.

At eight lanes the workload runs all eight tones, so the last result comes 17 cycles after a window's last sample
(10 + t for tone 7). With ``drain_ready`` high a drain of ``T`` tones and ``W`` points is busy ``T*W + 2`` cycles,
and the next bank completes ``8*W*S`` cycles after the last one. One shot a bank is therefore enough up to seven
active tones, and eight need two, whatever the window length. A 2-point bank at eight tones drains in 18 cycles
and, at two shots, completes every 32. Every run that set one shot a bank with back-to-back windows now takes this smallest
count from a function of the testbench (``smallest_shots``), which gives 1 at six lanes. The weight queue follows
the other rate rule: at eight active tones the kernel reads on every cycle of back-to-back windows, so the first
four writes wait in the queue and every later one is dropped, while at six active tones none may be dropped.

We wanted the six-lane runs to stay as they were. All 176 six-lane runs of ``make bench-seeds`` (every test, seeds
1 to 8, both periods) were repeated in a scratch build with a hash of every port on every edge of both clocks.
175 show the same ports as release 1.4's testbench. The one that differs is ``random`` with seed 8 at 8.70 ns,
which never gave tone 5 a result and now ends with two more windows at ``tone_count = TONES`` (166 windows
before, 168 after). Its sign-off seeds 1 and 2 reach every lane and are unchanged.

Changes
-------

Line numbers are those of release 1.4's file. "Same" means the six-lane runs show the same ports in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Hunk
     - Change
     - Six-lane runs
   * - 34
     - The dut is ``readout8`` when ``READOUT8`` is defined, else ``readout``, with one port list.
     - same
   * - 144, 228, 293
     - Results are counted per lane (``lane_results``) at each core edge, and ``every_lane`` says whether a run
       must reach them all.
     - same
   * - 571
     - ``smallest_shots(T, W)``, the fewest shots a bank at which no bank is dropped with ``drain_ready`` high.
     - same
   * - 586
     - The workload's register traffic writes a threshold in place of a weight above six active tones, so that
       ``weights_dropped`` is still checked to be 0 at eight.
     - same
   * - 637
     - The timed ``shots`` writes of ``backpressure`` draw 1 to 3 above the smallest count (2 to 4 at eight
       tones).
     - same (1 to 3)
   * - 802
     - A run fails when a lane gave no result, unless the run cleared ``every_lane``.
     - same, one check more
   * - 971
     - The workload runs every lane (6 or 8 tones) at the smallest shot count, which also serves its 64-point
       windows.
     - same
   * - 1004
     - The workload fails unless the last tone's latency is exactly ``10 + TONES - 1`` cycles, 2-point shots come
       every 16 cycles and ``overruns`` reads 0.
     - same, three checks more
   * - 1043
     - ``random`` adds windows at ``tone_count = TONES`` when none of its phases reached the last lane.
     - same for the sign-off seeds; seed 8 at 8.70 ns gains two windows
   * - 1053
     - ``boundary`` flips thresholds on 2-point windows at the smallest shot count.
     - same
   * - 1113
     - ``resets`` keeps six active tones and checks every lane only where that is all of them.
     - same
   * - 1177
     - ``backpressure`` starts at the smallest shot count.
     - same
   * - 1213
     - ``weights`` uses the smallest count for its 64-point banks. At eight lanes its load starts after the
       first frame, when the kernel reads on every cycle.
     - same
   * - 1240
     - At eight lanes ``weights_dropped`` must read 508 after that load (512 writes less the 4 queued). Above
       six lanes a second load of new weights runs at six active tones and must drop none.
     - same
   * - 1505
     - ``timing`` runs its 2-point windows at the smallest shot count.
     - same
   * - 1605, 1614
     - In ``ties`` tone 6 takes the small-level kinds one step later. By its number it would keep the threshold
       -2,147,483,648 from window 8 to window 9, which the plan forbids (B8-3).
     - same (no tone 6)
   * - 1715
     - ``ties`` runs at the smallest shot count for 34-point windows.
     - same
   * - 2061, 2125
     - ``invalid_flag`` runs every lane. Its dropped-bank cases take the smallest shot count for 8-point banks,
       since at one shot the refill would complete while the host still drains the frame that the drop held
       up.
     - same
   * - 
     - ``design8.json`` is unchanged. The sign-off command takes its ``"defines": ["READOUT8"]`` as it stands and
       builds the testbench with ``-DREADOUT8``.
     - 

Runs
----

B8-1 to B8-8 led to the changes above, and B8-9 to B8-15 are on the final testbench (B8-11 to B8-15 ran before
a last edit that changed one comment). "Scratch" runs were built in a folder outside the repository from the
same sources. A bench time includes building the testbench, so it varies with the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - Command
     - Result
   * - B8-1
     - ``signoff run signoff/readout8.toml --only design,bench --out build/tb8-base``, release 1.4's testbench
     - bench FAIL: ``readout8 must stand once, as dut; found: none``
   * - B8-2
     - ``signoff run signoff/readout.toml --only design,bench --out build/tb6-base``, release 1.4's testbench
     - PASS, latency 15 and 15, interval 16, overruns 0, bench 34 s (4.6 s of simulation)
   * - B8-3
     - ``signoff run signoff/readout8.toml --only design,bench --out build/tb8-bench``, first change
     - ``ties`` FAIL: ``the threshold of tone 6 stays at -2147483648 from window 8 to 9``
   * - B8-4
     - scratch: every test, seeds 1 to 8, 8.70 and 7.69 ns, at both levels (352 runs)
     - 2 FAIL: ``tone 5 gave no result`` (``random``, seed 8, six lanes) and ``tone 7 gave no result``
       (``random``, seed 1, 7.69 ns, eight lanes)
   * - B8-5
     - ``signoff run signoff/readout8.toml -j 4 --only bench,coverage,mutants --out build/tb8-cov``
     - 100% lines, 99.69% branches, mutants 28 of 30 and 19 of 20 (survivors 22, 31 and 100)
   * - B8-6
     - ``signoff run signoff/readout.toml -j 4 --only bench,coverage,mutants --out build/tb6-cov``
     - 100% lines, 99.69% branches, mutants 30 of 30 and 20 of 20
   * - B8-7
     - scratch: the sign-off command's mutant bench of ``readout8`` around the changed testbench, with
       ``+signoff_mutant=22``, 31 and 100
     - 22 fails ``weights`` (``tone 0 integral is 61088653, expected 72498581``). 31 and 100 pass, with the
       same port hash as no mutant in 176 of 176 runs each
   * - B8-8
     - scratch: RTL copy with ``pt_valid`` out of the core reset and the kernel's assertions removed,
       ``resets`` and ``invalid_flag``, seeds 1 to 8, both periods
     - 64 core resets while ``pt_valid`` was high, ports the same as the RTL in 32 of 32 runs
   * - B8-9
     - ``signoff run signoff/readout8.toml -j 4 --only design,bench --out build/tb8-bench``
     - PASS, latency 17 and 17, interval 16, overruns 0, bench 37.8 s (5.9 s of simulation)
   * - B8-10
     - ``signoff run signoff/readout.toml -j 4 --only design,bench --out build/tb6-bench``
     - PASS, latency 15 and 15, interval 16, overruns 0, bench 35.7 s (4.6 s of simulation)
   * - B8-11
     - ``signoff run signoff/readout8.toml -j 4 --only bench,coverage,mutants --out build/tb8-cov``
     - 100% lines (731 of 731), 99.69% branches (324 of 325), mutants 29 of 30 and 19 of 20
   * - B8-12
     - ``signoff run signoff/readout.toml -j 4 --only bench,coverage,mutants --out build/tb6-cov``
     - 100% lines (731 of 731), 99.69% branches (324 of 325), mutants 30 of 30 and 20 of 20
   * - B8-13
     - scratch: the twelve sign-off runs at 8.70 ns on twelve bad inputs (next table)
     - each caught as planned
   * - B8-14
     - scratch: as B8-4, on the final testbench
     - 352 of 352 pass, 175 of 176 six-lane runs with release 1.4's ports
   * - B8-15
     - ``make cosim THREADS=4``
     - 0 of 196 runs failed, each with BENCH PASS and no difference from release 1.3.1's RTL (caf4e25)
       on any edge, in 1 min 41 s

The branch that no run reaches is the same at both levels, ``rtl/reset_sync.sv:21``, so both have release 1.4's
324 of 325, which its record rounds to 99.7%.

.. list-table:: Release 1.4's testbench against release 1.5's
   :header-rows: 1

   * - Figure
     - ``readout``, 1.4 (B8-2)
     - ``readout``, 1.5 (B8-10, B8-12)
     - ``readout8``, 1.4 (B8-1)
     - ``readout8``, 1.5 (B8-9, B8-11)
   * - Bench
     - PASS
     - PASS
     - FAIL (no dut)
     - PASS
   * - Latency of the last tone (max, min)
     - 15, 15
     - 15, 15
     - 
     - 17, 17
   * - Shot interval, 2-point windows
     - 16
     - 16
     - 
     - 16
   * - Overruns with ``drain_ready`` high
     - 0
     - 0
     - 
     - 0 at 2 shots a bank
   * - Lines, branches
     - 100%, 99.69%
     - 100%, 99.69%
     - 
     - 100%, 99.69%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 
     - 29 of 30, 19 of 20
   * - Simulation time of the twelve runs
     - 4.6 s
     - 4.6 s
     - 
     - 5.9 s

Bad inputs
----------

Each new or extended check was seen to fail once, on a copy of the RTL or of the testbench in a scratch folder.
The copies of the testbench are made wrong on purpose, so that each one trips exactly one check.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 40

   * - Bad input
     - Level
     - Runs that fail
     - First failure
   * - every result one cycle late (latency 18 for tone 7)
     - 8
     - 12 of 12
     - ``missing result of tone 0 ... (latency 10)``
   * - the same (latency 16 for tone 5)
     - 6
     - 12 of 12
     - ``missing result of tone 0 ... (latency 10)``
   * - tone 7's result alone one cycle late (latency 18)
     - 8
     - 12 of 12
     - ``missing result of tone 7 ... (latency 17)``
   * - tone 7 compares with ``>=``
     - 8
     - ``ties``
     - ``tone 7 state is 1 for integral -2147483648 and threshold -2147483648``
   * - bit 0 of tone 7's integral inverted
     - 8
     - 12 of 12
     - ``tone 7 integral is -16604607, expected -16604608``
   * - the same
     - 6
     - none (no tone 7)
     - 
   * - tone 7's Q sums raised by one on every write
     - 8
     - 12 of 12
     - ``drain word 449 of bank 0 (tone 7, point 0) ... is fffff4b8ffffd513, expected fffff4b6ffffd513``
   * - weight queue of 3 entries
     - 8
     - ``weights``
     - ``weights_dropped after a load at eight active tones reads 509, expected 508``
   * - testbench with one shot a bank everywhere
     - 8
     - ``workload``, ``invalid_flag``
     - ``162 banks dropped with drain_ready high at 1 shots a bank``, and ``a dropped bank between two flagged
       banks (bank 48 sent 0 times)``
   * - testbench whose ``boundary`` runs ``TONES - 1`` tones
     - 8
     - ``boundary``
     - ``bench: tone 7 gave no result``
   * - testbench whose workload writes ``shots`` during its windows
     - 8
     - ``workload``
     - ``2-point shots come every 39 cycles, expected 16``
   * - testbench with release 1.4's six-tone workload
     - 8
     - ``workload``
     - ``latency of the last tone is 15 to 15 cycles, expected 17``

Survivors at eight lanes
------------------------

The draw at ``readout8`` differs from the one at ``readout``, since the instance names carry ``u_readout``. In
B8-5 three mutants survived. Mutant 22 makes the kernel read one slot past the tone count, which costs a free
cycle of the weight memory at six active tones. With every lane active in ``weights``, no run made a sustained
weight load at six tones any more. The second load of hunk 1240 restores it, and the mutant now fails
``weights`` (B8-7, B8-11).

Mutants 31 and 100 change nothing at the ports, and we found no test for them. Mutant 100 makes
``weight_tone_count`` follow ``bank_tone_count`` on every cycle but the one after a point's last sample, so the
kernel takes the tone count one edge earlier. That value differs only if a bank started on that edge, which an
open window rules out. Mutant 31 leaves ``pt_valid`` out of the core reset, so a reset that meets a frame lets
the serializer issue up to seven stray points after the release. Their averager writes go to point 0 of the filling bank, which the bank's first shot
overwrites, and the kernel reloads its accumulators on the next first point. B8-8 met 64 such resets with the
ports unchanged. Only the kernel's assertion ``weight_ahead_of_point`` sees the stray points, and the mutant
check removes assertions. Both mutants gave the same port hash as the unmutated block in 176 runs each (B8-7).
``readout8`` therefore stays at 29 of 30 and 19 of 20, below release 1.4's 30 of 30 and 20 of 20.

Not checked
-----------

- At eight lanes ``weights_dropped`` is exact after the two loads in ``weights``, and 0 in ``workload``,
  ``boundary``, ``backpressure``, ``timing``, ``ties`` and ``invalid_flag``. In ``random`` and in the last part
  of ``weights`` the tone count reaches 7 or 8 while weights are written, and the model only bounds the count
  (0 to the writes made). Those runs rewrite weights with their old values, because a write can wait in the
  queue longer than the model's bound.
- ``illegal`` and ``table`` keep one shot a bank at 64 points. At eight lanes ``illegal`` drops 9 banks with
  ``drain_ready`` high, which the model checks as due, so fewer of its frames are compared. ``resets`` stays at
  six active tones, and reaches tone 7 only in the first bank after each core reset.
- ``TONES = 7`` has no level and was not run.
- ``make bench-seeds``, ``bench-probe`` and ``cosim`` run ``readout`` alone. The eight-lane sweeps B8-4 and
  B8-14 were scratch builds, with no target of their own.
- The gate-level runs of the testbench on ``readout8``'s netlists (the sign-off command's gatesim check) were
  not run here.
