# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit
readout chip. It takes one complex 10-bit ADC sample per cycle at 115 MHz, mixes it down for six tones,
sums eight samples into a point, integrates each tone's points against a weight kernel into a state
bit for the feedback controller, and averages the points across shots in two SRAM banks that the host
drains in turn. Settings and weights arrive over a 50 MHz register ring. It is one flat block on IHP
SG13G2 with five SRAM macros, about 32,000 cells.

<img src="runs/readout.png" width="420" alt="routed layout">

## Targets and results

Two releases exist. Release 1.0 sets the state bit on `integral >= threshold`. Release 1.1 sets it on
`integral > threshold`, made as ECO 1 on release 1.0's routed database, with the RTL change as a patch in
`eco/` (doc/eco.rst). Figures of 1.0 come from run S4, `make signoff` from a fresh clone of commit 0dd88ae
into an empty build folder (runs/release-1.0.rst). Figures of 1.1 come from run S5, `make signoff` from a
fresh clone of commit 30fc92a, which rebuilt and signed off both releases (runs/release-1.1.rst); they equal
those of X2 (runs/eco1.rst).

| Target | Required | Release 1.0 (S4) | Release 1.1 (S5) | Source |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.70 ns | setup slack +1.194 ns | +0.547 ns | slack |
| Hold, slow and fast corners, both modes | met | +0.071 ns | +0.072 ns | slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | applied | sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met at the chip's route loads (17 to 178 fF) | met | sdc, slack |
| Latency, last of six tones | at most 16 cycles, same every shot | 15 and 15 | 15 and 15 | bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | 16 cycles | bench |
| Banks dropped with `drain_ready` high | 0 | 0 | 0 | bench |
| Outline | frozen at RTL freeze, 1651.20 x 1103.76 um, 1.5:1 | 1,822,528.5 um2 (at most 1,822,600), 1.496:1 | the same, frozen | goals, `make check`, frozen |
| Utilization of the area left by macros and halos | 56% | 56.1% | 56.1% | `make check` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip | signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps over the five memories and TopMetal1 straps over the whole block; nothing on TopMetal2 | the same | routing, `make check`, `make check-views` |
| Static IR drop | 2% per rail, shared with the chip | 0.102% (1.23 mV at 34.35 mW) at the chip's TopMetal2 crossings, against the block's share of 0.5% | 0.102% (1.23 mV at 34.43 mW) | ir, goals |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 20 | worst 20 | `make fanout` |
| Cells as placed | about 32,000 | 32,437 | 32,465 | placement |
| DRC, LVS, antennas | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | 100% and 99.7% | coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| ECO size (1.1) | at most twice the plan's estimate, no cell of 1.0 moved | | 216 cells added, 188 removed, 0 moved, 654 nets rerouted (goals 440, 376, 0, 1,314) | frozen, goals |

## Status

Both releases are signed off. S4, `make signoff` from a fresh clone of commit 0dd88ae, ended in SIGNOFF PASS
for release 1.0 with every group passing, `signoff/pending` empty, the committed views equal to the rebuilt
ones and every main figure within 2% of the record, and the project's own checks passed on the same layout.
S5, `make signoff` from a fresh clone of commit 30fc92a, ended in SIGNOFF PASS for both releases, release 1.1
with the same limits, its frozen table, its own goals and its record row from X2, and the project's own
checks passed on both layouts. RTL freeze is declared at commit 246bc49 (doc/spec.rst,
Status), and the outline set then is a fixed setting of the floorplan.

Release 1.1's ECO keeps ports, pin shapes, pin order, outline, clock tree and placement of release 1.0:
the patch removes 188 cells of the old compare and adds 216, and only the nets whose pins changed were
routed again. The equivalence proof compares the ECO's netlist with the patched RTL's synthesis, and the
testbench, coverage and mutants run on the patched sources, with directed tie cases that fail on release
1.0's RTL (`make eco-ties-on-1.0`).

Open, and outside the sign-off: DRC ran without the density rules, since the block carries no metal fill
and leaves it to the chip; 320 of the 16,442 points of the comparison with the RTL rest on random cycles
rather than proof; the corner parasitics are the kit's nominal extraction rules scaled by 1.12 and 0.88; the
timing models leave out the `-through` and `-to` exceptions, so they are tighter than the block; the drop is
static, with the chip's crossings as ideal sources. In release 1.1 the tie cases drive tones 0 to 3 only,
and the compare stage has 0.49 ns of setup slack against 1.49 ns in 1.0. The known weaknesses of the
testbench are listed at the end of runs/first-full-pass.rst, in runs/eco1.rst and in doc/design_review.rst.

