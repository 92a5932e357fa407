# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit
readout chip. It takes one complex 10-bit ADC sample per cycle at 115 MHz, or at 130 MHz in the faster grade,
mixes it down for six tones, sums eight samples into a point, integrates each tone's points against
a weight kernel into a state bit for the feedback controller, and averages the points across shots in two SRAM
banks that the host drains in turn. Settings and weights arrive over a 50 MHz register ring. It is one flat
block on IHP SG13G2 with five SRAM macros, about 32,000 cells. From release 1.5 it comes in two sizes: `readout`
with six tone lanes, at both grades, and `readout8` with eight, at 115 MHz, for a feedline of eight resonators.
`readout8` is the same RTL with the same ports, memories and port budgets in an outline of its own, about 40,000
cells, with its own views (doc/integration.rst, The eight-lane derivative readout8).

<img src="runs/readout_1.7.png" width="560" alt="release 1.7's readout with its spare half-clusters and reset trees marked">

Release 1.7's `readout`, above, with its 42 spare half-clusters in green and the reset trees' buffers in yellow
(`make picture-spares`; `readout8` in runs/readout8_1.7.png).

## Targets and results

Release 1.7 is the current release: both blocks with release 1.6's function, port timing, outlines and abstracts,
in a new layout with a spare flop within 150 um of every register and a balanced clock tree (doc/physical.rst,
Clock trees and scan, Spare cells). Its figures come from run S14, `make signoff` from a fresh clone of the commit
named in the Release section into an empty build folder (runs/release-1.7.rst). Those of release 1.6 come from
S13, the same on commit 5ac0e07. The columns of releases 1.0 to 1.5 stand in runs/release-history.rst.

