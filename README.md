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

**Release 1.1 adds the identification register at 0x018 by a functional ECO
on the signed-off 1.0 layout, with 125 spare cells for later metal-only
fixes.** The RTL in `rtl/` stays at 1.0. The change is a set of patches in
`eco/`, applied to a copy of the checkout under `build/eco/src`, and `make
eco` applies it to the routed 1.0 database (`doc/physical.rst`, Release 1.1
ECO). The ECO layout's own sign-off configuration is
`signoff/tse_eco.toml`.

- ECO layout: a recorded `signoff run signoff/tse_eco.toml` of every check
  but faults passed all 29 that apply, with setup, hold, drop and power as
  on 1.0, and its faults check then passed 6 of 6. The own scripts and long
  runs passed on the patched copy (`runs/20_eco_signoff.rst`).
- Release 1.0 stays signed off (`runs/16_release.rst`). Its bench now runs at
  two SRAM fills, and its sign-off with the new SRAM models has not yet been
  run whole.
- `make release` (now release 1.1) and `make signoff` on a clean clone are
  not yet run.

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
| clk latest sink, skew | 245.4 ps, 49.1 ps | 245.4 ps, 49.1 ps | own clock report |
| coverage | 99.7% and 98.7% | 99.7% and 98.7% | sign-off |
| mutants | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off |

The 1.1 figures come from the recorded run of the ECO configuration on the
layout that commit 8baf7ab builds (DEF sha256 886e4443...).

### Release 1.0

**Signed off at 941 ps and released as 1.0.** `make release` on a clean
clone of 6f43401, with an empty build folder, rebuilt the layout, and the
whole `signoff run` under the release bars ended in `SIGNOFF PASS tse: 30
passed`, the faults, goals (the frozen outline) and record checks among
them. The own scripts and the long runs passed on the same build, and the
hand-off folder was written (`runs/16_release.rst`, 28 minutes). `make
signoff` on a clean clone of 13c6aa9 gave the same figures
(`runs/15_clean_signoff.rst`). The list of open items in `signoff/pending`
is empty.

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

## Release 1.0

Release 1.0 is commit 6f43401. `doc/release.rst` lists what it holds, every
target against its figure, what was not checked or rests on estimates, and
the departures from the plan. `make release` rebuilds it and writes the
hand-off folder `build/handoff/tse-1.0` with its manifest.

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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration and physical notes, RTL units, model, verification, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` holds the SRAM and clock-gate models for simulation |
| `model/` | bit-exact reference model in Python |
| `tb/` | testbench `tse_tb`, and the bench at the other lane counts |
| `tests/` | model tests, unit benches, scan and reset benches, the bench and long-run vectors in `tests/cases/`, and the planted faults of sign-off's faults check in `tests/faults/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, grid, scan, placement, clock tree and routing scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks (floorplan, clock, scan flush, reset, power ratios), IR feed points, long runs, DRC window map, hand-off folder, layout picture |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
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
`make signoff` builds the routed design, runs the whole sign-off (with the
planted faults of the own scripts), then the own target scripts and the long
runs. `make release` does the same under the release bars and writes the
hand-off folder; `make handoff` writes it for the last sign-off run alone.
`make drc-draws` runs sign-off's DRC with further seeds and maps the windows
that the draws checked.
