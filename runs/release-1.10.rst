Release 1.10: the mended ring node
==================================

Release 1.10 mends the ring node. In release 1.9 a weight or setting write whose header the node had served
before a whole core reset, and whose last word came after writes passed again, was applied, where the
specification (Resets) has it discarded and counted in ``writes_discarded``. The node decided the push at the
header and looked at ``wr_ready`` again only at the last word, so a flush that began and ended between the two
left no trace. Only a flush can take ``wr_ready`` away after a served header, since nothing else fills the
configuration FIFO, so the node now marks the frame lost when ``wr_ready`` falls after its header, and the last
word of a lost frame counts in ``writes_discarded`` instead of pushing. Every other reset case is unchanged.

The change adds one register to every configuration, so all four blocks are laid out again. The outlines, the
port frames and the abstracts of ``readout``, ``readout8`` and ``readout8_130`` are kept byte for byte.
``readout_short`` has no port frame, so its pins move (doc/pins_short.rst).

Testbench
---------

The resets run ends with the case that the mend covers: a header served, ``rst_n`` low from ring edge H+10 to
H+12 and the last word at H+62. It checks the read-back of 0x008 and 0x01D and twelve 2-point windows whose
tone-0 integrals lie on both sides of the threshold. The case also runs alone as ``+test=reset_straddle`` in
``make bench-seeds``. On release 1.9's RTL the resets run fails (N0):

.. code-block:: text

   writes_discarded after a write across a core reset reads 13, expected 14

With the mend the design and bench groups pass at ``readout``, ``readout8`` and ``readout_short`` (N0m).

Flow
----

The new layouts needed three changes of the flow, each found on a first layout of the mended RTL (runs/runs.rst,
Ring node mend):

- Synthesis takes the reset nets as ideal. Without it, N1's ``readout8`` failed the reset crossing check, since
  a copy of the reset bypass read the raw ``rst_n`` into 14 clock gate enables.
- The reset trees pass through pairs of inverters as through buffers. N2's eight-lane levels stopped in
  placement without it.