| Target | Required | `readout` 1.7 (S14) | `readout130` 1.7 (S14) | `readout8` 1.7 (S14) | `readout` 1.6 (S13) | `readout130` 1.6 (S13) | `readout8` 1.6 (S13) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Die area, by the rule: routed cells at 56% of the area left by memories and halos, 1.5:1 | release 1.6's outlines: `readout` at most 1,729,400 um2, `readout8` at most 1,928,600 um2 | 1,729,311.9 um2, 1610.88 x 1073.52 um, 1.501:1, release 1.6's | the same layout | 1,928,525.8 um2, 1700.64 x 1134.00 um, 1.500:1, release 1.6's | 1,729,311.9 um2, 1610.88 x 1073.52 um, 1.501:1 | the same layout | 1,928,525.8 um2, 1700.64 x 1134.00 um, 1.500:1 | goals, `make outline`, `make check` |
| Memories' keep-outs | sized by what pins, grid and routing need | 701,270 um2, as in 1.6 | the same | the same | 701,270 um2 (halos 4 um at the pins, 3 um elsewhere, 12 um west of the weights) | the same | the same | `make area-breakdown` |
| Utilization of the area left by memories and halos | 56%, within 55.0 to 57.0% | 55.9% | 55.9% | 55.9% | 56.4% | 56.4% | 56.1% | `make check` |
| Core clock, slow corner (1.08 V, 125 C) | 8.70 ns at 115 MHz, 7.69 ns at 130 MHz | setup slack +1.212 ns (built at 7.69 ns) | +0.202 ns | +0.554 ns | setup slack +1.158 ns (built at 7.69 ns) | +0.148 ns | +0.418 ns | slack |
| Hold, slow and fast corners, both modes | met | +0.072 ns | +0.072 ns | +0.079 ns | +0.079 ns | +0.079 ns | +0.081 ns | slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | applied | applied | applied | applied | applied | sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met at the chip's route loads (17 to 178 fF) | met | met | met at the chip's route loads (17 to 178 fF) | met | met | sdc, slack |
| Latency, last tone | at most 16 cycles at six tones, 17 at eight, same every shot | 15 and 15 | 15 and 15 | 17 and 17 | 15 and 15 | 15 and 15 | 17 and 17 | bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | bench |
| Banks dropped with `drain_ready` high | 0 | 0 | 0 | 0 at 2 shots a bank | 0 | 0 | 0 at 2 shots a bank | bench |
| Function against the release before | cycle-exact at every port | synthesized netlist equal to release 1.6's by SHA-256 (N2), so 1.6's function by construction | (the same netlist) | equal to release 1.6's (N3) | 196 of 196 runs with every port equal at every edge, at both periods | (the same runs) | 196 of 196 | `make synth`, `make cosim` |
| Testbench runs | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | bench |
| Power on the workload | `readout` at most 31.1 mW at 115 MHz and 34.5 mW at 130 MHz; `readout8` reported against release 1.6, a rise over 2% explained | 26.86 mW | 29.24 mW | 32.94 mW (+0.3%) | 27.31 mW | 29.72 mW | 32.84 mW | power, goals |
| Static IR drop | 2% per rail, the block's share 0.5% | 0.096% (1.15 mV) | 0.105% (1.27 mV) | 0.090% (1.08 mV) | 0.101% (1.21 mV) | 0.112% (1.35 mV) | 0.105% (1.26 mV) | ir |
| Clock tree at the slow corner | `clk` skew at most 0.20 ns by `make clock-tree` | skew 0.157 ns by `make clock-tree`, 0.151 ns by the sign-off; insertion 1.456 ns, slew 79 ps | the same | skew 0.146 ns, 0.150 ns by the sign-off; insertion 1.388 ns | skew 0.294 ns, insertion 1.569 ns, slew 77 ps | the same | skew 0.308 ns, insertion 1.472 ns | `make clock-tree`, clocks |
| Spare cells | about 0.5 points, every register within 150 um | 21 clusters in 42 halves of 8 cells, 5,258 um2 (0.51 points); every register within 136.4 um | the same | 25 clusters in 50 halves, 6,260 um2 (0.51 points); within 135.2 um | 21 clusters of 16 cells, 5,258 um2 (0.51 points); every register within 208.3 um, the likely ones within 181.9 um | the same | 25 clusters, 6,260 um2 (0.51 points); within 212.2 um, 177.0 um | `make check` |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 24 | the same | worst 15 | worst 24 | the same | worst 15 | `make fanout` |
| Cells as placed | about 32,000 (`readout`), about 40,000 (`readout8`) | 31,698, 31,362 without the spares | the same | 37,776, 37,376 without the spares | 31,766, 31,430 without the spares | the same | 37,978, 37,578 without the spares | placement |
| Registers |  | 4,883 | the same | 5,791 | 4,883 | the same | 5,791 | synthesis |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip | signals on Metal2 to Metal5; Metal1 rails, Metal5 over the memories, TopMetal1 over the block; nothing on TopMetal2 | the same | the same | signals on Metal2 to Metal5; Metal1 rails, Metal5 over the memories, TopMetal1 over the block; nothing on TopMetal2 | the same | the same | routing, `make check` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | coverage |
| Mutants caught | 26 of 30, 14 of 20 control; release 1.7: every mutant of the draw | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 19 of 20 (Status) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 19 of 20 (Status) | mutants |
| Abstract | kept byte for byte from the release that set the outline | `views/readout.lef`, release 1.6's, built equal to it | the same | `views/readout8.lef`, release 1.6's, built equal to it | `views/readout.lef`, new, built equal to it | the same | `views/readout8.lef`, new, built equal to it | `make views`, rebuilt |

## Status

Release 1.7 is the current release: `readout` at both grades and `readout8`, with release 1.6's function, port
timing, outlines and abstracts in a new layout. S14, `make signoff` from a fresh clone of release 1.7's commit,
ended in SIGNOFF PASS at all three levels (`readout`, `readout130` and `readout8`) with every group passing, the
committed views and spare lists equal to the rebuilt ones, every main figure within 2% of the record and the
project's own checks passed at both blocks. S14R, S14F and S14E, the `--release` runs of the three levels on
S14's build, each with its own output folder, ended in SIGNOFF PASS with nothing open. S14's netlists, DEF,
SPEFs, views and spare lists equal those of CT10, the work build whose sign-off (CT10S) renewed the record, by
SHA-256.

Closed in release 1.7:

- Every register is within 150 um of a spare flip-flop at both sizes (136.4 and 135.2 um after routing), at the
  same 0.51 points of utilization, since each cluster is placed as two halves with a flop each. The physical
  design notes (Spare cells) give the choice, its reasons and what a change can build from a half or a cluster.
