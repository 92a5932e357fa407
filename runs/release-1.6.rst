Release 1.6: area recovery at both sizes, runs Y0 to Y22, Z1 to Z4, S13, S13R, S13F and S13E
============================================================================================

Release 1.6 recovers area at both sizes with release 1.5's function, cycle for cycle at every port. ``readout``
(one layout for both grades) and ``readout8`` are laid out in outlines derived by the rule of the physical design
notes (Outline): the routed standard cells without fill take 56% of the area left by the memories and halos, in
a 1.5:1 rectangle with its long side east-west. Run Y0 is the analysis of release 1.5's builds, Y1 to Y22 are the
trials (runs/runs.rst), Z1 to Z4 the layouts in the frozen outlines, and S13 is ``make signoff THREADS=8`` from a
fresh clone of the release commit into an empty build folder. S13R, S13F and S13E are ``signoff run
signoff/readout.toml --release``, ``signoff/readout130.toml`` and ``signoff/readout8.toml`` with ``--release`` on
S13's build, each with its own output folder.

Analysis
--------

Run Y0 broke release 1.5's builds from run S12 down with ``scripts/area_breakdown.py`` (``make area-breakdown``
with ``RESULTS`` set to S12's build and ``HALOS="--halo-pin 20 --halo-edge 20"``). The tables stand in the physical
design notes (Area recovery, Where the area goes). In short:

- Of ``readout``'s 1,822,528 um2, the memories take 682,320, their 20 um halos 95,314 (65,173 along pin edges,
  30,140 along the others), and 1,044,894 are left for the standard cells, of which the routed cells took 57.0%.
  ``readout8`` has the same keep-outs and 56.4%.
- Flip-flops are 53% of the routed cells (316,009 and 373,687 um2), every one a scan flip-flop in a chain.
  Combinational logic is 34 to 35%, and 44% of the synthesized area sits in the tone lanes. The repair buffers
  (24,456 and 29,473 um2), the clock tree (19,748 and 24,776), the tie cells (8,245 and 8,252, one per tied
  memory pin) and the hold buffers (7,938 and 7,430) make up most of the rest.
- The routed cells had grown by 12.0% over ``readout``'s scan netlist, against the 9.9% that sized the first
  outline, so release 1.5 sat at the top of the band. At exactly 56% its die would have been 1,840,600 um2.

Plan and review
---------------

The plan is the section Area recovery of the physical design notes. One review, given only the requirements and
the plan, found two serious and six minor faults (E15 to E22 in the design review, numbered on from ECO 1's
E1 to E14). E15 and E16: the plan's growth for ``readout`` was below what its own calibration trial measured,
and ``readout8``'s growth was never measured, so with both sides of the die rounded up ``readout`` would have
come out 4,001 um2 over its target. The growth is now measured on a routed calibration trial of each level's
final netlist and settings (Y19 and Y22), and ``make outline`` takes the smallest die of whole rows and sites
within 1% of 1.5:1 that holds the grown cells at 56%. E17 asked whether the bank record, taken from the window
control instead of the point tag, could take the next bank's values with back-to-back runs; it loads on the
same edge on which the tag took them, and the co-simulation shows no difference. E18 to E22 corrected figures
and asked for the routed, DRC, hold and power evidence that this record gives.

Plan against measurement
------------------------

.. list-table:: Savings of ``readout`` by lever, expected in the plan and measured
   :header-rows: 1

   * - Lever
     - Expected (um2 of die)
     - Measured
   * - halos by edge (4, 3 and 12 um)
     - 76,400
     - keep-outs 777,634 to 701,270 um2, 76,364 um2 of die, with no overflow (Y16, Z1 to Z4)
   * - tie cells shared, 8 pins to a cell
     - 12,800
     - 1,134 tie cells (8,245 um2) to 146 (1,074 um2) in every trial and build, 12,800 um2 of die
   * - synthesis at its highest effort
     - 10,000 to 17,000
     - 5,637 um2 fewer cells at synthesis on release 1.5's RTL, and 9,642 um2 fewer routed cells in Y3 against
       Y2, 17,200 um2 of die
   * - clock tree leaves at 0.12 ns of slew
     - 5,000
     - tree 3,659 um2 smaller and 2,791 um2 fewer routed cells in Y15 against Y13, 5,000 um2 of die
   * - registers that no port needs
     - about 12,500
     - 94 bits out and 1 in; 6,333 um2 less scan netlist (525,869 to 519,537 um2 with the same settings), and
       5,024 um2 fewer routed cells in Y19 against Y16, about 9,000 um2 of die
   * - memory clocks taken up the tree
     - 3,700
     - nothing on Y16's settings (Y17: 341 um2, Y18: 2,308 um2 more), and 0.054 ns less hold at the fast corner
       in Y8. Not taken.
   * - repair settings, placement density
     - none, up to 3,600
     - nothing beyond the trials' spread of about 3,000 um2 (Y4, Y9, Y10, Y20, Y21). Not taken.

