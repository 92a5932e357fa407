Testbench 1.7: readout8's mutant survivors, runs U1 to U18
============================================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic from the RTL's text, so
``readout`` and ``readout8`` get different draws. S13 caught 30 of 30 and 20 of 20 at ``readout``, and 27 of 30
and 19 of 20 at ``readout8``, whose survivors were 7, 13, 31 and 100. None of the four is in ``readout``'s draw.
We put each of them into the RTL as a patch and ran ``readout``'s runs on it (U2): none is caught at six lanes
either. They do not escape because of the eight lanes. They escape because no port ever shows them: in a
co-simulation of each mutant against the design, every output port of the two agreed on every edge of both
clocks (U3), although mutant 31 was excited in every run that we looked at.

Three of them are now proved to change no output, and the fourth (31) stays open in ``tb/pending``. To find
cases that do escape at eight lanes we drew two more sets of mutants at ``readout8`` for review (``--seed 2`` and
``--seed 3``). One survivor of them is such a case, and a second escaped at both levels. Both are now caught, and
both are kept as patches that ``make bench-mutants`` must see caught.

The four survivors
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Mutant
     - Change (patch under ``tests/cases``)
     - Why no run can catch it
     - Shown by
   * - 7
     - ``u_drain.header_issue`` stuck at 0 as the condition of the read point's header branch
       (``drain_read_point_kept``)
     - The branch only clears ``read_point``, which is already zero whenever a header is issued, and no read is
       under way then. The averager hands a bank over only while the drain is idle, so ``bank_done`` never meets
       a read, and the read point returns to zero at the end of every frame.
     - Property ``drain_header_check`` (header issued implies read point zero and no read), proved on averager
       and drain with every input free (U6). The sign-off's own proof also closed it in U12.
   * - 13
     - The four stages of ``u_config.u_fifo.g_rd_gray_sync[1]`` lose their reset
       (``fifo_pointer_sync_no_reset``)
     - The stages feed only the ring side's full flag, and ``wr_ready`` is low while the ring side is busy. The
       ring side is busy through its reset and until six ``ring_clk`` edges have passed after it (the flush
       handshake, then three edges of settling), and after four edges the four stages hold nothing from before
       the reset.
     - Property ``fifo_flush_check`` (busy in reset and for 4 edges after it), proved on the FIFO with both
       clocks free (U6); the same change was proved equivalent by the sign-off in review draw U7 (its mutant 15).
   * - 31
     - ``u_serializer.pt_valid`` loses its reset (``serializer_valid_no_reset``)
     - A core reset that meets an issued point keeps ``pt_valid`` high, and after the reset ends the serializer
       issues tones 1 to ``TONES - 1`` of point 0 with every tag bit clear, four or more cycles before the first
       point of the first window. They add into the kernel's accumulators, which the next window's first point
       loads, and into sum words of bank 0, which the next bank's first shot writes again before any read. This
       is what the specification promises: the memories keep their contents, which the first shot overwrites.
     - Not proved (open item). The equivalence checker compares the memories at their pins, where the extra
       reads and writes do differ, so it cannot close it. In U3 ``pt_valid`` differed in 33 to 196 cycles a run
       with no port differing.
   * - 100
     - ``u_window.point_done_copy`` inverted as the condition of ``weight_tone_count``
       (``weight_tone_count_inverted``)
     - The kernel reads the tone count only in a weight frame, the cycle after the point strobe. The mutant then
       holds the bank's tone count of one cycle earlier than the design does, which differs only if the bank's
       count changed on the edge that starts the strobe's cycle. That edge takes a point's last sample, while the
       count changes on the edge that takes a window's second sample.
     - Equivalence of window control and the kernel's weight reads with the mutated unit, by the equivalence
       checker (U5, 2 s); a tone count that never loads is told apart (exit 1).

For 7 and 13 the equivalence checker gave no answer (exit 2, no relation between the registers found, after 5.4
and 1.1 minutes on the two units, U5), and on the whole block it gave none for 100 either (521 s, then 749 s,
U4). The relation that closes 7 and 13 is a property of one design, so the open prover stands in for them. A
mutant that differs from the design only in states that the design never reaches has the same states as the
design in every run, and the two properties say exactly that those states are never reached. Each proof fails on a
bad input: an averager that hands a bank over to a busy drain fails the header's property at step 9, and a FIFO
without the settling edges fails the flush's at step 24. Six edges is the exact bound: the flush's property still
holds with 6 and fails with 7 (U6).

What escaped at eight lanes
---------------------------