- The `clk` skew at the slow corner is 0.157 ns at `readout` and 0.146 ns at `readout8` by `make clock-tree`
  (0.151 and 0.150 ns by the sign-off), against the bound of 0.20 ns and release 1.6's 0.294 and 0.308 ns. The
  causes were the spare flops' leaves added after the tree, the root buffer moved to the pin after the tree, and
  the delay that routing adds to the memories' gated branches (runs/release-1.7.rst).
- The kernel's tone spacing is asserted: two points of one tone reach the term stage at least 8 cycles apart, and
  no write to a tone's accumulator lands in the cycle that its integral is taken. Each assertion fails on its
  bad input (`make kernel-spacing-bad-input`) and holds in every testbench run at both sizes, and the
  synthesized netlists equal release 1.6's by SHA-256.
- `readout8`'s survivors 7, 13 and 100 are shown to change no output, 100 by the equivalence checker and 7 and
  13, which it left undecided, as properties proved in an open prover (`make mutant-proofs`, runs/testbench-1.7.rst).
  Two escapes that review draws found, one at eight lanes only, are now caught.
- The port frame takes a port cell that is a buffer in one netlist and an inverter or inverter pair in the other,
  both ways (`make frame-swap`).
- The reset synchronizers drive their bypass directly, so the core release no longer crosses the block through a
  chain of buffers (35 of them and 4.6 ns in trial CT8).
- The power goals hold: `readout` draws 26.86 mW at 115 MHz and 29.24 mW at 130 MHz against 31.1 and 34.5 mW, and
  `readout8` 32.94 mW, 0.3% above release 1.6's 32.84 mW.

Open in release 1.7, and outside the sign-off:

- `readout8` catches 27 of 30 and 19 of 20 in S14, the bars being 26 and 14; its survivors are 7, 13, 31 and 100. Survivors 7, 13 and 100 are shown to change no output and are listed with their proofs, and the sign-off's own proof closed 7 in CT10S but not in S14. Survivor 31 (`u_serializer.pt_valid` without its reset) has no
  test and no proof and stays in `tb/pending`: the extra points it lets through after a reset reach only
  accumulators and sum words that are written again before any port shows them, and the equivalence checker
  compares the memories at their pins, where they differ. Every testbench run and a co-simulation against the
  design (U3) show no port difference, and a proof would have to follow the sums through the memories to the next
  first shot, so the target of every mutant caught is missed by this one. The sign-off's own proofs of equivalent
  mutants are not repeatable from run to run, so the counts can move by one without a change to the testbench.
- The proofs of survivors 7 and 13 rest on one step argued by hand: a mutant that differs only in states the
  design never reaches behaves like the design.
- The kernel and the averager's bank record still rest on co-simulation and, from this release, assertions; the
  equivalence checker leaves the kernel's changes of release 1.6 undecided.
- `readout`'s worst broadcast fanout is exactly at the limit of 24.
- A spare flop can sit up to 360 um from the buffer that drives its clock, on a wire that the tree builder sized
  and the sign-off times.
- `readout`'s outline is 2,088 um2 under its target, less than one row of the die.

Release 1.6, the release before, is signed off at all three levels (S13, runs/release-1.6.rst), and so is release
1.5: S12 ended
in SIGNOFF PASS at `readout`, `readout130` and `readout8`, and its `--release` runs passed with nothing open
(runs/release-1.5.rst). Releases 1.3 to 1.4 are recorded in runs/release-1.3.rst to runs/release-1.4.rst, and
release 1.3's 130 MHz grade, never signed off because of a fault in the testbench, was signed off as release
1.3.1.