Together the levers took ``readout``'s routed cells from 595,267 um2 in release 1.5 to 579,628 um2 (Z4, 15,639
um2 fewer, with one spare cluster more) and the keep-outs by 76,364 um2. At 56% the same cells would have needed
1,840,611 um2 of die in release 1.5's keep-outs, and the release 1.6 outline is 1,729,312 um2.

RTL
---

The RTL changes are three registers that other registers hold in time (the physical design notes, Registers that
no port needs): the kernel's ``addend`` and ``integral`` and the point tag's window length and shot count. Each was
co-simulated against release 1.5's RTL at both sizes (``make cosim``, now against commit 3aca45f and with
``readout8`` as the block through the testbench's ``READOUT8`` define): 196 of 196 runs at each level with no
difference, 13,077,396 edges compared at ``readout`` and 13,973,044 at ``readout8``. ``make cosim-bad-input``
still fails on its broken copy (3 of 3 runs with differences), and a copy of the bank record's change that loads
one cycle late showed 43 to 445 ``drain_data`` differences at ``readout8``, so the comparison catches the hazard
that the change had to avoid. No unit was proven equal to release 1.5's by the equivalence checker: its set-up
proved release 1.5's netlist equal to its own RTL, but both kernel changes ended undecided (exit 2), the
longer after 1,688 s of a 2,400 s budget, since they are equal only because points of one tone come at least a
frame apart, a property of the whole block. The kernel and the averager's bank record therefore rest on
co-simulation. Every other unit's RTL is unchanged. The placed and routed netlists are proven equal to the new
RTL by the flow's ``make equiv`` and the sign-off's ``equiv`` check.

Outlines
--------

The growth of each level was measured on a routed calibration trial of its final netlist and settings (Y19 for
``readout``, Y22 for ``readout8``), and ``make outline`` then derived each outline once, from the level's scan
netlist of the final RTL and synthesis, before any trial routed in it:

.. code-block:: text

   outline: readout, cells 519537 um2 grown by 1.108 to 575647 um2, keep-outs 701270 um2, die 1610.88 x 1073.52 um (1729312 um2, 1.5006 to 1, 55.99% used)
   outline: readout8, cells 627548 um2 grown by 1.095 to 687165 um2, keep-outs 701270 um2, die 1700.64 x 1134.00 um (1928526 um2, 1.4997 to 1, 55.99% used)

Both stand in ``flow/settings.tcl`` and as ``die_area_um2`` goals in ``signoff/readout.toml``,
``signoff/readout130.toml`` (at most 1,729,400 um2) and ``signoff/readout8.toml`` (at most 1,928,600 um2), and no
later run moved them. Both are under their targets, ``readout`` by 2,088 um2 and ``readout8`` by 10,174 um2.

Layouts in the frozen outlines
------------------------------

Each level was laid out first with pins by side (Z1), its port frame taken from that layout (``make port-frame``)
and its abstract from ``make views``. The builds with the frames give the same abstracts byte for byte. Three
faults came up on the way:

- In Z1 the tree builder put ``clk``'s root buffer in the middle of the die, and its 930 um port net needed an
  antenna diode, which the frame cannot carry (``scripts/port_frame.py`` takes one cell a port). Without a frame
  the clock roots now go beside their pins after the tree and are held, as a frame holds them.
- In Z2, ``readout``'s first build with its frame, a ring register ended 228.0 um from a spare flop after routing,
  over the floorplan check's 225 um (220.1 um at placement), so ``readout`` takes 21 spare clusters in place of 20,
  0.51 points of its free area.
