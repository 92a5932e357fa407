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

<img src="runs/readout_1.6.png" width="560" alt="release 1.6's readout with its spare clusters and reset trees marked">

Release 1.6's `readout`, above, with its spare clusters in green and the reset trees' buffers in yellow (`make
picture-spares`; `readout8` in runs/readout8_1.6.png).

## Targets and results

Release 1.6 is the current release: both blocks with release 1.5's function, cycle for cycle at every port, in
outlines 5.1% and 5.5% smaller, derived by the same rule (doc/physical.rst, Area recovery). Its figures come from
run S13, `make signoff` from a fresh clone of the commit named in the Release section into an empty build folder
(runs/release-1.6.rst). Those of release 1.5 come from S12, the same on commit 3aca45f, where `readout` is release
1.4's layout. The columns of releases 1.0 to 1.5 stand in runs/release-history.rst.

| Target | Required | `readout` 1.6 (S13) | `readout130` 1.6 (S13) | `readout8` 1.6 (S13) | `readout` 1.5 (S12) | `readout130` 1.5 (S12) | `readout8` 1.5 (S12) | Source |
|---|---|---|---|---|---|---|---|---|
| Die area, by the rule: routed cells at 56% of the area left by memories and halos, 1.5:1 | release 1.6: `readout` at most 1,731,400 um2, `readout8` at most 1,938,700 um2 (5% below 1.4 and 1.5) | 1,729,311.9 um2, 1610.88 x 1073.52 um, 1.501:1 | the same layout | 1,928,525.8 um2, 1700.64 x 1134.00 um, 1.500:1 | 1,822,528.5 um2, 1651.20 x 1103.76 um | the same layout | 2,040,764.5 um2, 1747.20 x 1168.02 um | goals, `make outline`, `make check` |
| Memories' keep-outs | sized by what pins, grid and routing need | 701,270 um2 (halos 4 um at the pins, 3 um elsewhere, 12 um west of the weights) | the same | the same | 777,634 um2 (20 um) | the same | the same | `make area-breakdown` |
| Utilization of the area left by memories and halos | 56%, within 55.0 to 57.0% | 56.4% | 56.4% | 56.1% | 57.0% | 57.0% | 56.4% | `make check` |
| Core clock, slow corner (1.08 V, 125 C) | 8.70 ns at 115 MHz, 7.69 ns at 130 MHz | setup slack +1.158 ns (built at 7.69 ns) | +0.148 ns | +0.418 ns | +1.060 ns | +0.050 ns | +0.479 ns | slack |
| Hold, slow and fast corners, both modes | met | +0.079 ns | +0.079 ns | +0.081 ns | +0.071 ns | +0.071 ns | +0.096 ns | slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | applied | applied | applied | applied | applied | sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met at the chip's route loads (17 to 178 fF) | met | met | met | met | met | sdc, slack |
| Latency, last tone | at most 16 cycles at six tones, 17 at eight, same every shot | 15 and 15 | 15 and 15 | 17 and 17 | 15 and 15 | 15 and 15 | 17 and 17 | bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | bench |
| Banks dropped with `drain_ready` high | 0 | 0 | 0 | 0 at 2 shots a bank | 0 | 0 | 0 | bench |
| Function against release 1.5 | cycle-exact at every port | 196 of 196 runs with every port equal at every edge, at both periods | (the same runs) | 196 of 196 |  |  |  | `make cosim` |
| Testbench runs | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | bench |
| Power on the workload | `readout` at most 31.1 mW at 115 MHz and 34.5 mW at 130 MHz; `readout8` reported against release 1.5 | 27.31 mW | 29.72 mW | 32.84 mW | 28.26 mW | 30.78 mW | 34.16 mW | power, goals |
| Static IR drop | 2% per rail, the block's share 0.5% | 0.101% (1.21 mV) | 0.112% (1.35 mV) | 0.105% (1.26 mV) | 0.078% | 0.086% | 0.096% | ir |
| Clock tree at the slow corner |  | skew 0.294 ns, insertion 1.569 ns, slew 77 ps | the same | skew 0.308 ns, insertion 1.472 ns | skew 0.213 ns, insertion 1.363 ns | the same | skew 0.280 ns, insertion 1.513 ns | clocks |
| Spare cells | about 0.5 points, every register within about 150 um | 21 clusters of 16 cells, 5,258 um2 (0.51 points); every register within 208.3 um, the likely ones within 181.9 um | the same | 25 clusters, 6,260 um2 (0.51 points); within 212.2 um, 177.0 um | 20 clusters, 5,008 um2 (0.48 points); within 208 um, 184 um | the same | 25 clusters, 6,260 um2 (0.50 points); within 209 um, 177 um | `make check` |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 24 | the same | worst 15 | worst 20 | the same | worst 14 | `make fanout` |
| Cells as placed | about 32,000 (`readout`), about 40,000 (`readout8`) | 31,766, 31,430 without the spares | the same | 37,978, 37,578 without the spares | 33,065 | the same | 39,698 | placement |
| Registers |  | 4,883 | the same | 5,791 | 4,976 | the same | 5,884 | synthesis |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip | signals on Metal2 to Metal5; Metal1 rails, Metal5 over the memories, TopMetal1 over the block; nothing on TopMetal2 | the same | the same | the same | the same | the same | routing, `make check` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 19 of 20 (Status) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 | mutants |
| Abstract | kept byte for byte from the release that set the outline | `views/readout.lef`, new, built equal to it | the same | `views/readout8.lef`, new, built equal to it | release 1.0's | the same | release 1.5's | `make views`, rebuilt |

