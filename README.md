# Transmitter skew and imbalance estimator (tse)

The estimator watches the frequency-domain blocks that the equalizer of a
coherent optical DSP forwards on a 256-bit tap, pairs every bin with its
mirror, accumulates five moments of each pair into two SRAM moment tables,
and when a window of blocks closes solves for skew, gain and phase corrections
of the XI, XQ, YI and YQ lanes. The corrections go to the transmit
predistorter over a 64-bit valid/ready link, and a 32-bit AHB-Lite slave
configures the block and reads its tables. It is hardened flat in ASAP7 as
one hard macro at 941 ps (1.0625 GHz), with ten SRAM macros and eight pair
lanes per polarization (``LANES`` = 8).

<img src="doc/tse_layout.png" alt="routed layout of the estimator with its ten SRAMs" width="480">

The routed layout of adfe717 (`make layout-picture`): the ten SRAMs hatched
in black, the M5 to M7 supply straps in grey, and signal routing coloured by
layer (M6 yellow, M7 blue, M5 violet, M2 to M4 pale). The M8 and M9 straps
cover the whole core at a 1.04 um pitch and are left out of the picture. The
placement density and congestion maps are in `doc/physical.rst`.

## Status

**Release 1.2 is signed off and released: a set that finishes in the cycle
of the last beat's transfer is now taken, and ID reads 0x75E0_0102, by a
metal-only change on the 1.1 layout that uses ten of its spare cells.**
`make release` on a clean clone of 3286f98, with an empty build folder,
rebuilt the 1.0 layout and the 1.1 ECO to their released DEFs, ran the
metal-only stage and signed off the 1.2 layout under the release bars:
`SIGNOFF PASS tse_metal: 31 passed`, with the frozen check (no cell added,
removed, resized or moved; 26 nets rerouted, within the bound of 30; V5 to
V8 and M6 to M9 unchanged), goals, faults and record among them. The own
scripts and long runs passed on the 1.2 copy, and `build/handoff/tse-1.2`
was written from the 1.2 layout (`runs/27_release_1_2.rst`, 33 minutes).
`signoff/pending` is empty.

The RTL in `rtl/` stays at 1.0, which the lock holds. The 1.2 change is the
patches in `metal/`, which `make metal-source` applies after those of 1.1
to a copy of the checkout in `build/metal/src`. `make metal` then rewires
the spares of the 1.1 database by query from register and port names,
routes only the changed nets with every other wire held, and writes the
layout (`doc/physical.rst`, Release 1.2 metal-only change;
`runs/26_metal_stage.rst`). The 1.2 layout has its own sign-off
configuration, `signoff/tse_metal.toml`. The default DRC draw and seeds 4,
31 and 58 checked all 18 windows that hold a changed wire, with no
violation (`runs/25_metal_drc_draws.rst`).

<img src="doc/metal_change.png" alt="the spares used and the changed wires of release 1.2" width="600">

The 1.2 change on the layout (`make metal-picture`): the ten spares used in
solid blue, the unused ones as frames, the wiring of the 26 changed nets in
red, and the changed DRC windows shaded, with the result and AHB groups
enlarged on the right.

| figure | 1.1 | 1.2 | from |
|---|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 | sign-off frozen |
| nets rerouted, spares used | | 26, 10 | sign-off frozen, stage log |
| layers changed | | M2-M5, V1-V4 | sign-off frozen |
| setup at SS, func | +26.1 ps | +26.1 ps | sign-off |
| hold at FF, func and shift | +5.1 ps | +5.1 ps | sign-off |
| scan shift setup, SS | +2,814 ps | +2,689 ps | sign-off |
| load select, SS | | +51.3 ps | `make metal-timing` |
| STATUS unit gate enable, SS | | +40.7 ps | `make metal-timing` |
| power, static IR drop | 62.3 mW, 1.60%/0.90% | 62.3 mW, 1.60%/0.90% | sign-off |
| idle and quarter load, of full | 11.9%, 33.2% | 11.9%, 33.2% | own power ratios |
| clk latest sink, skew | 245.4 ps, 49.1 ps | 245.4 ps, 49.1 ps | own clock report |
| flops behind clock gates, SLVT | 99.3%, 4.4% | 99.3%, 4.4% | own clock report |
| placed cells, utilization | 55,213, 62.7% | 55,213, 62.7% | sign-off |
| coverage, mutants | 99.7%/98.7%, 30/30 and 19/20 | 99.7%/98.7%, 30/30 and 19/20 | sign-off |

The 1.1 column is from the release run of a0c328f, the 1.2 column from the
release run of 3286f98. The named endpoints are from the stage's own
timing, which reads 6 ps worse at SS than sign-off.