## Release

Release 1.0 is commit 0dd88ae. Its figures are those of S4 above, and `signoff run signoff/readout.toml
--release` on S4's build (S4R) ended in SIGNOFF PASS with nothing open.

Release 1.1 is commit 30fc92a, ECO 1 on release 1.0's routed database. Its figures are those of S5 above,
and `signoff run signoff/readout_eco1.toml --release` (S5E) and `signoff run signoff/readout.toml --release`
(S5R) on S5's build ended in SIGNOFF PASS with nothing open. Later commits add only the release record and
its notes. Its timing models are committed as
`views/readout_1.1_*.lib` next to release 1.0's `views/readout_1.0_*.lib`, and both releases share the
abstract `views/readout.lef`. The new cells lie round the weight memory (green, `make eco-picture`):

<img src="runs/readout_eco1.png" width="420" alt="ECO 1 cells round the weight memory">

## Building

The test command is `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement, the sign-off command's early run on the placed
DEF, the equivalence proof of the placed netlist against the RTL, the floorplan and scan check with its
bad inputs, the broadcast fanout check, and the sign-off command's lock, design and bench checks on the
sources with the ECO's patch applied (`make eco-ci`).

`make signoff` rebuilds the block from an empty build folder to GDS and the hand-off views, runs
`signoff run signoff/readout.toml` and then the project's own checks: floorplan and scan targets, scan
shift through every chain, outputs after reset in a four-state simulation, broadcast fanout, the clock
trees' skew and insertion delay, and the views read back. It then runs ECO 1 on that routed database,
`signoff run signoff/readout_eco1.toml` and the same checks on the ECO's layout (`make eco-signoff`), and
passes only if both sign-offs pass. The block is one flat level, so there is no flat
timing across a hierarchy to run. Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `final` and `gds`. Each stage saves its database under `build/` and runs again only
when the content of its inputs changes.

`make views` writes the hand-off views under `build/views/`: GDS, LEF abstract, final netlist, SPEF at the
slow and fast corners, SDC for the functional and shift modes, and Liberty at the slow and fast corners.
`make check-views` reads them back. The abstract and both Liberty views are also committed under `views/`.
`make pin-table` writes the pin list doc/pins.rst from the committed abstract, and `make feed-points` writes
the sign-off's supply feed points, signoff/feed_points.toml, from the routed layout.

ECO 1 has targets of its own in `eco/eco.mk`: `make eco-sources` applies the patch to a copy of the sources
in `build/eco1/src`, `eco-synth` synthesizes the copy, `eco` runs the patch finder and the ECO stage on
release 1.0's routed database and release 1.0's final stage on the result, `eco-gds` and `eco-views` write
release 1.1's GDS and views under `build/eco1/`, and `eco-check-views`, `eco-checks` and `eco-clock-tree` run
the project's own checks on them. `make eco-removed-list` writes the sign-off's list of removed cells,
`make eco-ties-on-1.0` runs the patched testbench on release 1.0's RTL, where the tie cases must fail, and
`make eco-compare-timing` prints the compare stage's slack in both releases.

Tools needed: the `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named in tools/README.rst with their versions; OpenROAD, Verilator, KLayout and Magic;
and the IHP SG13G2 kit and flow platform under `$PDK_ROOT` and `$FLOW_HOME`.

## Where things are

| Path | Contents |
|---|---|
| doc/spec.rst | the specification: function, numerics, timing, resets, floorplan and clocking |
| doc/interface.rst | ports, register map, and the outcome where requests meet |
| doc/physical.rst | outline, memories, pins, power grid and its drop, clock trees, scan |
| doc/integration.rst | notes for the chip team: pins, views, power feed, port timing, clocks, frames, scan |
| doc/pins.rst | every signal pin's position, generated from the abstract |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/eco.rst | ECO 1, the strict threshold compare of release 1.1: plan, method and targets |
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench |
| constraints/ | constraints by mode |
| flow/ | layout stages and the views |
| views/ | the committed LEF abstract and each release's Liberty views |
| eco/ | ECO 1: the patch of RTL, model and testbench, the patch finder, the ECO stage and its make targets |
| scripts/, checks.mk | the project's own checks and generators |
| signoff/ | sign-off configurations of both releases, the settings they share, the locked limits, the supply feed points and the ECO's list of removed cells |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records and the layout picture |