Review draw U8 (``--seed 3``) left mutant 18 of its draw: bit 2 of a written tone count read as 0 where the ring
node compares it with ``TONES`` (``tone_count_clamp_bit``). Values 12 and 13 then pass unclamped at eight lanes.
``illegal`` wrote ``0``, ``tones + 1``, ``15`` and ``0x12``. At six lanes ``tones + 1`` is 7, whose bit 2 is set,
and the read-back showed 7 where 6 was due, so ``readout`` caught it. At eight lanes it is 9, whose bit 2 is
clear, and the mutant escaped. The run now writes every tone count that four bits hold, 0 to 15, then ``0x12``,
which also checks every legal count at both sizes.

Looking through the runs for other states that six lanes reach and eight do not, we found that ``resets`` ran at
six active tones at eight lanes, so no reset there ever met a frame with every slot in use. Its second round now
runs at every lane, so both levels see a core reset and a ring reset in frames with no free slot, and all eight
lanes give results. No mutant that we have shows this gap.

Review draw U7 (``--seed 2``) left mutant 19 of its draw, which escaped at both levels: after a flush the core
side's read count restarts at 1 while its Gray pointer restarts at 0 (``fifo_read_count_restart``). The first
write after a reset then makes the core replay the FIFO's three stale entries twice. ``resets`` rewrote every
increment and threshold at once after a core reset, so the replayed values were overwritten before any window
used them. The specification says that after a core reset the configuration holds its reset values until the host
writes it again, so the run now writes only the bank settings after the reset, lets six windows run on the reset
increments and thresholds, and only then writes them. This catches the mutant in all 16 runs that we tried (8
seeds, both levels).

Other survivors of the two review draws were tried as patches at both levels and are caught at neither (U9):
the weight memory's read enable stuck at 1 (12 of U7, like 109 of U8), the FIFO's entry 2 loaded without a
push or its full flag ignored (96 and 101 of U8), and the core side's flush without the delayed acknowledgement
(105 of U7). None of them is an eight-lane case. Mutants 31 of U8 (bit 11 of ``writes_discarded``, which no run
counts to 2,048) and 110 of U8 (the point address without reset) were not tried.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Place
     - Change
   * - ``resets``
     - After each core reset, six windows run on the reset increments and thresholds before they are written.
       The second round of resets runs with every lane active.
   * - ``illegal``
     - Every tone count from 0 to 15, then ``0x12``, each read back and used by two windows.
   * - ``tests/cases``
     - The four survivors, the two review-draw mutants and three bad inputs as patches; the units and
       properties of the proofs, and the kit's clock gate cell as a latch for the prover.
   * - ``make bench-mutants``
     - The sign-off runs, from a power-up of all ones, on each patched copy without its assertions, at ``LEVEL``.
       The two review-draw mutants must be caught.
   * - ``make mutant-proofs``
     - The two properties in the open prover and the equivalence of the weight reads, each target with a
       ``-bad-input`` twin.
   * - ``make bench-probe``
     - Also at ``LEVEL=readout8``, built with the eight-lane wrapper and run at 8.70 ns only, the period of its
       one grade. ``make bench-seeds`` takes the level too.

