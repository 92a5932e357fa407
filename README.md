# Readout block

The readout block is the multiplexed-readout demodulator and shot averager of a superconducting-qubit readout
chip. It takes one complex 10-bit ADC sample per cycle, mixes it down for each tone, sums eight samples into a
point, integrates each tone's points against a weight kernel into a state bit for the feedback controller, and
averages the points across shots in two SRAM banks that the host drains in turn. Settings and weights arrive over
a 50 MHz register ring. Each block is one flat macro on IHP SG13G2 with five SRAM macros, about 31,000 to 39,000
cells, and the same RTL gives four of them. `readout` has six tone lanes and windows of up to 64 points on
512-word memories, at 115 MHz and, as `readout130`, at 130 MHz. `readout8` has eight lanes for a feedline of eight
resonators, at 115 MHz, and `readout8_130` is the same eight-lane block at 130 MHz in `readout8`'s outline and
pins. `readout_short` has six lanes and windows of up to 32 points on 256-word memories, at 115 MHz.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the layout is explained in
doc/physical.rst and the notes for the chip team are in doc/integration.rst.

<img src="runs/readout8_130_1.9.png" width="420" alt="readout8_130 of release 1.9 with its spare cells and reset trees marked">

`readout8_130` of release 1.9, with its 50 spare half-clusters in green and the reset trees' buffers in yellow
(`make picture-spares LEVEL=readout8_130`).

## Targets and results

Figures of release 1.9 come from run S16, `make signoff` from a fresh clone of the release commit into an empty
build folder (runs/release-1.9.rst). `readout`, `readout130`, `readout8` and `readout_short` are release 1.8's
builds, equal by SHA-256. Earlier releases' figures are in runs/release-history.rst.

| Target | Required | `readout` | `readout130` | `readout8` | `readout8_130` | `readout_short` | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Die, frozen outline | routed cells at 56% of the area left by memories and halos, 1.5:1 | 1610.88 x 1073.52 um | the same layout | 1700.64 x 1134.00 um | `readout8`'s | 1477.44 x 990.36 um | goals, `make outline` |
| Utilization of that area | 55.0 to 57.0% | 55.9% | 55.9% | 55.9% | 56.7% | 56.3% | `make check` |
| Setup, slow corner | 8.70 ns, or 7.69 ns at 130 MHz | +1.212 ns (built at 7.69 ns) | +0.202 ns | +0.554 ns | +0.126 ns | +0.717 ns | slack |
| Hold, both corners and modes | met | +0.072 ns | +0.072 ns | +0.079 ns | +0.080 ns | +0.062 ns | slack |
| Port budgets at the chip's route loads | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met | met | met | met | met | sdc, slack |
| Latency of the last tone | at most 16 cycles at six tones, 17 at eight, the same every shot | 15 | 15 | 17 | 17 | 15 | bench |
| Back-to-back 2-point shots | one every 16 cycles | 16 | 16 | 16 | 16 | 16 | bench |
| Banks dropped, `drain_ready` high | 0 at the fewest shots allowed, with unchanged settings | 0 | 0 | 0 at 2 shots | 0 at 2 shots | 0 | bench |
| Power on the workload | 31.1, 34.5, 37.2 and 27.4 mW | 26.86 mW | 29.24 mW | 32.94 mW | 35.31 mW | 25.94 mW | power, goals |
| Static drop | the block's share, 0.5% | 0.096% | 0.105% | 0.090% | 0.088% | 0.116% | ir |
| `clk` skew, slow corner | at most 0.20 ns, held by `make clock-tree` | 0.157 ns | the same | 0.146 ns | 0.194 ns | 0.160 ns | `make clock-tree` |
| Spare cells | about 0.5 points, every register within 150 um | 42 halves, 136.4 um | the same | 50 halves, 135.2 um | 50 halves, 137.1 um | 40 halves, 133.0 um | `make check` |
| Broadcast and strobe fanout | at most 24 loads after routing | 24 | the same | 15 | 15 | 15 | `make fanout` |
| Cells placed, registers | about 32,000 (eight lanes 40,000, `readout_short` 31,500) | 31,698, 4,883 | the same | 37,776, 5,791 | 38,841, 5,791 | 31,013, 4,861 | placement |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met | met | met | met | met | routing, `make check` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.4% | coverage |
| Mutants caught | 26 of 30 and 14 of 20; every mutant caught or shown to change no output | 30/30, 20/20 | 30/30, 20/20 | 29/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 | mutants, Status |

