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

<img src="runs/readout_1.4.png" width="560" alt="release 1.4 with its spare clusters and reset trees marked">

Release 1.4, above, with its spare clusters in green and the reset trees' buffers in yellow (`make picture-spares`).

## Targets and results

Seven releases exist. Release 1.0 sets the state bit on `integral >= threshold`.
Release 1.1 sets it on `integral > threshold`, made as ECO 1 on release 1.0's routed database (doc/eco.rst).
Release 1.2 has 1.1's function in the RTL and a new layout with spare cells and designed reset trees, and keeps
the same abstract. Release 1.2.1 adds the bank's invalid-sample flag in bit 16 of the drain header, made as
ECO 2 on release 1.2's routed database from its spare cells and metal alone (doc/eco.rst, ECO 2). Release 1.3
has 1.2.1's function with the flag in the RTL, in a new layout built at 7.69 ns for two speed grades of `clk`,
115 MHz and 130 MHz, with the same outline, pins and abstract (doc/physical.rst, 130 MHz grade), but its
130 MHz grade was not signed off because of a fault in the testbench. Release 1.3.1 is release 1.3's layout and
views with the testbench corrected, signed off at both grades (runs/release-1.3.1.rst). Release 1.4 has 1.3.1's
function, cycle for cycle at the ports, with clock gates on the datapath that cut the power on the workload by
18% at 115 MHz and 20% at 130 MHz, in a new layout with the same outline, pins and abstract (doc/physical.rst,
Power). Release 1.5 adds `readout8`, the same RTL with eight tone lanes, in its own outline at 115 MHz, and
leaves release 1.4's `readout` and its layout as they were (doc/physical.rst, Eight-tone derivative).
Figures of 1.0 come from run S4, `make signoff` from a fresh clone of commit 0dd88ae into an empty build folder
(runs/release-1.0.rst), those of 1.1 from S5, the same on commit 30fc92a (runs/release-1.1.rst), those of
1.2 from S6, the same on commit 0c60e88 (runs/release-1.2.rst), those of 1.3 from S8, the same on commit
ee0dbfd (runs/release-1.3.rst), those of 1.3.1 from S9, the same on commit caf4e25 (runs/release-1.3.1.rst),
those of 1.4 from S10, the same on commit a85b50d (runs/release-1.4.rst), and those of `readout8` in release 1.5
from S12, the same on the commit named in the Release section, which rebuilt release 1.4's `readout` equal to S10
(runs/release-1.5.rst).