- In Z3, with 21 clusters, the compare stage (``u_kernel.res_state``) met 7.69 ns by 0.014 ns after extraction,
  having had 0.147 ns at global routing: two gates of the integral's selection, a ``nor2_1`` and a ``nand4_1``
  with six and two loads, switched in 0.84 and 0.88 ns on the extracted wires. ``readout``'s repairs on the
  global routes now keep a setup margin of 0.15 ns, and Z4 meets 7.69 ns by 0.158 ns after extraction (0.176 ns
  at the compare stage's own check).

Z4, built at 8 threads, is the release layout. Z4S, its sign-off on the work build with ``--record``, gave
SIGNOFF PASS at all three levels and renewed the record (``runs/signoff.csv``).

.. list-table:: Z1 to Z4
   :header-rows: 1

   * - Run
     - ``readout`` setup at global routing / extracted (ns), hold fast, area (um2)
     - ``readout8`` the same
     - Result
   * - Z1: pins by side, clock roots beside their pins
     - +0.035 / +0.108, +0.065, 576,362 (56.1%)
     - +0.490 / +0.328, +0.095, 687,407 (56.0%)
     - frames and abstracts taken
   * - Z2: with the frames
     - +0.161 / +0.098, +0.070, 578,572 (56.3%)
     - +0.580 / +0.299, +0.077, 688,587 (56.1%)
     - abstracts equal; spare distance 228.0 um at ``readout``
   * - Z3: ``readout`` with 21 clusters
     - +0.147 / +0.014, +0.077, 579,521 (56.4%)
     -
     - compare stage at +0.014 ns
   * - Z4: ``readout`` with a margin of 0.15 ns on the global routes, both at 8 threads
     - +0.146 / +0.158, +0.082, 579,628 (56.4%)
     - as Z2
     - the release layout

Before and after
----------------

Release 1.5's figures come from S12, release 1.6's from S13 (both fresh-clone sign-offs), and the cells by class
from ``make area-breakdown`` on each build (Y0 for release 1.5).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout`` 1.5
     - ``readout`` 1.6
     - ``readout8`` 1.5
     - ``readout8`` 1.6
   * - die (um2)
     - 1,822,528.5
     - 1,729,311.9 (-5.1%)
     - 2,040,764.5
     - 1,928,525.8 (-5.5%)
   * - keep-outs (um2)
     - 777,634
     - 701,270
     - 777,634
     - 701,270
   * - routed cells without fill (um2), and utilization
     - 595,267, 57.0%
     - 579,628, 56.4%
     - 712,139, 56.4%
     - 688,587, 56.1%
   * - flip-flops
     - 316,009 (4,976)
     - 310,099 (4,883)
     - 373,687 (5,884)
     - 367,777 (5,791)
   * - combinational logic
     - 204,438
     - 199,762
     - 252,046
     - 249,001
   * - repair buffers
     - 24,456
     - 27,209
     - 29,473
     - 25,692
   * - clock tree
     - 19,748
     - 18,507
     - 24,776
     - 19,824
   * - hold buffers
     - 7,938
     - 8,301
     - 7,430
     - 8,404
   * - tie cells
     - 8,245
     - 1,074
     - 8,252
     - 1,074
   * - spares
     - 5,008 (20 clusters)
     - 5,258 (21)
     - 6,260 (25)
     - 6,260 (25)
   * - clock gates, reset trees, port cells
     - 3,270, 3,072, 3,084
     - 3,239, 3,097, 3,077
     - 3,825, 3,484, 2,908
     - 3,794, 3,689, 3,072
   * - cells as placed
     - 33,065
     - 31,766
     - 39,698
     - 37,978
   * - setup at 8.70 ns / 7.69 ns (ns)
     - +1.060 / +0.050
     - +1.158 / +0.148
     - +0.479 / -
     - +0.418 / -
   * - hold (ns)
     - +0.071
     - +0.079
     - +0.096
     - +0.081
   * - power on the workload at 115 / 130 MHz (mW)
     - 28.26 / 30.78
     - 27.31 / 29.72
     - 34.16 / -
     - 32.84 / -
   * - static IR drop at 115 / 130 MHz
     - 0.078% / 0.086%
     - 0.101% / 0.112%
     - 0.096%
     - 0.105%
   * - clock skew and insertion at the slow corner (ns)
     - 0.213, 1.363
     - 0.294, 1.569
     - 0.280, 1.513
     - 0.308, 1.472
   * - largest spare distance, all and weighted registers (um)
     - 208, 184
     - 208.3, 181.9
     - 209.0, 176.6
     - 212.2, 177.0

The repair buffers grew at ``readout`` with the 0.15 ns margin on the global routes, and the hold buffers at
both sizes with the smaller clock tree, whose leaves now switch more slowly; both are inside the saving. The
drop rose with the smaller outline, which has fewer TopMetal1 straps and feed points (147 and 154 at
``readout`` against 176 and 154), and stays a fifth of the block's share. Power fell at every level, mostly in the
clock tree (4.17 against 4.71 mW at ``readout`` at 115 MHz) and the flip-flops.

Sign-off
--------

S13, ``make signoff THREADS=8`` from a fresh clone of commit 5ac0e07 into an empty build folder, took 68 minutes
and ended in SIGNOFF PASS at all three levels, with the record's 20 of 20 figures within 2%:

.. code-block:: text

   SIGNOFF PASS readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS readout8: 31 passed; not applicable: frozen, levels, faults
   PASS utilization: 56.4% of 1028042 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS utilization: 56.1% of 1227256 um2 left by the memories and halos (routed, 55.0% to 57.0%)
   PASS spares/distance: largest 208.3 um (u_sum_i0.rd_data[2]$_DFF_P_, cluster 13) against 225.0 um, for weighted registers 181.9 um
   PASS spares/distance: largest 212.2 um (u_sum_q1.rd_data[20]$_DFF_P_, cluster 04) against 225.0 um, for weighted registers 177.0 um
   PASS fanout: 324 registers within 24 loads, worst 24 at u_capture.lane_q[69]$_DFF_PP0_
   PASS fanout: 430 registers within 24 loads, worst 15 at u_window.point_done_copy$_DFF_PP0_
   compare stage u_kernel.res_state$_DFF_PP0_/D: setup slow 0.176 hold slow 1.143, setup fast 4.661 hold fast 0.420 ns
   compare stage u_kernel.res_state$_DFF_PP0_/D: setup slow 0.620 hold slow 1.118, setup fast 5.473 hold fast 0.409 ns

The project's own checks passed at both blocks: floorplan, scan and spare targets, the scan shift through every
chain of the routed and the hand-off netlists, the four-state outputs after reset, the broadcast fanout, the
clock and reset trees, the compare stage and the views read back. The worst broadcast fanout of ``readout`` is
24, at the limit (release 1.5: 20). S13's netlists, DEF, SPEFs, views and spare lists equal Z4's by SHA-256.
S13R, S13F and S13E, ``signoff run`` with ``--release`` on S13's build for ``readout``, ``readout130`` and
``readout8``, each with its own output folder, ended in SIGNOFF PASS with nothing open (31 passed each; not
applicable: frozen, levels, faults). The two rows of ``tb/pending`` are the project's own, under keys that no check
of the sign-off names, so they list the survivors without opening a check.

What was not run, and what stays open
-------------------------------------

- The lever trials ran at ``readout`` only; ``readout8`` had its calibration trial (Y22) and its layouts in the
  frozen outline (Z1, Z2).
- No unit of the RTL was proven equal to release 1.5's; the kernel and the averager's bank record rest on
  co-simulation of 196 runs at each size, which leaves out scan mode and the ring phases of ``make bench-probe``.
  ``make bench-probe`` on release 1.6's RTL (run Q16, ``readout`` only, four ring phases at both periods) failed
  none of its 256 runs.
- ``readout8`` catches 27 of 30 and 19 of 20 mutants. Survivors 7 (``u_drain.header_issue`` held at 0 in
  ``read_point``'s logic) and 13 (a stage of the FIFO's read-pointer synchronizer without its reset) are new in
  this draw and stand in ``tb/pending``; release 1.5's survivors 31 and 100 survive as before. The testbench was
  locked for this release, so none has its test yet.
- The first CI run of the release commit (C16a) stopped on the equivalence proof, undecided after its 900 s
  budget under a load of about 40 on 15 cores, while S13 ran beside it; on the work build the same proof took
  87 s. C16b, ``.ci/run`` on a clean clone of the record commit with an empty ``HOME`` on a quiet machine, passed
  in 7.4 minutes, the proof in under a minute.
- ``readout``'s outline is 2,088 um2 under its target, less than a row; the clock skew rose with the smaller
  leaves (0.294 and 0.308 ns); the port frame code turns a port buffer into an inverter pair but not the reverse.
- The power figures are the sign-off's on the workload, without glitch power, and the drop is static with the
  chip's crossings as ideal sources, as in earlier releases.