`make signoff` on the same clone then gave the three verdicts, `SIGNOFF PASS
tse: 30 passed`, `SIGNOFF PASS tse_eco: 31 passed` and `SIGNOFF PASS
tse_metal: 31 passed`, with the own scripts and long runs passing at each
level on its own copy (`runs/28_clean_signoff_1_2.rst`, 82 minutes).

### Release 1.1

**Signed off and released as 1.1: the identification register at 0x018,
added by a functional ECO on the signed-off 1.0 layout, with 125 spare
cells for later metal-only fixes.** `make release` on a clean clone of
a0c328f, with an empty build folder, rebuilt the 1.0 layout and signed it
off (`SIGNOFF PASS tse: 30 passed`), ran the ECO stage, and signed off the
ECO layout under the release bars (`SIGNOFF PASS tse_eco: 31 passed`, the
frozen, goals, faults and record checks among them). The own scripts and
long runs passed on the patched copy, and `build/handoff/tse-1.1` was
written from the ECO layout (`runs/21_release_1_1.rst`, 63 minutes). No 1.0
cell moved. `make signoff` on the same clone then gave both verdicts again,
`SIGNOFF PASS tse: 30 passed` and `SIGNOFF PASS tse_eco: 31 passed`, with the
own scripts and long runs passing at both levels
(`runs/22_clean_signoff_1_1.rst`).

The RTL in `rtl/` stays at 1.0, which the lock holds. The change is the
patches in `eco/`, which `make eco-source` applies to a copy of the whole
checkout in `build/eco/src`. `make eco` then synthesizes the patched RTL and
applies the change to the routed 1.0 database (`doc/physical.rst`, Release
1.1 ECO). The ECO layout has its own sign-off configuration,
`signoff/tse_eco.toml`.

<img src="doc/eco_cells.png" alt="the ECO's new gates, spares and removed gates on the layout" width="480">

The ECO on the layout (`make eco-picture`): the new gates of the read mux in
red, the ten spare groups in blue, the places of the ten removed gates in
black, over the grid of sign-off's DRC windows.

| figure | 1.0 | 1.1 (ECO) | from |
|---|---|---|---|
| cells added, removed, moved | | 148, 10, 0 | sign-off frozen |
| nets rerouted | | 83 | sign-off frozen |
| placed cells | 55,075 | 55,213 | sign-off |
| utilization | 62.6% | 62.7% | sign-off |
| setup at SS, func | +26.1 ps | +26.1 ps | sign-off |
| hold at FF, func and shift | +5.1 ps | +5.1 ps | sign-off |
| scan shift setup, SS | +2,944 ps | +2,814 ps | sign-off |
| power | 62.3 mW | 62.3 mW | sign-off |
| static IR drop | 1.60% VDD, 0.90% VSS | 1.60% VDD, 0.90% VSS | sign-off |
| idle and quarter load, of full | 11.9%, 33.2% | 11.9%, 33.2% | own power ratios |
| clk latest sink, skew | 245.4 ps, 49.1 ps | 245.4 ps, 49.1 ps | own clock report |
| flops behind clock gates, SLVT | 99.3%, 4.4% | 99.3%, 4.4% | own clock report |
| coverage | 99.7% and 98.7% | 99.7% and 98.7% | sign-off |
| mutants | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off |

Both columns come from the release run of a0c328f (`runs/21_release_1_1.rst`).
Every other target of the specification holds on the ECO layout as on 1.0
(`doc/release.rst`, Release 1.1).

### Release 1.0

**Signed off at 941 ps and released as 1.0.** `make release` on a clean
clone of 6f43401, with an empty build folder, rebuilt the layout, and the
whole `signoff run` under the release bars ended in `SIGNOFF PASS tse: 30
passed`, the faults, goals (the frozen outline) and record checks among
them. The own scripts and the long runs passed on the same build, and the
hand-off folder was written (`runs/16_release.rst`, 28 minutes). `make
signoff` on a clean clone of 13c6aa9 gave the same figures
(`runs/15_clean_signoff.rst`). In the release 1.1 run of a0c328f the rebuilt
1.0 layout passed again, with the SRAM models that now power up unknown and
the bench at two SRAM fills (`SIGNOFF PASS tse: 30 passed`, same figures).

Figures come from the release run of 6f43401 (`runs/16_release.rst`), whose
layout is the one first signed off at adfe717 (the rebuilt DEF is the same
file).

