Kernel spacing assertions for release 1.7, runs N1 to N10
==========================================================

Release 1.6's kernel keeps no copy of a tone's sum. It reads a tone's accumulator in the cycle that writes it,
and takes the integral from the accumulator one stage after the window's last term has landed (the
specification, Kernel unit, Latency). The equivalence checker left both changes undecided against release 1.5,
since they are equal only because points of one tone reach the kernel at least a frame apart, which is a
property of the whole block. They rested on co-simulation alone. We now state that property in the kernel unit
as two concurrent assertions, beside ``frame_reads_apart`` and ``weight_ahead_of_point``, so that every
simulation of the RTL checks it.

.. list-table:: Assertions of ``rtl/kernel_unit.sv``
   :header-rows: 1

   * - Assertion
     - Fails when
   * - ``g_spacing[d].tone_points_frame_apart``, d = 1 to 7
     - a point is in the term stage (``term_valid``) and a point of the same tone (``term_tone``) was there d
       cycles before
   * - ``integral_before_next_write``
     - the integral is taken (``integral_result``) and a term of ``integral_tone`` was in the term stage in the
       cycle before, so its write landed on the edge that opens the integral's cycle

Neither needs bookkeeping of its own. The history is in ``$past`` inside the properties, so there is no register,
``ifdef`` or procedural code for synthesis to see. Synthesis passes over concurrent assertions, the equivalence
check's reference is written from the RTL without them, and the sign-off draws its mutants from the RTL
without assertions. N2 to N4 below show the first two, and N10 that the sign-off's design, coverage and mutant
checks pass with the assertions in.

Bad inputs
----------

``make kernel-spacing-bad-input`` (N1) builds the testbench on two patched copies of the RTL under
``build/kernel-spacing-bad-input/`` and runs ``workload`` at 8.70 ns, ``boundary`` with seed 5 at 8.70 ns and
``backpressure`` at 7.69 ns on each. It passes only if every run fails on that assertion's message.

- ``tests/cases/seven_sample_points.patch`` makes window control count seven samples to a point, so frames and
  the points of one tone come 7 cycles apart. ``g_spacing[7].tone_points_frame_apart`` stops all 3 runs at the
  first repeated tone, before any output differs from the model.
- ``tests/cases/integral_frame_late.patch`` delays the kernel's result stages by seven cycles, so the integral is
  taken after the next window's first term of the tone has landed. ``integral_before_next_write`` stops all 3
  runs. The testbench first reports the window's six results as missing, because a late result is seen as
  soon as it is due. The runs have back-to-back windows, since only there does the next window's write meet the
  late integral.

.. code-block:: text

   [25391000] %Error: kernel_unit.sv:317: Assertion failed in readout_tb.dut.u_kernel.g_spacing[7].tone_points_frame_apart: 'assert' failed.
   BENCH FAIL at 29740950 ns, core cycle 3419, ring cycle 1487: missing result of tone 0 for the window with its last sample at cycle 3409 (latency 10)
   [29793000] %Error: kernel_unit.sv:329: Assertion failed in readout_tb.dut.u_kernel.integral_before_next_write: 'assert' failed.
   the kernel's check g_spacing[7].tone_points_frame_apart stops every run of seven_sample_points
   the kernel's check integral_before_next_write stops every run of integral_frame_late

N9 ran the same target on main's RTL (commit c999fd1, release 1.6's RTL without the assertions). Both copies then failed
only on the testbench's own errors, eight each (its error limit), and the target failed as it must. With
seven-sample points the assertion stops the workload run at 25.39 us, where the testbench's first error came at
29.19 us.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - N5
     - ``signoff run signoff/readout.toml --only bench --out DIR``
     - PASS, 16 of 16 items, latency 15 cycles, shot interval 16
   * - N6
     - ``signoff run signoff/readout8.toml --only bench --out DIR``
     - PASS, 16 of 16 items, latency 17 cycles, shot interval 16
   * - N7
     - ``make bench-seeds THREADS=4``
     - 0 of 200 runs failed (every test, seeds 1 to 8, and the sign-off runs, at 8.70 and 7.69 ns)
   * - N8
     - ``make cosim THREADS=4``
     - 0 of 196 runs failed at ``readout`` (13,077,396 edges) and 0 of 196 at ``readout8`` (13,973,044 edges),
       no difference
   * - N10
     - ``signoff run signoff/readout.toml --only design,coverage,mutants --out DIR``
     - PASS: lines 731 of 731, branches 324 of 325, mutants 30 of 30 and 20 of 20 of control

The simulator stops a run at a failed assertion, so every passing run above also held both assertions. The
built models of N5 to N8 contain them. The edge counts of N8 equal release 1.6's.

Synthesis and equivalence
-------------------------

N2 is ``make synth THREADS=4`` and ``make synth LEVEL=readout8 THREADS=4`` on main's RTL (commit c999fd1), in a
copy under this work's build folder, and N3 the same on this branch, about three minutes each.

.. list-table:: Synthesized netlists, SHA-256
   :header-rows: 1

   * - Netlist
     - Main (N2)
     - With the assertions (N3)
   * - ``build/flow/synth/readout.v``
     - ``c74f1154ef7da963915a14c46e44262aff4856e3065a0429761645dc4d3cb152``
     - the same
   * - ``build/readout8/flow/synth/readout8.v``
     - ``7850a87d1d9b2de57f7529c352897232e7003bd496410b86d04499ecd99aaefb``
     - the same

Both levels give the same cells as before, 26,298 with 4,883 registers at ``readout`` and 32,296 with 5,791 at
``readout8``. N4 wrote the equivalence check's reference from the RTL as ``make equiv`` writes it, at 6 and at 8
lanes, on both sources. The references, their box lists and their findings are byte for byte the same, so the
flow's and the sign-off's proofs see no change.

Not run, and limits
-------------------

- The assertions exist only in RTL simulation. Gate-level simulation, the layout flow, ``make equiv`` on a placed
  netlist and ``make bench-probe`` were not run, since the netlists are unchanged.
- They are checks in simulation, not a proof. Both kernel changes of release 1.6 are still undecided for the
  equivalence checker, and the averager's bank record still rests on co-simulation alone.
- ``tone_points_frame_apart`` holds the block to the serializer's rule of 8 cycles, while the kernel needs only
  two. Under the kernel's fixed pipeline, a write under the integral also means two points of one tone one cycle
  apart, so ``integral_before_next_write`` alone fires only where the result stages change, as in its bad input.
- A write issued in the integral's own cycle lands on the edge that takes the result and is not flagged.
- N10 covers ``readout`` only. ``readout8``'s coverage and mutants were not rerun, and its two survivors of
  ``tb/pending`` are untouched by this change.