## Status

The head is not signed off, and release 1.9 below is the block to use. The head mends the ring node: a write
whose header was served before a whole core reset and whose last word comes after writes pass again is now
discarded and counted in `writes_discarded`, as the specification (Resets) requires, where release 1.9 applies it.
The testbench's resets run checks that case (with `+test=reset_straddle` alone), and fails on release 1.9's RTL
(run N0). The mend needs a new layout at every configuration, and the head's flow adds three changes for it: the
reset nets are ideal in synthesis, the reset trees pass through pairs of inverters, and a clock repair stage runs
on the routed layout. `make clock-tree` now fails above 0.20 ns of `clk` skew.

Run N3, `make signoff THREADS=8` from a fresh clone of c308fff, rebuilt every level. At all five configurations
every sign-off check passed but `rebuilt`, since the committed views were release 1.9's, and `record` at
`readout8` and `readout_short`, whose figures moved more than 2% from the recorded ones. The project's own checks
passed but the spare lists' compare, for the same reason. N3's views, spare lists and timing models
(`views/NAME_1.10_*.lib`) are now committed, and `readout_short`'s pin list (`doc/pins_short.rst`) is regenerated
from its new abstract: its pins move, having no port frame. `clk` skew is 0.166 and 0.126 ns, setup at 130 MHz +0.103 ns (`readout130`), power 27.11 and 29.52 mW at
`readout`'s grades and 25.88 mW at `readout_short`. `clk` skew is 0.165 ns at `readout8` and 0.161 ns at
`readout8_130`. Open until the head is released: the sign-off records, the figures below, the integration notes'
figures and the fresh-clone release run with its `--release` runs. The tables below are release 1.9's, whose
timing models are at its commit.

Release 1.9 is signed off at all five configurations. S16, `make signoff` from a fresh clone of the release
commit, ended in SIGNOFF PASS at `readout`, `readout130`, `readout8`, `readout8_130` and `readout_short`, with the
project's own checks passed at every block, and the `--release` runs of the five configurations on S16's build
(S16a to S16e, each in its own output folder) ended in SIGNOFF PASS with nothing open.

Closed in release 1.9:

- `readout8_130` meets 7.69 ns in `readout8`'s outline: setup +0.126 ns, hold +0.080 ns, 56.7% utilization,
  35.31 mW against 37.2 mW. Its abstract equals `readout8`'s apart from the macro's name (`make lef-compare`), and
  every view carries its own name. Synthesis and layout at the grade's period closed it in the first trial,
  with no RTL change and no ECO (runs/release-1.9.rst).
- It is cycle-exact with release 1.7's `readout8` at 7.69 ns (`make cosim LEVEL=readout8_130`, 98 runs), and the
  placed netlist is proved equal to the RTL (`make equiv LEVEL=readout8_130`).
- The other four configurations rebuild to release 1.8's files by SHA-256.
- `make views-library` reads the hand-off views of the 512-word parts as one library and finds each name alone and
  every shared inner cell equal.

Open, and outside the sign-off:

- `readout8_130`'s skew is 0.194 ns by `make clock-tree`, 6 ps under the bound, set by the read registers of one
  sum memory behind their capture gate. A tree of buffers alone (AT2) routed at 0.224 ns.
- The kit's 256-word memories share 42 inner cell names with the 512-word ones and differ in shape, so
  `readout_short`'s GDS cannot share a chip library with the other parts without renaming one set.