| target | specification | measured | from |
|---|---|---|---|
| throughput | at most 512 cycles a block | 384 (bench `workload`) | sign-off |
| placed cells | about 51,000 | 55,075 | sign-off |
| outline | die at most 24,638 um2 | 24,637.3 um2 | sign-off goals |
| setup at SS, func | 941 ps, 5% OCV, 28 ps | +26.1 ps | sign-off |
| hold at FF, func and shift | 8 ps uncertainty | +5.1 ps | sign-off |
| scan shift setup, SS | 200 MHz | +2,944 ps | sign-off |
| compute clock insertion | at most 350 ps, latest sink, SS, derated | 245.4 ps | own clock report |
| compute clock skew | within 80 ps, flops and SRAM clock pins | 49.1 ps | own clock report |
| idle power | at most 15% of full load | 11.9% | own power ratios |
| quarter-load power | at most 40% of full load | 33.2% | own power ratios |
| flops behind clock gates | at least 90% | 99.3% | own clock report |
| SLVT share | at most 28% | 4.4% | own clock report |
| static IR drop | 2% a rail | 1.60% VDD, 0.90% VSS | sign-off |
| routing, DRC, LVS, equivalence, crossings | clean | pass | sign-off |
| scan | 16 chains, 200 MHz shift | 16 chains flushed | own scan flush |
| four-state reset | no control output unknown | pass | own reset check |
| coverage | 90% lines and branches | 99.7% and 98.7% | sign-off |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off |
| own scripts seen to fail | one fault each | 6 of 6 faults caught | sign-off faults |

Full load is a captured block every block period (384 cycles at eight
lanes). A tap that sends whole blocks every 256 cycles gives one every 512
cycles, because a start-of-block then comes only on a multiple of 256 cycles.
Power and drop rest on the kit's typical-only SRAM views and are estimates,
and the drop rests on the assumed bump array of `doc/physical.rst`. The
sign-off level is flat, so sign-off's own timing is the flat timing.

**DRC coverage.** Each sign-off run checks a draw of 52 of the die's 260
windows of 10 um, and its report names none of them. The windows of each
draw were read from the window files that it writes (`make drc-draws`,
`scripts/drc_windows.py`). The default draw and 63 draws with seeds 1 to 63
checked 240 of the 260 windows (92%) together, with no marker beyond those
of stock blocks (`runs/17_drc_draws.rst`). The 20 windows that no draw
reached lie over the SRAMs and at two east corners, where few signal wires
run. At the rate of the last draws they would take some 150 more.

## Releases

Release 1.2 is commit 3286f98, release 1.1 is commit a0c328f, and release
1.0 is commit 6f43401. `doc/release.rst` lists what each holds, every
target against its figure, what was not checked or rests on estimates, and
the departures from the plan. `make release` now releases 1.2: it rebuilds
the 1.0 layout and the 1.1 ECO and checks their DEFs against the released
checksums (`runs/released_defs.sha256`), runs the metal-only stage, signs
off the 1.2 layout under the release bars, runs the own scripts and long
runs on the 1.2 copy and writes `build/handoff/tse-1.2` with its manifest.
The ID register tells the releases apart: it reads 0x75E0_0102 in 1.2,
0x75E0_0101 in 1.1 and zero in 1.0.

The outline is 191.70 x 128.52 um (core 189.54 x 126.36 um), from 54%
utilization of the first eight-lane netlist; `doc/physical.rst` derives it.

## RTL freeze

The RTL is frozen at 44df42a. Later RTL changes need a reason from a report,
a review or a failing test. The last changes before the freeze, each with its
reason:

| commit | change | reason |
|---|---|---|
| 1c0c34b | CTRL writes take one wait state | synthesis path report: `hwdata` to `hreadyout` missed hclk by 9 ps with the layout derate, and the bench saw `hreadyout` follow `hwdata` within a cycle |
| e7d7332, 422f8a6 | the 12x12 square and the moment trees take two stages | placed timing: -37.0 ps on the P_neg tree, -3.7 ps on the square (`runs/03_pipelined_trees.rst`) |
| 44df42a | `LANES` = 8 by default | trial synthesis: eight lanes come nearest 51,000 placed cells (`runs/01_lanes.rst`) |

The outline at 54% starting utilization is a fixed target from here on. It
came from the first eight-lane netlist: 6,933 um2 of cells and 6,001 um2 of
macros (8 x 361 and 2 x 1,556 um2) give a 3:2 core of 189.54 x 126.36 um
(23,953 um2) inside a die of 191.70 x 128.52 um (`doc/physical.rst`,
Outline).

## Open items

- The SRAM clock pins are not moved onto the register tree after it is
  built. Moving them clocked the SRAMs up to 100 ps after the flops and
  pushed the latest sink to 368 ps, so each SRAM gate stands beside its
  macro's clock pin instead (`runs/04_sram_clocks.rst`).
- Clock nets have double spacing on M5 to M7 but not double width, which
  the router cannot keep on this kit's M6 and M7 (`runs/05_first_route.rst`).