## Status

Release 1.6 is the current release: `readout` at both grades and `readout8`, each in a new outline about 5%
smaller, with release 1.5's function at every port. S13, `make signoff` from a fresh clone of release 1.6's
commit, ended in SIGNOFF PASS at all three levels (`readout`, `readout130` and `readout8`) with every group
passing, the committed views and spare lists equal to the rebuilt ones, every main figure within 2% of the
record and the project's own checks passed at both blocks. S13R, S13F and S13E, the `--release` runs of the three levels on S13's build, each with its own output folder, ended in SIGNOFF PASS with nothing open. S13's netlists, DEF, SPEFs, views and
spare lists equal those of Z4, the work build whose sign-off (Z4S) renewed the record, by SHA-256.

Closed in release 1.6: both die areas are under their targets (1,729,311.9 against 1,731,400 um2, and
1,928,525.8 against 1,938,700 um2), the outlines were derived once by the rule from the final scan netlists and no
trial moved them, the routed cells sit at 56.4% and 56.1%, and every locked limit holds at all three levels.
`readout` draws 27.31 mW at 115 MHz and 29.72 mW at 130 MHz against its goals of 31.1 and 34.5 mW, and
`readout8` 32.84 mW against release 1.5's 34.16 mW. `readout8` now has a port frame, taken like `readout`'s from
its first layout in the new outline, so a later release keeps both abstracts byte for byte; release 1.5's open
item on it is closed. Every port of the new RTL equals release 1.5's at every edge of 196 runs at each size
(`make cosim` against commit 3aca45f).

Open in release 1.6, and outside the sign-off:

- `readout8` catches 27 of 30 mutants and 19 of 20 of control, against release 1.5's 29 of 30 and 19 of 20 and
  the sign-off's bars of 26 and 14. Two survivors are new in this draw and are listed in `tb/pending`:
  `u_drain.header_issue` held at 0 in `read_point`'s logic (7) and a stage of the FIFO's read-pointer
  synchronizer without its reset (13). Release 1.5's two survivors, `u_serializer.pt_valid` without its reset
  (31) and the inverted enable of `u_window.weight_tone_count` (100), survive too. The testbench is locked for
  this release, so they get their tests after it. `readout` catches 30 of 30 and 20 of 20.
- The kernel's two register changes and the averager's bank record rest on co-simulation. The equivalence
  checker proved release 1.5's netlist against its RTL but left both kernel changes undecided, since they hold
  only because points of one tone come at least a frame apart (runs/release-1.6.rst).
- `readout`'s outline is 2,088 um2 under its target, less than one row of the die, so any growth of the cells
  that a later release brings shows as utilization, not area.
- The clock trees' skew grew with the smaller leaves (0.294 ns at `readout`, 0.308 ns at `readout8`), which no
  limit bounds and the port budgets absorb.
- The port frame can turn a port's buffer into an inverter pair but not the reverse, so a later netlist whose
  port cell is an inverter where the frame has a buffer stops the placement.
- 319 of the 16,172 points of `readout`'s comparison with the RTL, and 391 of 20,231 of `readout8`'s, rest on
  random cycles rather than proof.

Release 1.5, the release before, is signed off at all three levels, and the Release section names it: S12 ended
in SIGNOFF PASS at `readout`, `readout130` and `readout8`, and its `--release` runs passed with nothing open
(runs/release-1.5.rst). Releases 1.3 to 1.4 are recorded in runs/release-1.3.rst to runs/release-1.4.rst, and
release 1.3's 130 MHz grade, never signed off because of a fault in the testbench, was signed off as release
1.3.1.