- A clock repair stage after detailed routing (``5_3_clock_repair``) evens out the ``clk`` tree against the
  extracted wires. N1 routed at 0.247 ns of skew at ``readout`` and 0.203 ns at ``readout8_130``, and the stage
  took them to 0.169 and 0.144 ns. ``make clock-tree`` now fails above 0.20 ns, and its bad input (two delay
  cells at one drain register's clock pin) fails at 1.216 ns (N1c).

Results
-------

.. list-table:: Release 1.9 (S16) against release 1.10 (S17), sign-off figures and the project's checks
   :header-rows: 1

   * - Figure
     - ``readout``
     - ``readout130``
     - ``readout8``
     - ``readout8_130``
     - ``readout_short``
   * - Setup, slow corner (ns)
     - +1.212, +1.113
     - +0.202, +0.103
     - +0.554, +0.209
     - +0.126, +0.102
     - +0.717, +0.265
   * - Hold, worst corner (ns)
     - +0.072, +0.076
     - +0.072, +0.076
     - +0.079, +0.077
     - +0.080, +0.076
     - +0.062, +0.069
   * - Power on the workload (mW)
     - 26.86, 27.11
     - 29.24, 29.52
     - 32.94, 32.68
     - 35.31, 35.04
     - 25.94, 25.88
   * - Static drop, worst rail
     - 0.096%, 0.098%
     - 0.105%, 0.109%
     - 0.090%, 0.137%
     - 0.088%, 0.092%
     - 0.116%, 0.072%
   * - ``clk`` skew, ``make clock-tree`` (ns)
     - 0.157, 0.166
     - the same
     - 0.146, 0.165
     - 0.194, 0.161
     - 0.160, 0.126
   * - ``clk`` insertion at the registers, slow corner (ns)
     - 1.355 to 1.512, 1.731 to 1.897
     - the same
     - 1.289 to 1.435, 1.421 to 1.587
     - 1.440 to 1.634, 1.472 to 1.633
     - see release 1.8, 1.563 to 1.689
   * - Cells placed, registers
     - 31,698 and 4,883; 31,882 and 4,884
     - the same
     - 37,776 and 5,791; 38,087 and 5,792
     - 38,841 and 5,791; 38,790 and 5,792
     - 31,013 and 4,861; 31,143 and 4,862
   * - Utilization of the free area
     - 55.9%, 56.3%
     - the same
     - 55.9%, 55.9%
     - 56.7%, 56.7%
     - 56.3%, 56.5%
   * - Worst broadcast and strobe fanout
     - 24, 20
     - the same
     - 15, 15
     - 15, 15
     - 15, 15
   * - Farthest register from a spare flop (um)
     - 136.4, 134.2
     - the same
     - 135.2, 136.4
     - 137.1, 136.6
     - 133.0, 134.4
   * - Mutants caught, all and control
     - 30/30 and 20/20, the same
     - 30/30 and 20/20, the same
     - 29/30 and 19/20; 27/30 and 19/20
     - 29/30 and 19/20; 27/30 and 19/20
     - 29/30 and 19/20; 28/30 and 18/20

Setup is lower at every configuration. The clock repair stage and the tighter tree cost the worst paths some
of the slack that release 1.9 had, and the largest fall, 0.45 ns at ``readout_short``, leaves +0.265 ns. The
insertion delay of ``readout``'s tree rose by about 0.38 ns, which its timing models carry to the chip. The
drop at ``readout8`` rose to 0.137%, well inside the block's share of 0.5%, and the cause was not traced.

The new RTL brings new mutant draws. Survivors 7 and 13 of the eight-lane draws, and 13 of ``readout_short``'s,
are the drain's read point at a header and the ring side's pointer synchronizer without reset, the same changes
that survived at ``readout8`` in releases 1.6 and 1.7. They rest on two properties of the design proved in the
open prover (``make mutant-proofs``, runs/release-1.7.rst), which neither the mend nor the flow touches. MP1 ran
``make mutant-proofs mutant-invariants-bad-input mutant-equiv-bad-input LEVEL=readout8`` at 8ec4c8e: both
properties and survivor 101's equivalence were proved, and the three bad inputs failed. The sign-off command's
own proofs of equivalent mutants are not repeatable from run to run, and in N3 they left 7 and 13 alive.
Survivor 110 of ``readout_short``'s draw is new: a weight write that finds the weight queue full is dropped but
no longer counted in ``weights_dropped``. At six tones back-to-back windows leave the queue 2 free cycles in every
8, and the ring hands the core a write at most every 60 ns, at least 5 core edges apart at 8.70 ns, so no write
finds the queue full and the testbench cannot catch it. A third property proof in ``make mutant-invariants``
shows this on the window control, the kernel's weight reads and the core's registers, with the write spacing
as an assumption (the specification, Verification). MP2 ran ``make mutant-invariants
mutant-invariants-bad-input LEVEL=readout_short`` at 88f67c5: all three proofs passed, and each failed on its
bad input, the new one on a kernel that reads a seventh weight slot:

.. code-block:: text

   SBY [proof] DONE (PASS, rc=0)
   SBY [proof] summary:   failed assertion weight_queue_unit._witness_.check_665 at weight_queue_check.sv:9.5-9.54 step 170


Sign-off
--------

S17 is ``make signoff THREADS=8`` from a fresh clone of commit 8ec4c8e into an empty build folder. It took 89
minutes, built all four blocks, ran the sign-off command for the five configurations and the project's own checks
at every block, which passed:

.. code-block:: text

   SIGNOFF PASS readout: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL readout8 (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout8_130: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS readout_short: 30 passed; not applicable: lock, frozen, levels, faults
   clock-tree: clk skew 0.166 ns at the slow corner, within 0.20 ns
   PASS lef compare: build/readout8_130/views/readout8_130.lef equals views/readout8.lef in all 2620 lines,
        apart from the macro's name on 4 lines
   PASS views library: readout, readout8, readout8_130 each named alone in GDS, abstract, models and netlist;
        1147 cells shared by name between pairs, all with equal shapes

At ``readout8`` the routing check's rule pass was killed by the system for memory, with the five sign-off runs
side by side:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1743 s
           error rules: openroad exited with -9

Every other check of ``readout8`` passed, record included. S17's synthesized netlists, routed DEF, final
netlists, parasitics, abstracts, timing models and spare lists equal those of run N3 by SHA-256 at every level,
and its sign-off figures equal N3's, so the committed views of N3 are S17's.

S17a to S17e are ``signoff run signoff/NAME.toml --release -j 3`` for ``readout8``, ``readout8_130``,
``readout_short``, ``readout`` and ``readout130`` on S17's build, in a clone of the release commit 88f67c5 beside
the specification's lock, each with its own output folder. 88f67c5 differs from 8ec4c8e only in the proof of
survivor 110 and its paragraph in the specification. Each ended in
SIGNOFF PASS with nothing open, the lock compared and the routing check passed at ``readout8``:

.. code-block:: text

   SIGNOFF PASS readout8: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout8_130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout_short: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults

Not run, and open
-----------------

- Survivor 31 stays open at every eight-lane and short-window draw, in ``tb/pending``.
- The proof for survivor 110 takes the ring's write spacing of at least 5 core edges as an assumption, argued
  from the ring's frame length and the FIFO's synchronizers, and not proved. The sign-off's draw keeps 110
  alive, since its own proof runs the block with both clocks free.
- The patch of survivor 101 (``tests/cases/weight_tone_count_inverted.patch``) still calls it mutant 100, its
  number in release 1.7's draw.
- The items carried from earlier releases stay open: DRC without the density rules, static drop with the chip's
  crossings as ideal sources, corner parasitics scaled from the nominal rules, timing models without the
  ``-through`` and ``-to`` exceptions, and ``readout_short``'s GDS left out of ``make views-library``.