Open, and outside the sign-off: the spare cells are outside the scan chains; DRC ran without the
density rules, since the block carries no metal fill and leaves it to the chip; the corner parasitics are the kit's nominal
extraction rules scaled by 1.12 and 0.88; the timing models leave out the `-through` and `-to` exceptions, so
they are tighter than the block; the drop is static, with the chip's crossings as ideal sources; the bound of
12 core cycles from a ring write to the staging copy is checked by every testbench run at both periods, and
`make bench-probe` tries it at four phases of the ring clock across one ring period, at both levels
(run U11 on release 1.7's RTL: 256 runs at `readout` and 128 at `readout8`, none failed); the co-simulation against release 1.7 runs in a two-state simulator with the
testbench's stimulus, so it leaves out scan mode and the probe's ring phases; the power figures hold for the workload, and windows back to back would
save less. The known weaknesses of the testbench are listed at the end of
runs/first-full-pass.rst, in runs/eco1.rst, runs/release-1.2.rst, runs/eco2.rst, runs/release-1.3.rst,
runs/release-1.3.1.rst, runs/release-1.4.rst, runs/release-1.5.rst, runs/release-1.6.rst, runs/testbench-1.7.rst,
runs/release-1.7.rst, runs/testbench-1.8.rst and in
doc/design_review.rst.

## Release

Release 1.7 is commit 1c11290: release 1.6's design in a new layout of both blocks, with the spare cells as
halves at twice the sites, the clock roots placed before the tree, the reset synchronizers' held nets, and the
testbench, assertions and proofs of this release. S14, `make signoff THREADS=8` from a fresh clone of that commit
into an empty build folder, took 59 minutes: it built both blocks, signed off `readout` at 115 MHz and 130 MHz
and `readout8` at 115 MHz (SIGNOFF PASS all three) and ran the project's own checks at both blocks, which passed.
S14R, S14F and S14E, the `--release` runs of the three levels on S14's build, ended in SIGNOFF PASS with nothing
open (runs/release-1.7.rst). The figures of `readout`: 1,729,311.9 um2, setup +1.212 ns at 8.70 ns and +0.202 ns
at 7.69 ns, hold +0.072 ns, 26.86 mW at 115 MHz and 29.24 mW at 130 MHz, 0.096% and 0.105% drop, 4,883 registers
in 31,698 cells at 55.9%; of `readout8`: 1,928,525.8 um2, setup +0.554 ns, hold +0.079 ns, 32.94 mW, 0.090% drop,
5,791 registers in 37,776 cells at 55.9%. DRC and LVS are clean at both, and each abstract is built equal to its
committed one. The timing models are `views/readout_1.7_*.lib` (both grades) and `views/readout8_1.7_*.lib`,
with the spare lists `views/readout_spares.csv` and `views/readout8_spares.csv`. The commits after it add the
release record and documents, and none changes the RTL, testbench, constraints, flow or views.

Release 1.6 is commit 5ac0e07: both blocks in their new outlines, with release 1.5's function and port timing,
new abstracts and pin lists, and their port frames. S13, `make signoff THREADS=8` from a fresh clone of that
commit into an empty build folder, took 68 minutes and ended in SIGNOFF PASS at all three levels, with the
project's own checks passed and S13R, S13F and S13E passing with nothing open (runs/release-1.6.rst). Its timing
models are `views/readout_1.6_*.lib` and `views/readout8_1.6_*.lib` at that commit.

Release 1.5 is commit 3aca45f: release 1.4's `readout` unchanged, and `readout8`, the same RTL at eight tone lanes
in its own outline. S12, `make signoff THREADS=8` from a fresh clone of that commit into an empty build folder,
took 51.0 minutes: it built both blocks, signed off `readout` at 115 MHz and 130 MHz and `readout8` at 115 MHz
(SIGNOFF PASS all three) and ran the project's own checks at both blocks, which passed. S12R, S12F and S12E, the
`--release` runs of the three levels on S12's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.5.rst). The figures of `readout8`: setup +0.479 ns and hold +0.096 ns at 8.70 ns, 34.16 mW on the
eight-tone workload, 0.096% drop, 5,884 registers in 39,698 cells at 56.4%, latency 17 cycles, DRC and LVS
clean, and the abstract built equal to `views/readout8.lef`. Its timing models are `views/readout8_1.5_*.lib`,
and its spare list `views/readout8_spares.csv`. Those of `readout` are release 1.4's.

Release 1.4 is commit a85b50d, the clock gates of release 1.4 in a new layout for both grades. S10, `make signoff
THREADS=8` from a fresh clone of that commit into an empty build folder, took 41.6 minutes: it built the layout once,
signed it off at 115 MHz and at 130 MHz (SIGNOFF PASS both) and ran the project's own checks, which passed. S10R
and S10F, the `--release` runs of both grades on S10's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.4.rst). Its figures: 28.26 mW at 115 MHz and 30.78 mW at 130 MHz, setup +1.060 ns at 8.70 ns and
+0.050 ns at 7.69 ns, hold +0.071 ns, 4,976 registers in 33,065 cells, 0.078% and 0.086% drop, DRC and LVS clean,
and the abstract built equal to `views/readout.lef`. Its timing models are `views/readout_1.4_*.lib` for both
grades, and its spare list `views/readout_spares.csv` is new, with the spares in new places.

Release 1.3.1 is commit caf4e25, release 1.3's layout and views with the corrected testbench. S9, `make signoff
THREADS=8` from a fresh clone of that commit into an empty build folder, took 41.8 minutes: it built the layout
once, signed it off at 115 MHz and at 130 MHz (SIGNOFF PASS both) and ran the project's own checks, which passed.
S9R and S9F, the `--release` runs of both grades on S9's build, ended in SIGNOFF PASS with nothing open
(runs/release-1.3.1.rst). Its figures are release 1.3's: setup +1.085 ns at 8.70 ns and +0.075 ns at 7.69 ns,
hold +0.072 ns, 34.59 mW at 115 MHz and 38.35 mW at 130 MHz, 0.102% and 0.114% drop, DRC and LVS clean, and the
abstract built equal to `views/readout.lef`. Its timing models are release 1.3's, `views/readout_1.3_*.lib`, for
both grades. The commits after it up to ae834a5 add the GDS comparison (`make gds-compare`), the bad inputs of
the timed-write checks (`make bench-bad-input`) and the release record, and none of them changes the testbench,
RTL, constraints, flow or views.

Release 1.3 is commit ee0dbfd, one layout for both grades. S8, `make signoff THREADS=8` from a fresh clone of
that commit into an empty build folder, took 41.5 minutes: it built the layout once, signed it off at 115 MHz
(SIGNOFF PASS) and at 130 MHz (SIGNOFF OPEN, open only on the testbench's miss in Status), and ran the project's
own checks, which passed. S8R, `signoff run signoff/readout.toml --release` on S8's build, ended in SIGNOFF PASS
with nothing open. S8F, `signoff run signoff/readout130.toml --release`, ended in SIGNOFF FAIL on the five open
items of `tb/pending` and nothing else, so the 130 MHz grade is not signed off (runs/release-1.3.rst). Its
figures: setup +1.085 ns at 8.70 ns and +0.075 ns at 7.69 ns, hold +0.072 ns, 4,976 registers in 33,124 cells,
34.59 mW at 115 MHz and 38.35 mW at 130 MHz, 0.102% and 0.114% drop, DRC and LVS clean, and the abstract built
equal to `views/readout.lef`. Its timing models are `views/readout_1.3_*.lib`, with the spare list
`views/readout_spares.csv` and the abstract `views/readout.lef` that every release shares.

Release 1.2.1 is commit 81432f5, ECO 2 on release 1.2's routed database, signed off by S7, S7E and S7R
(runs/eco2.rst). Its figures: setup +0.810 ns and hold +0.078 ns, 4,976 registers in the same 32,723 cells, 0
cells added, removed, resized or moved and 50 nets rerouted, 34.70 mW and 0.119% drop, DRC and LVS clean, and
the abstract built equal to `views/readout.lef`. Release 1.2 is commit 0c60e88, signed off by S6 and S6R
(runs/release-1.2.rst). Release 1.1 is commit 30fc92a, ECO 1 on release 1.0's routed database, signed off by
S5, S5E and S5R. Release 1.0 is commit 0dd88ae, signed off by S4 and S4R. Each is rebuilt from a clone of its
own commit into an empty build folder:

    git clone REPOSITORY readout-1.2.1 && cd readout-1.2.1 && git checkout 81432f5
    make signoff THREADS=8

At 81432f5, `make signoff` rebuilds release 1.2, signs it off, runs ECO 2 on its routed database and signs
release 1.2.1 off; `make views` and `make eco-views` write each release's views. At 0c60e88 it rebuilds and
signs off release 1.2 alone, at 30fc92a releases 1.0 and 1.1 (ECO 1 on 1.0's routed database), and at 0dd88ae
release 1.0 alone. Each release's timing models are committed at its commit: `views/readout_1.2.1_*.lib` at
81432f5, `views/readout_1.2_*.lib` at 0c60e88, `views/readout_1.0_*.lib` and `views/readout_1.1_*.lib` at
30fc92a, and `views/readout_*.lib` at 0dd88ae. S6 and S7 were such rebuilds of 0c60e88 and 81432f5, and S8 of ee0dbfd;
none of these commits changed since, and none was rebuilt for release 1.3.1 or 1.4. At ee0dbfd, `make signoff` rebuilds
release 1.3 and signs off its 115 MHz grade, with the 130 MHz grade open on its testbench's miss.

## Building

The test command is `make ci`, which `.ci/run` calls: the sign-off command's lock, design and bench checks of
both grades of `readout` (`signoff/readout130.toml` and `signoff/readout.toml`) and of `readout8`
(`signoff/readout8.toml`), and coverage and mutants of `readout` at 115 MHz; beside them, the flow of `readout`
through placement at 7.69 ns, the sign-off command's early run of the 130 MHz grade on the placed DEF, the
equivalence proof of the placed netlist against the RTL, the floorplan, scan and spare check with its bad inputs,
and the broadcast fanout check, and `readout8`'s flow through placement at 8.70 ns with its early run, floorplan
check and fanout check.

Every layout target takes `LEVEL=readout8` to build the eight-lane block under `build/readout8/` from the same
scripts (`make place LEVEL=readout8`, `make views LEVEL=readout8`). `make outline` prints a level's outline as
the rule derives it from its scan netlist, beside the frozen setting, and `make area-breakdown` prints the
standard cells of the synthesized netlist and the routed block by unit and by class, and the memories' keep-outs
by side.

`make signoff` rebuilds both blocks from an empty build folder to GDS and the hand-off views. For `readout` it
runs `signoff run signoff/readout130.toml` in the background and `signoff run signoff/readout.toml`, for
`readout8`, in the background beside them, `signoff run signoff/readout8.toml`, and for each block the
project's own checks: floorplan, spare and scan targets, scan shift through every chain, outputs after reset in
a four-state simulation, broadcast fanout, the clock trees' skew and insertion delay and the reset trees against
their limits, the compare stage's slack, and the views read back. It passes only if all of them pass, with the
items of `tb/pending` taken as open, not failed (from release 1.7 the list holds one row of the project's own, `readout8`'s mutant survivor 31, which no check opens). `design130.json` is `design.json` with `clk` at 7.69 ns
and the 130 MHz constraints, so that the testbench runs at that period, and `design8.json` is `design.json` with
the wrapper `rtl/readout8.sv` as its top and the testbench's `READOUT8` define, which makes `readout8` its dut. The block is one flat level, so there
is no flat timing across a hierarchy to run. Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `final` and `gds`. Each stage saves its database under `build/` and runs again only
when the content of its inputs changes. `make path-classes` prints the worst setup slack by class at 7.69 ns
(or against `SDC_CLASSES=constraints/readout_func.sdc`). `make gds-compare GDS_REFERENCE=...` compares the
routed GDS with another build's, record by record apart from the date stamps.

Three targets run the testbench outside CI, in the simulator that the sign-off command uses (doc/spec.rst,
Verification). `make bench-seeds` runs every test with seeds 1 to 8 at 8.70 and 7.69 ns, and the sign-off runs.
`make bench-probe` runs `backpressure`, `random`, `boundary` and `timing` at both periods with `ring_clk` starting
0, 5, 10 and 15 ns after `clk` (at `readout8`, `LEVEL=readout8`, at its one period). `make bench-counts-1.3` runs release 1.3's testbench with only the timed-write
counts added (`tests/cases/readout_tb_1.3_counts.patch`), and passes only if its `backpressure` run still misses
a timed write at 7.69 ns. Each prints a table of verdicts and timed-write counts. `make bench-bad-input` shows
the timed-write checks failing on two broken copies of the testbench. `make cosim` compiles the RTL and release
1.5's RTL (commit 3aca45f) together, runs the same tests as `make bench-seeds` at both levels and compares every
output port of the two at every clock edge, and `make cosim-bad-input` shows it failing on a copy with one output changed.
`make kernel-spacing-bad-input` shows each of the kernel's spacing assertions stopping the testbench on a
broken copy of the RTL. `make bench-mutants` runs the testbench on each mutant kept as a patch under
`tests/cases/` and fails unless the ones it must catch are caught, and `make mutant-proofs` proves that
`readout8`'s survivors 7, 13 and 100 change no output (the equivalence checker for 100, and an open prover for
the two properties behind 7 and 13, which it left undecided), each with a bad input that must fail. `make
frame-swap` applies the port frame to a placed design whose port cells were swapped between buffers and
inverters both ways, and is part of CI.
`make power-analysis` prints the power by class and by top-level instance from the sign-off command's power
reports, and each register group's clocked and changed edges on the workload (`POWER_BUILD=...` reads another
build).

`make views` writes the hand-off views under `build/views/`: GDS, LEF abstract, final netlist, SPEF at the
slow and fast corners, SDC for the functional mode of each grade (`readout_func.sdc` at 115 MHz,
`readout130_func.sdc` at 130 MHz) and for scan shift, Liberty at the slow and fast corners for both grades, and
the spare list. `make check-views` reads them back. The abstract, both Liberty views and the spare list are also
committed under `views/`. `make spare-list` writes the committed spare list from the routed layout,
`make port-frame FRAME_DEF=... FRAME_SOURCE=...` writes a level's port frame (`flow/port_frame.txt`,
`flow/port_frame8.txt`) from the routed DEF of its first layout in its outline, `make pin-table` writes the pin
lists doc/pins.rst and doc/pins8.rst from the committed abstracts, and `make feed-points` writes the sign-off's
supply feed points (signoff/feed_points.toml, signoff/readout8_feed_points.toml) from the routed layout. `make picture-spares`
draws the layout picture above. Each check has a `-bad-input` target that shows it failing on a broken copy
(`check-bad-input`, `checks-bad-input`, `clock-tree-bad-input`, `check-views-bad-input`, `gds-compare-bad-input`).

Tools needed: the `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named in tools/README.rst with their versions; OpenROAD, Verilator, KLayout and Magic;
Python 3 with NumPy; and the IHP SG13G2 kit and flow platform under `$PDK_ROOT` and `$FLOW_HOME`.

## Where things are

| Path | Contents |
|---|---|
| doc/spec.rst | the specification: function, numerics, timing, resets, floorplan and clocking |
| doc/interface.rst | ports, register map, and the outcome where requests meet |
| doc/physical.rst | outline, memories, pins and the port frame, power grid and its drop, clock trees, scan, spare cells, reset trees, the 130 MHz grade, power |
| doc/integration.rst | notes for the chip team: pins, views, power feed, port timing, clocks, frames, scan |
| doc/pins.rst, doc/pins8.rst | every signal pin's position of `readout` and of `readout8`, generated from the abstracts |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/eco.rst | ECO 1, the strict threshold compare of release 1.1 (its files are at commit 30fc92a), and ECO 2, the invalid-sample flag of release 1.2.1 (its files are at commit 81432f5): plans, methods and targets |
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench, and the list of open items (`tb/pending`: `readout8`'s mutant survivor 31) |
| tests/ | the checks' bad inputs, and the testbench targets outside CI (`tests/bench_probe.mk`, `tests/cosim.mk`) |
| constraints/ | constraints by mode and grade |
| flow/ | layout stages, the spare step, the reset trees, the port frame and the views |
| views/ | the committed LEF abstracts, Liberty views and spare lists of `readout` and `readout8` (release 1.6) |
| scripts/, checks.mk, power.mk | the project's own checks and generators, and the power analysis |
| signoff/ | the sign-off configurations of `readout`'s two grades and of `readout8`, their shared settings, the locked limits of each and the supply feed points of each block |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records, the release history of the targets table, the recorded sign-off figures and the layout pictures |