| Target | Required | Release 1.0 (S4) | Release 1.1 (S5) | Release 1.2 (S6) | Release 1.3 (S8) | Release 1.3.1 (S9) | Release 1.4 (S10) | `readout8`, release 1.5 (S12) | Source |
|---|---|---|---|---|---|---| --- |--- |---|
| Core clock, 115 MHz grade, slow corner (1.08 V, 125 C) | 8.70 ns | setup slack +1.194 ns | +0.547 ns | +0.812 ns | +1.085 ns | +1.085 ns | +1.060 ns | +0.479 ns (built at 8.70 ns) | slack |
| Core clock, 130 MHz grade, slow corner | 7.69 ns | | | | +0.075 ns | +0.075 ns, signed off | +0.050 ns, signed off | not a grade of `readout8` | slack, `readout130` |
| Hold, slow and fast corners, both modes | met | +0.071 ns | +0.072 ns | +0.078 ns | +0.072 ns at both grades | +0.072 ns at both grades | +0.071 ns at both grades | +0.096 ns | slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | applied | applied | applied | applied | applied | applied | sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met at the chip's route loads (17 to 178 fF) | met | met | met at both grades | met at both grades | met at both grades | met at the same loads | sdc, slack |
| Latency, last of six tones | at most 16 cycles, same every shot | 15 and 15 | 15 and 15 | 15 and 15 | 15 and 15 at both grades | 15 and 15 at both grades | 15 and 15 at both grades | at most 17 cycles at eight tones (the specification's 10 + t): 17 and 17 at eight tones | bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles at both grades | 16 cycles at both grades | 16 cycles at both grades | 16 cycles at eight tones | bench |
| Banks dropped with `drain_ready` high | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 at 2 shots a bank, the fewest at eight tones | bench |
| Testbench runs | every run passes | passed | passed | passed | 12 of 12 at 115 MHz; 11 of 12 at 130 MHz, `backpressure` fails for a reason of the testbench's own (Status) | 12 of 12 at both grades | 12 of 12 at both grades, and every port equal to 1.3.1's in every cycle over 196 runs (`make cosim`) | 12 of 12 | bench |
| Outline | frozen at RTL freeze, 1651.20 x 1103.76 um, 1.5:1 | 1,822,528.5 um2 (at most 1,822,600), 1.496:1 | the same, frozen | the same | the same | the same | the same | frozen for `readout8` at 1747.20 x 1168.02 um by the same rule, 2,040,764.5 um2 (at most 2,040,800), 1.496:1 | goals, `make check`, frozen |
| Abstract | the same in every release | `views/readout.lef` | the same | built equal to it byte for byte | built equal to it byte for byte | built equal to it byte for byte | built equal to it byte for byte | `views/readout8.lef`, built equal to it byte for byte | `make views` |
| Utilization of the area left by macros and halos | 56% | 56.1% | 56.1% | 56.8%, 56.3% without the spares | 56.9%, 56.4% without the spares | 56.9%, 56.4% without the spares (release 1.3's layout) | 56.97%, 56.5% without the spares | 56.4%, 55.9% without the spares | `make check` |
| Spare cells | about 0.5 points, every register within about 150 um | none | none | 20 clusters of 16 cells, 5,008 um2 (0.48 points); every register within 212 um, the likely ones within 177 um | the same clusters; every register within 220 um, the likely ones within 187 um | the same clusters; every register within 220 um, the likely ones within 187 um | the same count and mix in new places; every register within 208 um, the likely ones within 184 um | 25 clusters of 16 cells, 6,260 um2 (0.50 points); every register within 209 um, the likely ones within 177 um | `make check` |
| Spare flops' clock | a clock within 50 um | | | no clock (ECO 2 ran 79 to 114 um of clock wire) | on the core clock, driven from within 49.6 um | on the core clock, driven from within 49.6 um | on the core clock, driven from within 45.5 um | on the core clock, driven from within 49.0 um | `make check` |
| Reset trees | designed, at most 5 levels, no chain | 19 levels of repair buffers, 0.38 to 4.82 ns at the slow corner | the same | core 3 levels, 246 buffers, 0.71 to 0.90 ns; ring 2 levels | core 3 levels, 248 buffers, 0.71 to 0.96 ns; ring 2 levels | core 3 levels, 248 buffers; ring 2 levels, as 1.3 | core 3 levels; ring 2 levels | core 3 levels; ring 2 levels | `make clock-tree` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip | signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps over the five memories and TopMetal1 straps over the whole block; nothing on TopMetal2 | the same | the same | the same | the same | the same | the same | routing, `make check`, `make check-views` |
| Static IR drop | 2% per rail, shared with the chip | 0.102% (1.23 mV at 34.35 mW) at the chip's TopMetal2 crossings, against the block's share of 0.5% | 0.102% (1.23 mV at 34.43 mW) | 0.119% (1.42 mV at 34.67 mW) | 0.102% (1.22 mV at 34.59 mW) at 115 MHz, 0.114% (1.36 mV at 38.35 mW) at 130 MHz | 0.102% (1.22 mV at 34.59 mW) at 115 MHz, 0.114% (1.36 mV at 38.35 mW) at 130 MHz | 0.078% (0.93 mV at 28.26 mW) at 115 MHz, 0.086% (1.04 mV at 30.78 mW) at 130 MHz | 0.096% (1.15 mV at 34.16 mW) | ir, goals |
| Power on the workload, 115 MHz | at most 31.1 mW from release 1.4, 10% below 1.3.1 | 34.35 mW | 34.43 mW | 34.67 mW | 34.59 mW | 34.59 mW | 28.26 mW | 34.16 mW at eight tones, no target | power, goals |
| Power on the workload, 130 MHz | at most 34.5 mW from release 1.4 | | | | 38.35 mW | 38.35 mW | 30.78 mW | | power, goals `readout130` |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 20 | worst 20 | worst 21 | worst 24 | worst 24 | worst 20 | worst 14 | `make fanout` |
| Cells as placed | about 32,000 | 32,437 | 32,465 | 32,723, 32,403 without the spares | 33,124, 32,804 without the spares | 33,124, 32,804 without the spares | 33,065, 32,745 without the spares | about 40,000 at eight tones: 39,698, 39,298 without the spares | placement |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% at 115 MHz; at 130 MHz not run (Status) | 100% and 99.7% at both grades | 100% and 99.7% at both grades | 100% and 99.7% | coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 at 115 MHz; at 130 MHz not run (Status) | 30 of 30, 20 of 20 at both grades | 30 of 30, 20 of 20 at both grades | 29 of 30, 19 of 20 (two survivors that change no port, Status) | mutants |
| ECO size (1.1) | at most twice the plan's estimate, no cell of 1.0 moved | | 216 cells added, 188 removed, 0 moved, 654 nets rerouted (goals 440, 376, 0, 1,314) | | | |  | | frozen, goals |
| ECO size (1.2.1) | metal only, at most twice the plan's estimate | | | 1.2.1 (S7): 0 cells added, removed, resized or moved, 50 nets rerouted (goal 72), base layers unchanged | | |  | | frozen, goals |

## Status

Release 1.5 is the current release: release 1.4's `readout` at both grades, unchanged, and the new `readout8`
at 115 MHz. S12, `make signoff` from a fresh clone of release 1.5's commit, ended in SIGNOFF PASS at all three
levels (`readout`, `readout130` and `readout8`) with every group passing, the committed views and spare lists
equal to the rebuilt ones, every main figure within 2% of the record and the project's own checks passed at both
blocks. S12R, S12F and S12E, the `--release` runs of the three levels on S12's build, passed with nothing open.
S12's `readout` has the same netlists, DEF, SPEFs, views and spare list as S10's by SHA-256, and the same GDS
apart from its date stamps. `readout8` meets its locked limits in the outline frozen for it, 1747.20 x
1168.02 um, with the last of eight tones 17 cycles after the window's last sample in every shot.

Open for `readout8`, and outside the sign-off: two mutants of its draw survive, so it catches 29 of 30 and 19 of
20 against the 30 of 30 and 20 of 20 that `readout` keeps (the sign-off's bars are 26 and 14). Neither changed
any port in 176 runs each, and no test was found that catches them (runs/release-1.5.rst). `readout8` has no
port frame yet, so a later layout keeps its abstract only if it takes a frame from this one. 391 of the 20,510
points of `readout8`'s comparison with the RTL rest on random cycles. Its power (34.16 mW on the eight-tone
workload) has no target. The seed sweeps, the ring phase probe and the co-simulation run `readout` only.

Release 1.4, the release before, is signed off at both grades, and the Release section names it. S10, `make signoff` from a fresh clone of release 1.4's commit, ended in SIGNOFF PASS at
115 MHz and at 130 MHz with every group passing, the power goals met (28.26 mW against 31.1 mW, 30.78 mW against
34.5 mW), the committed views and spare list equal to the rebuilt ones and every main figure within 2% of the
record, and the project's own checks passed on the same layout. S10R and S10F, `signoff run
signoff/readout.toml --release` and `signoff run signoff/readout130.toml --release` on S10's build, passed with
nothing open. `tb/pending` is empty. Release 1.4's RTL shows at every port what release 1.3.1's shows, in every
cycle of 196 testbench runs (`make cosim`). No proof against release 1.3.1's RTL was run: the gated registers
hold values in cycles where release 1.3.1's took new ones that nothing read, so a proof that pairs the registers
would fail on them by design (runs/release-1.4.rst).

Release 1.3's 130 MHz grade was not signed off, because the testbench's ring host queued a timed write of
`shots` whose slot it could no longer reach at 7.69 ns, and its `backpressure` run failed before the design was
involved (runs/release-1.3.rst). Release 1.3.1 corrects the ring host (doc/spec.rst, Verification) and keeps
release 1.3's RTL, constraints, layout and views. S9 rebuilt the same netlist, parasitics, DEF and views as S8,
and the same GDS apart from its date stamps (runs/release-1.3.1.rst).

Open, and outside the sign-off: the spare clusters meet the budget of about 0.5 points but not the 150 um
distance, which would take about 36 clusters and push the routed block out of the floorplan check's band
(the physical design notes, Spare cells); the spare cells are outside the scan chains; DRC ran without the
density rules, since the block carries no metal fill and leaves it to the chip; 319 of the 16,451 points of the
comparison with the RTL rest on random cycles rather than proof; the corner parasitics are the kit's nominal
extraction rules scaled by 1.12 and 0.88; the timing models leave out the `-through` and `-to` exceptions, so
they are tighter than the block; the drop is static, with the chip's crossings as ideal sources; the bound of
12 core cycles from a ring write to the staging copy is checked by every testbench run at both periods, and
`make bench-probe` tries it at four phases of the ring clock across one ring period, on the RTL only; the
co-simulation against release 1.3.1 runs in a two-state simulator with the testbench's stimulus, so it leaves out
scan mode and the probe's ring phases; the power figures hold for the workload, and windows back to back would
save less. The known weaknesses of the testbench are listed at the end of
runs/first-full-pass.rst, in runs/eco1.rst, runs/release-1.2.rst, runs/eco2.rst, runs/release-1.3.rst,
runs/release-1.3.1.rst, runs/release-1.4.rst and in doc/design_review.rst.

## Release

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
items of `tb/pending` taken as open, not failed (the list is empty from release 1.3.1). `design130.json` is `design.json` with `clk` at 7.69 ns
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
| tb/ | the reference model and the self-checking testbench, and the list of open sign-off items (`tb/pending`, empty) |
| tests/ | the checks' bad inputs, and the testbench targets outside CI (`tests/bench_probe.mk`, `tests/cosim.mk`) |
| constraints/ | constraints by mode and grade |
| flow/ | layout stages, the spare step, the reset trees, the port frame and the views |
| views/ | the committed LEF abstracts, Liberty views and spare lists of `readout` and `readout8` (release 1.6) |
| scripts/, checks.mk, power.mk | the project's own checks and generators, and the power analysis |
| signoff/ | the sign-off configurations of `readout`'s two grades and of `readout8`, their shared settings, the locked limits of each and the supply feed points of each block |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records, the release history of the targets table, the recorded sign-off figures and the layout pictures |