Open, and outside the sign-off: the spare clusters meet the budget of about 0.5 points but not the 150 um
distance, which would take about 36 clusters and push the routed block out of the floorplan check's band
(the physical design notes, Spare cells); the spare cells are outside the scan chains; DRC ran without the
density rules, since the block carries no metal fill and leaves it to the chip; the corner parasitics are the kit's nominal
extraction rules scaled by 1.12 and 0.88; the timing models leave out the `-through` and `-to` exceptions, so
they are tighter than the block; the drop is static, with the chip's crossings as ideal sources; the bound of
12 core cycles from a ring write to the staging copy is checked by every testbench run at both periods, and
`make bench-probe` tries it at four phases of the ring clock across one ring period, on `readout`'s RTL only
(run Q16 on release 1.6's RTL: 256 runs, none failed); the co-simulation against release 1.5 runs in a two-state simulator with the
testbench's stimulus, so it leaves out scan mode and the probe's ring phases; the power figures hold for the workload, and windows back to back would
save less. The known weaknesses of the testbench are listed at the end of
runs/first-full-pass.rst, in runs/eco1.rst, runs/release-1.2.rst, runs/eco2.rst, runs/release-1.3.rst,
runs/release-1.3.1.rst, runs/release-1.4.rst, runs/release-1.5.rst, runs/release-1.6.rst and in
doc/design_review.rst.

## Release

Release 1.6 is commit 5ac0e07: both blocks in their new outlines, with release 1.5's function and port timing,
new abstracts and pin lists, and their port frames. S13, `make signoff THREADS=8` from a fresh clone of that
commit into an empty build folder, took 68 minutes: it built both blocks, signed off `readout` at 115 MHz and
130 MHz and `readout8` at 115 MHz (SIGNOFF PASS all three) and ran the project's own checks at both blocks, which
passed. S13R, S13F and S13E, the `--release` runs of the three levels on S13's build, ended in SIGNOFF PASS with nothing open (runs/release-1.6.rst). The figures of `readout`: 1,729,311.9 um2, setup +1.158 ns at 8.70 ns
and +0.148 ns at 7.69 ns, hold +0.079 ns, 27.31 mW at 115 MHz and 29.72 mW at 130 MHz, 0.101% and 0.112% drop,
4,883 registers in 31,766 cells at 56.4%; of `readout8`: 1,928,525.8 um2, setup +0.418 ns, hold +0.081 ns,
32.84 mW, 0.105% drop, 5,791 registers in 37,978 cells at 56.1%. DRC and LVS are clean at both, and each abstract
is built equal to its committed one. The timing models are `views/readout_1.6_*.lib` (both grades) and
`views/readout8_1.6_*.lib`, with the spare lists `views/readout_spares.csv` and `views/readout8_spares.csv`.
The commits after it add the release record and documents, and the equivalence run's time budget as a make
variable with the same default; none changes the RTL, constraints, flow settings or views.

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
items of `tb/pending` taken as open, not failed (from release 1.6 the list holds only two rows of the project's own, `readout8`'s new mutant survivors, which no check opens). `design130.json` is `design.json` with `clk` at 7.69 ns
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
0, 5, 10 and 15 ns after `clk`. `make bench-counts-1.3` runs release 1.3's testbench with only the timed-write
counts added (`tests/cases/readout_tb_1.3_counts.patch`), and passes only if its `backpressure` run still misses
a timed write at 7.69 ns. Each prints a table of verdicts and timed-write counts. `make bench-bad-input` shows
the timed-write checks failing on two broken copies of the testbench. `make cosim` compiles the RTL and release
1.5's RTL (commit 3aca45f) together, runs the same tests as `make bench-seeds` at both levels and compares every
output port of the two at every clock edge, and `make cosim-bad-input` shows it failing on a copy with one output changed.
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
| tb/ | the reference model and the self-checking testbench, and the list of open items (`tb/pending`: `readout8`'s two new mutant survivors) |
| tests/ | the checks' bad inputs, and the testbench targets outside CI (`tests/bench_probe.mk`, `tests/cosim.mk`) |
| constraints/ | constraints by mode and grade |
| flow/ | layout stages, the spare step, the reset trees, the port frame and the views |
| views/ | the committed LEF abstracts, Liberty views and spare lists of `readout` and `readout8` (release 1.6) |
| scripts/, checks.mk, power.mk | the project's own checks and generators, and the power analysis |
| signoff/ | the sign-off configurations of `readout`'s two grades and of `readout8`, their shared settings, the locked limits of each and the supply feed points of each block |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records, the release history of the targets table, the recorded sign-off figures and the layout pictures |
