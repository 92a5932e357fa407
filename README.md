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

<img src="runs/readout_1.10.png" width="420" alt="readout of release 1.10 with its spare cells and reset trees marked">

`readout` of release 1.10, with its 42 spare half-clusters in green and the reset trees' buffers in yellow
(`make picture-spares`).

## Targets and results

Figures of release 1.10 come from run S17, `make signoff` from a fresh clone of the release's layout commit into an
empty build folder (runs/release-1.10.rst). Earlier releases' figures are in runs/release-history.rst.

| Target | Required | `readout` | `readout130` | `readout8` | `readout8_130` | `readout_short` | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Die, frozen outline | routed cells at 56% of the area left by memories and halos, 1.5:1 | 1610.88 x 1073.52 um | the same layout | 1700.64 x 1134.00 um | `readout8`'s | 1477.44 x 990.36 um | goals, `make outline` |
| Utilization of that area | 55.0 to 57.0% | 56.3% | 56.3% | 55.9% | 56.7% | 56.5% | `make check` |
| Setup, slow corner | 8.70 ns, or 7.69 ns at 130 MHz | +1.113 ns (built at 7.69 ns) | +0.103 ns | +0.209 ns | +0.102 ns | +0.265 ns | slack |
| Hold, both corners and modes | met | +0.076 ns | +0.076 ns | +0.077 ns | +0.076 ns | +0.069 ns | slack |
| Port budgets at the chip's route loads | ADC 3.5, drain 4.35, result 3.9, ring 10 ns | met | met | met | met | met | sdc, slack |
| Latency of the last tone | at most 16 cycles at six tones, 17 at eight, the same every shot | 15 | 15 | 17 | 17 | 15 | bench |
| Back-to-back 2-point shots | one every 16 cycles | 16 | 16 | 16 | 16 | 16 | bench |
| Banks dropped, `drain_ready` high | 0 at the fewest shots allowed, with unchanged settings | 0 | 0 | 0 at 2 shots | 0 at 2 shots | 0 | bench |
| Power on the workload | 31.1, 34.5, 37.2 and 27.4 mW | 27.11 mW | 29.52 mW | 32.68 mW | 35.04 mW | 25.88 mW | power, goals |
| Static drop | the block's share, 0.5% | 0.098% | 0.109% | 0.137% | 0.092% | 0.072% | ir |
| `clk` skew, slow corner | at most 0.20 ns, held by `make clock-tree` | 0.166 ns | the same | 0.165 ns | 0.161 ns | 0.126 ns | `make clock-tree` |
| Spare cells | about 0.5 points, every register within 150 um | 42 halves, 134.2 um | the same | 50 halves, 136.4 um | 50 halves, 136.6 um | 40 halves, 134.4 um | `make check` |
| Broadcast and strobe fanout | at most 24 loads after routing | 20 | the same | 15 | 15 | 15 | `make fanout` |
| Cells placed, registers | about 32,000 (eight lanes 40,000, `readout_short` 31,500) | 31,882, 4,884 | the same | 38,087, 5,792 | 38,790, 5,792 | 31,143, 4,862 | placement |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met | met | met | met | met | routing, `make check` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | drc, lvs, antenna |
| Line and branch coverage | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.4% | coverage |
| Mutants caught | 26 of 30 and 14 of 20; every mutant caught or shown to change no output | 30/30, 20/20 | 30/30, 20/20 | 27/30, 19/20 | 27/30, 19/20 | 28/30, 18/20 | mutants, Status |

## Status

Release 1.10 is signed off at all five configurations. S17, `make signoff` from a fresh clone of its layout
commit 8ec4c8e, ended in SIGNOFF PASS at `readout`, `readout130`, `readout8_130` and `readout_short`, with the
project's own checks passed at every block. At `readout8` every check passed but `routing`, whose rule check the
system killed for memory with five sign-off runs side by side. S17a to S17e, the `--release` runs of the five
configurations on S17's build at the release commit, each in its own output folder and with the specification's
lock compared, ended in SIGNOFF PASS with nothing open (runs/release-1.10.rst).

Closed in release 1.10:

- The ring node discards and counts a write whose header it served before a whole core reset and whose last word
  comes after writes pass again, as the specification (Resets) requires, where release 1.9 applied it. The
  testbench's resets run checks that case (with `+test=reset_straddle` alone) and fails on release 1.9's RTL
  (run N0).
- Every configuration is laid out again with the same outlines. The abstracts of `readout`, `readout8` and
  `readout8_130` are kept byte for byte, and `readout_short`'s pins move, having no port frame
  (`doc/pins_short.rst`). Synthesis takes the reset nets as ideal, the reset trees pass through pairs of
  inverters, and a clock repair stage on the routed layout holds `clk` skew at 0.126 to 0.166 ns.
  `make clock-tree` fails above 0.20 ns.
- `readout`'s worst broadcast fanout is 20 loads, no longer at the limit of 24.

Open, and outside the sign-off:

- Survivor 31 of the mutant draws of every eight-lane and short-window configuration (`u_serializer.pt_valid`
  without its reset) has no test and no proof and stays in `tb/pending`. The extra points it lets through after a
  reset reach only sums and accumulators that are written again before any port shows them. Survivors 7 and 13
  rest on properties of the design proved by `make mutant-proofs`, and survivor 101 changes no output, proved by
  `make mutant-equiv`. `readout_short`'s survivor 110 (a weight write that finds the weight queue full, dropped
  without its count) changes no output either, since at six tones no weight write can find the queue full: a
  property proof (`make mutant-invariants`) shows it, with the ring's fastest write rate taken as an assumption
  that is argued in the specification (Verification) and not proved. The sign-off's own proofs of equivalent
  mutants are not repeatable from run to run, and its draw keeps 7, 13 and 110 alive.
- Setup at 130 MHz is +0.103 ns at `readout130` and +0.102 ns at `readout8_130`, about 0.1 ns less than in
  release 1.9.
- The kit's 256-word memories share 42 inner cell names with the 512-word ones and differ in shape, so
  `readout_short`'s GDS cannot share a chip library with the other parts without renaming one set.
- `readout_short`'s pins have no port frame yet, and at 32 points the kernel's saturating branches are
  unreachable (99.4% of branches).
- A CI run of commit 329d369 failed after 450 s without showing the failed part, and four CI runs of the same
  commit from clean clones passed (runs/runs.rst, C21 to C24). `make ci` now names each failed part on its last
  line.
- The sign-off's routing check ran out of memory at `readout8` in S17 and at `readout8_130` in N1, each time with
  four or five sign-off runs side by side. The `--release` runs passed it.
- DRC runs without the density rules, since the chip fills metal. The drop is static, fed at the chip's assumed
  crossings. The corner parasitics scale the kit's nominal rules by 1.12 and 0.88, and the timing models leave out
  the `-through` and `-to` exceptions. The testbench's known weaknesses are listed in the run records under runs/
  and in doc/design_review.rst.

## Release

Release 1.10 is commit 88f67c5. Its layouts come from S17, `make signoff THREADS=8` from a fresh clone of commit
8ec4c8e into an empty build folder, which took 89 minutes, and 88f67c5 adds only the proof of mutant 110 and its
paragraph in the specification. S17's netlists, layouts, parasitics, abstracts, timing models and spare lists
equal those of run N3 by SHA-256, and so do the committed views. S17a to S17e, `signoff run signoff/NAME.toml
--release` for each configuration on S17's build at 88f67c5, ended in SIGNOFF PASS with nothing open. The
commits after it add the release record and documents. Its timing models are `views/NAME_1.10_*.lib` for
`readout` (both grades), `readout8`, `readout8_130` and `readout_short`, with the spare lists `views/*_spares.csv`
and the abstracts `views/*.lef`.

Release 1.9 is commit b346b86, which added `readout8_130` (runs/release-1.9.rst), and release 1.8 is commit
c16bbb6. Every earlier release, 1.0 to 1.9, is described with its commit and sign-off in runs/release-history.rst.
Any release is rebuilt from a clone of its own commit into an empty build folder:

    git clone REPOSITORY readout-1.9 && cd readout-1.9 && git checkout b346b86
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