- Survivor 31 of the mutant draws of every eight-lane and short-window configuration (`u_serializer.pt_valid`
  without its reset) has no test and no proof and stays in `tb/pending`. The extra points it lets through after a
  reset reach only sums and accumulators that are written again before any port shows them. Survivor 101 changes
  no output, proved by `make mutant-equiv`. The sign-off's own proofs of equivalent mutants are not repeatable
  from run to run.
- `readout`'s worst broadcast fanout is exactly at the limit of 24. `readout_short`'s pins have no port frame yet,
  and at 32 points the kernel's saturating branches are unreachable (99.4% of branches).
- DRC runs without the density rules, since the chip fills metal. The drop is static, fed at the chip's assumed
  crossings. The corner parasitics scale the kit's nominal rules by 1.12 and 0.88, and the timing models leave out
  the `-through` and `-to` exceptions. The testbench's known weaknesses are listed in the run records under runs/
  and in doc/design_review.rst.

## Release

Release 1.9 is commit b346b86: release 1.8's four configurations unchanged, and `readout8_130`. S16,
`make signoff THREADS=8` from a fresh clone of that commit into an empty build folder, took 63 minutes and ended in
SIGNOFF PASS at all five configurations, with the project's own checks passed at every block. S16a to S16e,
`signoff run signoff/NAME.toml --release` for each configuration on S16's build, ended in SIGNOFF PASS with nothing
open (runs/release-1.9.rst). The builds of the other four configurations equal S15's by SHA-256, apart from the
GDS files' date stamps. The commits after it add the release record and documents, and none changes the RTL,
testbench, constraints, flow or views. Its timing models were `views/NAME_1.9_*.lib` for `readout` (both grades),
`readout8`, `readout8_130` and `readout_short`, with the spare lists `views/*_spares.csv` and the abstracts
`views/*.lef`; those of the four earlier configurations are release 1.8's under the new name.

Release 1.8 is commit c16bbb6, which added `readout_short` (runs/release-1.8.rst), and release 1.7 is commit
1c11290. Every earlier release, 1.0 to 1.8, is described with its commit and sign-off in runs/release-history.rst.
Any release is rebuilt from a clone of its own commit into an empty build folder:

    git clone REPOSITORY readout-1.8 && cd readout-1.8 && git checkout c16bbb6
    make signoff THREADS=8

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design and bench
checks at every configuration, coverage and mutants of `readout`, and each level's flow through placement with
its early sign-off run, floorplan check and fanout check, with the equivalence proof at `readout`, the frame swap
test at the levels with a port frame and `readout8_130`'s abstract compared with `readout8`'s. It takes about
seven minutes on 15 cores.

`make signoff` rebuilds every level from an empty build folder to GDS and the views, runs `signoff run` for each
configuration in `signoff/` and the project's own checks: floorplan, spare and scan targets, scan shift through
every chain, outputs after reset in a four-state simulation, broadcast fanout, clock and reset trees, the compare
stage's slack, the views read back, and the views read as one library. Layout targets take `LEVEL=readout8`,
`LEVEL=readout8_130` or `LEVEL=readout_short` (`make place`, `make views`, `make outline`), and single stages are
`make synth`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `final` and `gds`. Each stage saves its
database under `build/` and runs again only when the content of its inputs changes.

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
| eco/ | the scripts and patches of ECO 1 and ECO 2, outside the build and CI; they run at commits 30fc92a and 81432f5, where they stand in eco/ |
| rtl/, tb/ | the RTL, one module per file; the reference model, testbench and open items (`tb/pending`) |
| constraints/, flow/ | constraints by mode, grade and level; layout stages and their settings |
| views/ | committed abstracts, timing models and spare lists of the four blocks |
| signoff/ | sign-off configurations, locked limits and feed points of each level |
| scripts/, checks.mk, power.mk, tests/ | the project's own checks, generators and testbench targets |
| tools/ | tool-specific scripts and recipes |
| runs/ | run table, run records, release history, sign-off record and layout pictures |
