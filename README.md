# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit readout
chip. It takes one complex 10-bit ADC sample per cycle, mixes it down for each tone, sums eight samples into a
point, integrates each tone's points against a weight kernel into a state bit for the feedback controller, and
averages the points across shots in two SRAM banks that the host drains in turn. Settings and weights arrive over
a 50 MHz register ring. Each block is one flat macro on IHP SG13G2 with five SRAM macros, about 31,000 to 38,000
cells, and the same RTL gives three of them. `readout` has six tone lanes and windows of up to 64 points on
512-word memories, at 115 MHz and, as `readout130`, at 130 MHz. `readout8` has eight lanes for a feedline of eight
resonators, at 115 MHz. `readout_short` has six lanes and windows of up to 32 points on 256-word memories, at
115 MHz, in a die 15% smaller than `readout`'s.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the layout is explained in
doc/physical.rst and the notes for the chip team are in doc/integration.rst.

<img src="runs/readout_short_1.8.png" width="420" alt="readout_short of release 1.8 with its spare cells and reset trees marked">

`readout_short` of release 1.8, with its 40 spare half-clusters in green and the reset trees' buffers in yellow
(`make picture-spares LEVEL=readout_short`).

## Targets and results

Figures of release 1.8 come from run S15, `make signoff` from a fresh clone of the release commit into an empty
build folder (runs/release-1.8.rst). `readout`, `readout130` and `readout8` are release 1.7's builds, equal by
SHA-256, so their figures are S14's as well. Earlier releases' figures are in runs/release-history.rst.

| Target | Required | `readout` | `readout130` | `readout8` | `readout_short` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Die, frozen outline | routed cells at 56% of the area left by memories and halos, 1.5:1 | 1610.88 x 1073.52 um | the same layout | 1700.64 x 1134.00 um | 1477.44 x 990.36 um, 1,463,197 um2 | goals, `make outline` |
| Utilization of that area | 55.0 to 57.0% | 55.9% | 55.9% | 55.9% | 56.3% | `make check` |
| Setup, slow corner | 8.70 ns, or 7.69 ns at 130 MHz | +1.212 ns (built at 7.69 ns) | +0.202 ns | +0.554 ns | +0.717 ns | slack |
| Hold, both corners and modes | met | +0.072 ns | +0.072 ns | +0.079 ns | +0.062 ns | slack |
| Port budgets at the chip's route loads | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met | met | met | met | sdc, slack |
| Latency of the last tone | at most 16 cycles at six tones, 17 at eight, the same every shot | 15 | 15 | 17 | 15 | bench |
| Back-to-back 2-point shots | one every 16 cycles | 16 | 16 | 16 | 16 | bench |
| Banks dropped, `drain_ready` high | 0 at the fewest shots allowed | 0 | 0 | 0 at 2 shots | 0 | bench |
| Power on the workload | `readout` 31.1 mW, `readout130` 34.5 mW, `readout_short` 27.4 mW | 26.86 mW | 29.24 mW | 32.94 mW | 25.94 mW | power, goals |
| Static drop | the block's share, 0.5% | 0.096% | 0.105% | 0.090% | 0.116% | ir |
| `clk` skew, slow corner | at most 0.20 ns by `make clock-tree` | 0.157 ns | the same | 0.146 ns | 0.160 ns | `make clock-tree` |
| Spare cells | about 0.5 points, every register within 150 um | 42 halves, 136.4 um | the same | 50 halves, 135.2 um | 40 halves, 133.0 um | `make check` |
| Broadcast and strobe fanout | at most 24 loads after routing | 24 | the same | 15 | 15 | `make fanout` |
| Cells placed, registers | about 32,000 (`readout8` 40,000, `readout_short` 31,500) | 31,698, 4,883 | the same | 37,776, 5,791 | 31,013, 4,861 | placement |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met | met | met | met | routing, `make check` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.4% | coverage |
| Mutants caught | 26 of 30 and 14 of 20; every mutant caught or shown to change no output | 30/30, 20/20 | 30/30, 20/20 | 29/30, 19/20 | 29/30, 19/20 | mutants, Status |

## Status

Release 1.8 is signed off at all four levels. S15, `make signoff` from a fresh clone of the release commit,
ended in SIGNOFF PASS at `readout`, `readout130`, `readout8` and `readout_short`, with the project's own checks
passed at every block, and the `--release` runs of the four levels on S15's build (S15R, S15F, S15E and S15S, each
in its own output folder) ended in SIGNOFF PASS with nothing open.

Closed in release 1.8:

- `readout_short` meets its locked limits in the outline frozen before its first trial: 56.3% utilization,
  setup +0.717 ns, hold +0.062 ns, 25.94 mW against 27.4 mW, skew 0.160 ns, every register within 133.0 um of a
  spare flop (runs/release-1.8.rst).
- The window depth is the parameter `POINTS`, and `readout` and `readout8` synthesize to release 1.7's netlists by
  SHA-256. The testbench runs every level from the same files and checks the depth's edges at each (runs/testbench-1.8.rst).
