# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit
readout chip. It takes one complex 10-bit ADC sample per cycle at 115 MHz, mixes it down for six tones,
sums eight samples into a point, integrates each tone's points against a weight kernel into a state
bit for the feedback controller, and averages the points across shots in two SRAM banks that the host
drains in turn. Settings and weights arrive over a 50 MHz register ring. It is one flat block on IHP
SG13G2 with five SRAM macros, about 32,000 cells.

<img src="runs/readout.png" width="420" alt="routed layout">

## Targets and results

Figures come from the sign-off run S1 (`signoff run signoff/readout.toml --record` on the layout built
from an empty build folder at commit a93bf4f, which is byte-identical to run R4 of runs/runs.rst) and
the project's own checks in `make signoff` on the same layout. Run S2, a `make signoff` from a fresh clone
of commit 539bf2f, rebuilt the layout and gave the same figures (runs/signoff-s2.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.70 ns | setup slack +1.129 ns | S1 slack |
| Hold, slow and fast corners, both modes | met | +0.065 ns | S1 slack |
| Uncertainty | 0.26 ns setup, 50 ps hold | applied | S1 sdc |
| Port budgets | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met | S1 sdc, slack |
| Latency, last of six tones | at most 16 cycles, same every shot | 15 and 15 | S1 bench, `test=workload` |
| Back-to-back 2-point shots | one shot every 16 cycles | 16 cycles | S1 bench |
| Banks dropped with `drain_ready` high | 0 | 0 | S1 bench |
| Utilization of the area left by macros and halos | 56% | 55.8% | `make check` on R4 |
| Outline | 1.5:1, long side east-west | 1651.20 x 1103.76 um (1.496:1) | `make check` on R4 |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | as required | S1 routing, `make check` |
| Static IR drop | 2% per rail | 0.081% (0.97 mV at 34.05 mW) | S1 ir, power |
| Broadcast and strobe fanout after placement and routing | 24 loads | worst 20 | `make fanout` on R4 |
| Cells as placed | about 32,000 | 32,322 | S1 placement |
| DRC, LVS, antennas | clean | clean | S1 drc, lvs, antenna |
| Line and branch coverage | 90% | 100% and 99.7% | S1 coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | S1 mutants |

## Status

RTL freeze is declared at commit 246bc49 (see doc/spec.rst, Status). The block is signed off: run S2,
`make signoff` from a fresh clone of commit 539bf2f, ended in SIGNOFF PASS with every group passing and the
project's own checks passing, in the outline set at RTL freeze. Open items stand in
`signoff/pending`, and known weaknesses are listed at the end of runs/first-full-pass.rst and in
doc/design_review.rst.

## Building

The test command is `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement, the sign-off command's early run on the placed
DEF, the equivalence proof of the placed netlist against the RTL, the floorplan and scan check with its
bad input, and the broadcast fanout check.

`make signoff` rebuilds the block from an empty build folder to GDS and the hand-off views, runs
`signoff run signoff/readout.toml` and then the project's own checks: floorplan and scan targets, scan
shift through every chain, outputs after reset in a four-state simulation, broadcast fanout, and the
clock trees' skew and insertion delay. The block is one flat level, so there is no flat timing across a
hierarchy to run. Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global-route`,
`route`, `final`, `gds` and `views`. Each stage saves its database under `build/` and runs again only when
the content of its inputs changes.

Tools needed: the `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named in tools/README.rst with their versions; OpenROAD, Verilator, KLayout and Magic;
and the IHP SG13G2 kit and flow platform under `$PDK_ROOT` and `$FLOW_HOME`.

## Where things are

| Path | Contents |
|---|---|
| doc/spec.rst | the specification: function, numerics, timing, resets, floorplan and clocking |
| doc/interface.rst | ports, register map, and the outcome where requests meet |
| doc/physical.rst | outline derivation, memories, pins, power grid, clock trees, scan |
| doc/integration.rst | notes for the chip team |
| doc/design_review.rst | review findings, fixes and covering tests |
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench |
| constraints/ | constraints by mode |
| flow/ | layout stages |
| scripts/, checks.mk | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records and the layout picture |