The twelve sign-off runs and the design files are unchanged. The runs together took 7.7 s at ``readout8`` and
5.8 s at ``readout`` one after the other on this machine, against 7.6 s and 6.1 s before (U1), well inside the
sign-off's 40 s. ``illegal`` is the longest, at about 3 to 4 s.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - What
     - Result
   * - U1
     - The twelve sign-off runs of the unchanged testbench at both levels
     - 12 of 12 pass at each level
   * - U2
     - The four survivors as patches, sign-off runs from a power-up of all ones, unchanged testbench
     - 0 of 48 runs fail at ``readout8``, 0 of 48 at ``readout``
   * - U3
     - Co-simulation of each survivor against the design, 11 tests with seeds 1 to 3 at 8.70 ns
     - 0 differences in 2,357,413 compared edges at ``readout8`` and 2,216,007 at ``readout``, for each mutant;
       132 of 132 runs pass at each level
   * - U4
     - Equivalence checker on the whole of ``readout8`` against mutant 100
     - exit 2 after 521 s, and after 749 s with registers without reset coupled
   * - U5
     - Equivalence checker on units: weight reads (100), averager and drain (7), FIFO (13)
     - 100 EQUIVALENT in 2 s and its bad input NOT-EQUIVALENT; 7 and 13 exit 2
   * - U6
     - Open prover, properties of the drain's header and the FIFO's flush, and their bad inputs
     - both PASS in under a second; both bad inputs fail; flush bound 6 passes, 7 fails
   * - U7
     - ``signoff run signoff/readout8.toml --only mutants --seed 2``, unchanged testbench
     - 28 of 30 and 19 of 20; survivors 12, 19, 105; mutant 15 (13's change) proved equivalent
   * - U8
     - The same with ``--seed 3``
     - 28 of 30 and 16 of 20; survivors 18, 31, 96, 101, 109, 110
   * - U9
     - Review-draw survivors as patches at both levels, sign-off runs
     - old testbench: 18 caught at ``readout`` alone, 19 and 105 at neither; new: 18 and 19 caught at both,
       12, 96 and 101 at neither
   * - U10
     - ``make bench-mutants`` at both levels, and with a survivor named as caught
     - the four survivors survive, 18 and 19 caught (``illegal``, ``resets``) at both; the bad input exits 2
   * - U11
     - ``make bench-probe`` and ``make bench-seeds`` at both levels
     - probe 0 of 128 and 0 of 256 runs failed; seeds 0 of 200 at each level failed
   * - U12
     - ``signoff run signoff/readout8.toml --only mutants --out /var/cache/tb17-out/m8``
     - PASS, 28 of 30 (93.3%) and 19 of 20 (95%); survivors 13, 31, 100
   * - U13
     - ``signoff run signoff/readout.toml --only mutants``
     - PASS, 30 of 30 and 20 of 20
   * - U14
     - ``signoff run signoff/readout8.toml --only bench,coverage``
     - PASS, 12 of 12 runs; lines 100%, branches 99.7%
   * - U15
     - ``signoff run signoff/readout.toml --only bench,coverage``
     - PASS, 12 of 12 runs; lines 100%, branches 99.7%
   * - U16
     - U7's draw again, new testbench
     - 29 of 30 and 19 of 20; 19 caught by ``resets``
   * - U17
     - U8's draw again, new testbench
     - 29 of 30 and 16 of 20; 18 caught by ``illegal``
   * - U18
     - ``make mutant-proofs``, ``mutant-invariants-bad-input`` and ``mutant-equiv-bad-input`` at both levels
     - all as expected: proofs pass, bad inputs fail

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S13, U7, U8)
     - After (U12 to U17)
   * - ``readout8`` mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``readout`` mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Review draws at ``readout8``, all
     - 28 of 30 (seed 2), 28 of 30 (seed 3)
     - 29 of 30, 29 of 30
   * - Survivors of ``readout8``'s draw shown to change no output
     - none
     - 7, 13 and 100 proved; 31 open
   * - Sign-off runs, line and branch coverage
     - 12 of 12, 100% and 99.7% at both levels
     - the same

The one more mutant caught at ``readout8`` in U12 is 7, which the sign-off's own proof now closed as equivalent
and replaced by a new draw; no change of the testbench caught it. Mutants 13 and 100 stay survivors in the
sign-off's count, since its proofs do not close them.

``make bench-probe``, per test and period, with the timed writes summed as landed/moved/withdrawn:

.. list-table::
   :header-rows: 1

   * - Test
     - ``readout8`` 8.70 ns
     - ``readout`` 8.70 ns
     - ``readout`` 7.69 ns
   * - ``backpressure``
     - 32 of 32 pass, shots 1933/847/2
     - 32 of 32, 1892/870/2
     - 32 of 32, 1708/838/0
   * - ``boundary``
     - 32 of 32, flips 1920/112/0
     - 32 of 32, 1920/112/0
     - 32 of 32, 1920/480/0
   * - ``random``
     - 32 of 32
     - 32 of 32
     - 32 of 32
   * - ``timing``
     - 32 of 32, each kind landed in every run
     - 32 of 32, the same
     - 32 of 32, the same

Open and not run
----------------

- Mutant 31 stays in ``tb/pending``: no run can catch it and no proof closes it. A proof would have to follow the
  sums through the memories to the next first shot.
- The gate-level runs of the sign-off (gatesim) were not run on the changed testbench, since they need the
  layout, and neither were ``make cosim`` and ``make bench-counts-1.3``.
- The review draws are the sign-off's own with other seeds. Their survivors 31, 105 and 110 were not analysed,
  and 12, 96, 101 and 109 look unreachable (a write-through that no capture takes, and a FIFO that never fills,
  since the core takes an entry every cycle) but are not proved.
- Equivalence checker: on units the proof of 100 passed with registers without reset taken to power up alike in
  both designs, which is how a mutant of the same chip powers up.
