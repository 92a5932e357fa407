# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit
readout chip. It takes one complex 10-bit ADC sample per cycle at 115 MHz, mixes it down for six tones,
sums eight samples into a point, integrates each tone's points against a weight kernel into a state
bit for the feedback controller, and averages the points across shots in two SRAM banks that the host
drains in turn. Settings and weights arrive over a 50 MHz register ring. It is one flat block on IHP
SG13G2 with five SRAM macros, about 32,000 cells.

<img src="runs/readout.png" width="420" alt="routed layout">

## Targets and results

Figures come from run S4, `make signoff` from a fresh clone of commit 0dd88ae (release 1.0) into an empty
build folder, and its `--release` run S4R on the same build (runs/release-1.0.rst). They equal those of S3
(runs/closure-s3.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.70 ns | setup slack +1.194 ns | S4 slack |
| Hold, slow and fast corners, both modes | met | +0.071 ns | S4 slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | S4 sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met at the chip's route loads (17 to 178 fF) | S4 sdc, slack |
| Latency, last of six tones | at most 16 cycles, same every shot | 15 and 15 | S4 bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | S4 bench |
| Banks dropped with `drain_ready` high | 0 | 0 | S4 bench |
| Outline | frozen at RTL freeze, 1651.20 x 1103.76 um, 1.5:1 | 1,822,528.5 um2 (at most 1,822,600), 1.496:1 | S4 goals, `make check` |
| Utilization of the area left by macros and halos | 56% | 56.1% | `make check` in S4 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 to the chip | signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps over the five memories and TopMetal1 straps over the whole block; nothing on TopMetal2 | S4 routing, `make check`, `make check-views` |
| Static IR drop | 2% per rail, shared with the chip | 0.102% (1.23 mV at 34.35 mW) fed at the chip's TopMetal2 crossings, against the block's share of 0.5% | S4 ir, goals |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 20 | `make fanout` in S4 |
| Cells as placed | about 32,000 | 32,437 | S4 placement |
| DRC, LVS, antennas | clean | clean | S4 drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | S4 coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | S4 mutants |

## Status

The block is signed off. S4, `make signoff` from a fresh clone of commit 0dd88ae, ended in SIGNOFF PASS with
every group passing, `signoff/pending` empty, the committed views equal to the rebuilt ones and every main
figure within 2% of the record, and the project's own checks passed on the same layout. RTL freeze is
declared at commit 246bc49 (doc/spec.rst, Status), and the outline set then is a fixed setting of the
floorplan.

Closed in this release: the outline is fixed in the flow and held by a goal; the grid is fed at the chip's
TopMetal2 crossings and held to the block's share of the drop; the outputs are timed at the chip's route
loads with drivers sized for them; the hand-off views are read back, and the abstract and timing models are
committed under `views/` and held equal to every rebuild.

Open, and outside the sign-off: DRC ran without the density rules, since the block carries no metal fill
and leaves it to the chip; 320 of the 16,442 points of the comparison with the RTL rest on random cycles
rather than proof; the corner parasitics are the kit's nominal extraction rules scaled by 1.12 and 0.88; the
timing models leave out the `-through` and `-to` exceptions, so they are tighter than the block; the drop is
static, with the chip's crossings as ideal sources. The known weaknesses of the testbench are listed at the
end of runs/first-full-pass.rst and in doc/design_review.rst.

## Release

Release 1.0 is commit 0dd88ae. Its figures are those of S4 above, and `signoff run signoff/readout.toml
--release` on S4's build (S4R) ended in SIGNOFF PASS with nothing open. Every item is signed off. Later
commits add only this record.

## Building

The test command is `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement, the sign-off command's early run on the placed
DEF, the equivalence proof of the placed netlist against the RTL, the floorplan and scan check with its
bad inputs, and the broadcast fanout check.

`make signoff` rebuilds the block from an empty build folder to GDS and the hand-off views, runs
`signoff run signoff/readout.toml` and then the project's own checks: floorplan and scan targets, scan
shift through every chain, outputs after reset in a four-state simulation, broadcast fanout, the clock
trees' skew and insertion delay, and the views read back. The block is one flat level, so there is no flat
timing across a hierarchy to run. Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `final` and `gds`. Each stage saves its database under `build/` and runs again only
when the content of its inputs changes.

`make views` writes the hand-off views under `build/views/`: GDS, LEF abstract, final netlist, SPEF at the
slow and fast corners, SDC for the functional and shift modes, and Liberty at the slow and fast corners.
`make check-views` reads them back. The abstract and both Liberty views are also committed under `views/`.
`make pin-table` writes the pin list doc/pins.rst from the committed abstract, and `make feed-points` writes
the sign-off's supply feed points, signoff/feed_points.toml, from the routed layout.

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
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench |
| constraints/ | constraints by mode |
| flow/ | layout stages and the views |
| views/ | the committed LEF abstract and Liberty views |
| scripts/, checks.mk | the project's own checks and generators |
| signoff/ | sign-off configuration, the locked limits and the supply feed points |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records and the layout picture |