- No metal fill, and no density rule was run. The SRAM timing, power and
  drop rest on typical-only abstract views and are estimates, and the SRAMs
  have no layout in the GDS.
- DRC has not reached every window of the die (see DRC coverage above). The
  windows left lie over the SRAMs and along their edges.
- Only scan shift is simulated, not capture or test patterns. The
  synchronizers' mean time between failures is an estimate from an assumed
  tau and T0 (`doc/integration.rst`, Crossings).
- The DR-15 fix leaves gain and phase to windows of independent content and
  skew to windows of diagonal training content, which the equalizer must
  select (`doc/spec.rst`, Solver). The fourth-order sums are read by
  software only.
- The sign-off bench does not reach the wrap of the sequence number at 256
  or of the counters at 2^16. The long runs (`make long-runs`, also run by
  `make signoff`) cover both and a window of 2^16 blocks
  (`doc/verification.rst`, Long runs).
- Release 1.1: DRC draws on the ECO layout (the default, seeds 1 to 25 and
  five more) checked 34 of the 37 windows that hold an ECO change, with no
  marker beyond stock. Every window with a new, spare or removed gate was
  checked. The 3 left (9,0, 16,0 and 10,1) hold only changed wires over the
  lower SRAMs or along the south edge, where no draw of 63 seeds on 1.0 fell
  either (`runs/19_eco_drc_draws.rst`, `make eco-drc-windows`).
- Release 1.1: the bench does not check `hrdata` during a write to ID, which
  AHB leaves undefined (`doc/verification.rst`, Release 1.1). Release 1.2
  reads ID in the first hclk cycle after a fabric reset.
- Release 1.2: the bench's coincidence cases take a set's finish cycle from
  `cor_valid` and assume the solver takes the same number of cycles every
  window; the sets they drop are the bench's own reading of the rule
  (`doc/verification.rst`, Release 1.2).
- Release 1.2: the ID release number is still synthesized into the read
  logic. The next base-layer release should give each release bit a tie
  cell of its own, so that metal alone can change it (`doc/physical.rst`,
  Next base-layer release). No spare flop has been used yet.
- The SRAM models now power up unknown (X in four states, a fill by plusarg
  in two). Release 1.0 passes with them, so no design fault was found and
  none is fixed in the ECO.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration and physical notes, RTL units, model, verification, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM and clock-gate models for simulation |
| `model/` | bit-exact reference model in Python |
| `tb/` | testbench `tse_tb`, and the bench at the other lane counts |
| `tests/` | model tests, unit benches, scan and reset benches, the bench and long-run vectors in `tests/cases/`, and the planted faults of sign-off's faults check in `tests/faults/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts for OpenROAD-flow-scripts, the 1.1 ECO stage (`eco*.tcl`) and the 1.2 metal-only stage (`metal*.tcl`) |
| `scripts/` | the project's own checks (floorplan, clock, scan flush, reset, power ratios), IR feed points, long runs, DRC window map, hand-off folder, layout picture |
| `eco/` | the release 1.1 patches against the 1.0 RTL, bench and reset check, applied to a copy of the checkout by `make eco-source` |
| `metal/` | the release 1.2 patches, applied after those of 1.1 by `make metal-source` |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations of 1.0 (`tse.toml`), of the 1.1 ECO layout (`tse_eco.toml`) and of the 1.2 metal-only layout (`tse_metal.toml`), locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
with numpy and pytest, and the tools for synthesis, place and route,
simulation and equivalence listed in `tools/README.rst`.

## Tests

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the testbench with its coverage and mutants in
sign-off, the bench at the other lane counts, the flow through detailed
placement with its own checks, the equivalence of the placed netlist with the
RTL, the floorplan check and sign-off's early run on the placed design.
`make signoff` signs off every level from a clean checkout: it builds the
routed 1.0 design, runs its whole sign-off (with the planted faults of the
own scripts), its own target scripts and long runs, then the 1.1 ECO stage
and the same for the ECO layout on its patched copy, then the 1.2
metal-only stage and the same for the 1.2 layout on its copy. `make
release` releases 1.2 (see Releases); `make handoff` writes the 1.0
hand-off folder. The ECO's steps also run alone: `make eco-source`, `eco`,
`eco-views`, `eco-timing` (slack before and after, both modes),
`eco-signoff`, `eco-targets`, `eco-long-runs` and `eco-picture`, and so do
those of 1.2: `make metal-source`, `metal-synth`, `metal`, `metal-views`,
`metal-timing` (with the two endpoints that read `cor_ready`),
`metal-signoff`, `metal-targets`, `metal-long-runs`, `metal-picture`,
`metal-drc-draws` and `metal-drc-windows`.
`make drc-draws` runs sign-off's DRC with further seeds and maps the windows
that the draws checked.