- The testbench found `window_length` reading back 64 after a reset at `readout_short`. The RTL is mended at its cause,
  and the other levels' netlists did not move.
- `make cosim` compares against release 1.7 (1c11290) at both of its sizes: 392 of 392 runs with no difference.

Open, and outside the sign-off:

- Survivor 31 of the mutant draws of `readout8` and `readout_short` (`u_serializer.pt_valid` without its reset) has
  no test and no proof and stays in `tb/pending`. The extra points it lets through after a reset reach only sums
  and accumulators that are written again before any port shows them. Survivor 101 at both levels changes no
  output, proved by `make mutant-equiv`. The sign-off's own proofs of equivalent mutants are not repeatable from
  run to run.
- `readout`'s worst broadcast fanout is exactly at the limit of 24.
- `readout_short`'s skew (0.160 ns, 0.178 ns by the sign-off) is set by the drain's gated branches, and its pins
  have no port frame yet, so a later layout may move them.
- At 32 points the integral never saturates, so the kernel's saturating branches are unreachable at
  `readout_short` (99.4% of branches).
- DRC runs without the density rules, since the chip fills metal. The drop is static, fed at the chip's assumed
  crossings. The corner parasitics scale the kit's nominal rules by 1.12 and 0.88, and the timing models leave out
  the `-through` and `-to` exceptions. The testbench's known weaknesses are listed in the run records under runs/ and in
  doc/design_review.rst.

## Release

Release 1.8 is commit c16bbb6: release 1.7's `readout` and `readout8` unchanged, and `readout_short`. S15, `make signoff THREADS=8` from a fresh clone of that commit into
an empty build folder, took 34 minutes and ended in SIGNOFF PASS at `readout`, `readout130`, `readout8` and
`readout_short`, with the project's own checks passed at every block. S15R, S15F, S15E and S15S, `signoff run
signoff/NAME.toml --release` for `readout`, `readout130`, `readout8` and `readout_short` on S15's build, ended in
SIGNOFF PASS with nothing open (runs/release-1.8.rst). The builds of `readout` and
`readout8` equal release 1.7's by SHA-256, apart from the GDS files' date stamps. The commits after it add the
release record and documents, and none changes the RTL, testbench, constraints, flow or views.
Its timing models are `views/readout_1.8_*.lib` (both grades of `readout`), `views/readout8_1.8_*.lib` and
`views/readout_short_1.8_*.lib`, with the spare lists `views/*_spares.csv` and the abstracts `views/*.lef`.

Release 1.7 is commit 1c11290: both six- and eight-lane blocks in the layout that release 1.8 keeps, signed off by
S14 and its `--release` runs (runs/release-1.7.rst). Every earlier release, 1.0 to 1.6, is described with its
commit and sign-off in runs/release-history.rst. Any release is rebuilt from a clone of its own commit into an empty
build folder:

    git clone REPOSITORY readout-1.7 && cd readout-1.7 && git checkout 1c11290
    make signoff THREADS=8

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design and bench
checks at every level, coverage and mutants of `readout`, and each level's flow through placement with its early
sign-off run, floorplan check and fanout check, with the equivalence proof at `readout` and the frame swap test at
`readout` and `readout8`. It takes about six minutes on 15 cores.

`make signoff` rebuilds every level from an empty build folder to GDS and the views, runs `signoff run` for each
configuration in `signoff/` and the project's own checks: floorplan, spare and scan targets, scan shift through
every chain, outputs after reset in a four-state simulation, broadcast fanout, clock and reset trees, the compare
stage's slack and the views read back. Layout targets take `LEVEL=readout8` or `LEVEL=readout_short` (`make place`,
`make views`, `make outline`), and single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `final` and `gds`. Each stage saves its database under `build/` and runs again only when
the content of its inputs changes.

Testbench targets outside CI are `make bench-seeds`, `bench-probe`, `bench-mutants`, `mutant-proofs` and `cosim`,
each with `LEVEL=`, and every check has a `-bad-input` target that shows it failing on a broken copy
(doc/spec.rst, Verification).

Tools needed: the `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and
equivalence tools named in tools/README.rst with their versions; OpenROAD, Verilator, KLayout and Magic; Python 3
with NumPy; and the IHP SG13G2 kit and flow platform under `$PDK_ROOT` and `$FLOW_HOME`.

## Where things are

| Path | Contents |
| --- | --- |
| doc/ | specification, interface, physical design, integration notes, pin lists, design review, ECOs |
| rtl/, tb/ | the RTL, one module per file; the reference model, testbench and open items (`tb/pending`) |
| constraints/, flow/ | constraints by mode, grade and level; layout stages and their settings |
| views/ | committed abstracts, timing models and spare lists of the three blocks |
| signoff/ | sign-off configurations, locked limits and feed points of each level |
| scripts/, checks.mk, power.mk, tests/ | the project's own checks, generators and testbench targets |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records, release history, sign-off record and layout pictures |
