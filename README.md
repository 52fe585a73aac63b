# Transmitter skew and imbalance estimator (tse)

The estimator watches the frequency-domain blocks that the equalizer of a
coherent optical DSP forwards on a 256-bit tap, pairs every bin with its
mirror, accumulates five moments of each pair into two SRAM moment tables,
and when a window of blocks closes solves for skew, gain and phase corrections
of the XI, XQ, YI and YQ lanes. The corrections go to the transmit
predistorter over a 64-bit valid/ready link, and a 32-bit AHB-Lite slave
configures the block and reads its tables. It is hardened flat in ASAP7 as
one hard macro at 941 ps (1.0625 GHz), with ten SRAM macros and eight pair
lanes per polarization (``LANES`` = 8). The die is 191.70 x 128.52 um (core
189.54 x 126.36 um).

The current release is 1.2 (commit 3286f98), a metal-only change on the 1.1
layout. Its 1,200 MHz grade (level `tse_1200`, commit 3c6faf3) is the same
function laid out again with clk at 833 ps in the same outline and with the
same pins. The compact derivative (level `tse_compact`, commit 3d2698f) is
the same function at 941 ps laid out again in 182.088 x 121.770 um, 90.0%
of the 1.0 die, with the same ports on the same edges in the same order.
Every release, its figures and what it left unchecked are described in
[doc/release.rst](doc/release.rst).

<img src="doc/tse_compact_layout.png" alt="routed layout of the compact derivative with its ten SRAMs" width="360">

Routed layout of the compact derivative, 3d2698f (`make compact-layout-picture`).
The SRAMs are hatched in black, the M5 to M7 supply straps are grey, and
signal routing is coloured by layer (M6 yellow, M7 blue, M5 violet, M2 to
M4 pale). The M8 and M9 straps cover the core at a 1.04 um pitch and are
left out. The pictures of 1.0 and the grade, and density and congestion
maps, are in [doc/release.rst](doc/release.rst) and
[doc/physical.rst](doc/physical.rst).

## Targets and results

| target | specification | release 1.2 at 941 ps | 1,200 MHz grade (tse_1200) at 833 ps | compact derivative (tse_compact) at 941 ps |
|---|---|---|---|---|
| commit and run | | 3286f98, run records [Release 1.2](runs/27_release_1_2.rst) and [Clean sign-off of 1.0, 1.1 and 1.2](runs/28_clean_signoff_1_2.rst) | 3c6faf3, run records [Closure and sign-off of the grade](runs/30_grade_signoff.rst) and [Release of the grade](runs/31_release_grade.rst) | 3d2698f, run records [Sign-off of the derivative](runs/34_compact_signoff.rst), [Release of the derivative](runs/35_release_compact.rst) and [Clean make signoff with five verdicts in one invocation](runs/37_clean_signoff_five.rst) |
| clk period | 941 ps, 833 ps for the grade | 941 ps | 833 ps | 941 ps |
| setup slack at SS, func | 5% OCV, 28 ps uncertainty | +26.1 ps | +28.6 ps | +23.9 ps |
| hold slack at FF, func and shift | 8 ps uncertainty | +5.1 ps | +5.7 ps | +3.8 ps |
| scan shift setup at SS | 200 MHz | +2,689 ps | +2,896 ps | +2,887 ps |
| clk insertion, latest sink at SS | at most 350 ps | 245.4 ps | 250.5 ps | 255.2 ps |
| clk skew, flops and SRAM clock pins | within 80 ps | 49.1 ps | 60.5 ps | 55.4 ps |
| static IR drop | 2% a rail | 1.60% VDD, 0.90% VSS | 1.80% VDD, 1.01% VSS | 1.45% VDD, 0.74% VSS |
| power | none (an estimate) | 62.3 mW | 70.6 mW | 62.4 mW |
| idle power, of full load | at most 15% | 11.9% | 9.1% | 9.7% |
| quarter-load power, of full load | at most 40% | 33.2% | 31.5% | 31.9% |
| flops behind clock gates | at least 90% | 99.3% | 99.3% | 99.3% |
| SLVT share of cells | at most 28% | 4.4% | 0.3% (clock gates only) | 0.3% (clock gates only) |
| placed cells | about 51,000 | 55,213 | 62,740 | 60,339 |
| utilization of the first netlist (cells and macros over the core) | 54% at the start (1.0) | 54% (the 1.0 netlist at RTL freeze) | 59.4% | 64.8% |
| utilization, sign-off (routed: every cell but fill, taps included, and the macros, over the core) | | 62.7% | 66.4% | 72.3% |
| utilization, floorplan check (cells without taps and end caps, and the macros, over the core) | | 62.3% (routed, without fill) | 63.8% (placed) | 69.7% (placed) |
| die area | at most 24,638 um2 (22,173 for the derivative) | 24,637.3 um2 | 24,637.3 um2 | 22,172.9 um2 |
| throughput | at most 512 cycles a block | 384 cycles (bench `workload`) | 384 cycles (bench `workload`) | 384 cycles (bench `workload`) |
| coverage, lines and branches | 90% | 99.7%, 98.7% | 99.7%, 98.7% | 99.7%, 98.7% |
| mutants killed, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| sign-off verdict | pass under the release bars | `SIGNOFF PASS tse_metal: 31 passed` | `SIGNOFF PASS tse_1200: 31 passed` | `SIGNOFF PASS tse_compact: 31 passed` |

The clock, gating, SLVT and power ratio figures come from the project's own
scripts in the same run, and the rest from sign-off. Both 1.2 runs gave the
same figures. The grade's figures come from its release run, which equal
those of its recorded run, and from `make grade-targets` on the same layout.
The derivative's figures come from its release run, which equal those of
its recorded run, and from `make compact-targets` on the same layout.

## Open items

The sign-off list of open items (`signoff/pending`) is empty. These
weaknesses remain:

- The compact derivative (level tse_compact) is released from 3d2698f
  (`make release` on a clean clone, `SIGNOFF PASS tse_compact: 31 passed`
  under the release bars, [Release of the derivative](runs/35_release_compact.rst)).
  `make signoff` on a clean clone of c7c3dad (the same design and flow
  files) gave all five verdicts in one invocation in 2 h 48 min: `SIGNOFF
  PASS` for tse (30), tse_eco, tse_metal, tse_1200 and tse_compact (31
  each), with the own scripts and long runs passing at each level
  ([Clean make signoff with five verdicts in one invocation](runs/37_clean_signoff_five.rst)).
  The hand-off folder of that release holds the integration notes of
  3d2698f, written before the derivative's section in them.
- DRC on the derivative: sign-off checks 50 of its 247 windows a draw. The
  default draw and seeds 1 to 24 passed and checked 205 windows together,
  every window less than half under the SRAMs among them; the 42 left all
  lie half or more under the SRAMs, which have no layout in the GDS
  ([DRC draws over the derivative](runs/38_compact_drc_draws.rst)).
- The derivative's latest clk sink is 255.2 ps, 9.8 ps later than 1.0's,
  where the plan expected less: the tree builder split group gates whose
  flops the denser placement spread wider (`doc/physical.rst`, Compact
  derivative). Its hold margin at FF is 3.8 ps.
- The 1,200 MHz grade (level tse_1200) is released from 3c6faf3 (`make
  release` on a clean clone, `SIGNOFF PASS tse_1200: 31 passed` under the
  release bars). `make signoff` on that clone gave `SIGNOFF PASS` for
  tse (30), tse_eco (31), tse_metal (31) and tse_1200 (31), in two
  invocations after a power-ratio watchdog time-out
  ([Clean sign-off of 1.0, 1.1, 1.2 and the grade](runs/32_clean_signoff_grade.rst)).
  Computed from the grade's own layout, the two request synchronizers into
  clk keep an estimated mean time between failures of 380 years together
  at the highest read rate (`doc/integration.rst`, 1,200 MHz grade),
  against 1.2e5 years at 941 ps.
- The SRAM clock pins stay on gates of their own beside the macros. On the
  register tree they were clocked up to 100 ps after the flops and the
  latest sink reached 368 ps ([SRAM clocks on the tree](runs/04_sram_clocks.rst)).
- Clock nets have double spacing on M5 to M7 but not double width, which
  the router cannot keep on M6 and M7 of this kit ([First route to GDS](runs/05_first_route.rst)).
- There is no metal fill, and no density rule was run. SRAM timing, power
  and drop rest on typical-only abstract views and are estimates, and the
  SRAMs have no layout in the GDS.
- DRC has reached 240 of the die's 260 windows over all draws. The 20 left
  lie over the SRAMs and at two east corners (`doc/release.rst`, Release 1.0).
- Only scan shift is simulated, not capture or test patterns. The
  synchronizers' mean time between failures is an estimate from an assumed
  tau and T0 (`doc/integration.rst`, Crossings).
- Since the DR-15 fix, gain and phase come from windows of independent
  content and skew from windows of diagonal training content, which the
  equalizer must select (`doc/spec.rst`, Solver). Only software reads the
  fourth-order sums.
- The sign-off bench does not reach the wrap of the sequence number at 256
  or of the counters at 2^16. The long runs (`make long-runs`, also run by
  `make signoff`) cover both and a window of 2^16 blocks
  (`doc/verification.rst`, Long runs).
- Release 1.1: 3 of the 37 windows that hold an ECO change (9,0, 16,0 and
  10,1) were never drawn for DRC. They hold only changed wires, where no
  draw of 63 seeds on 1.0 fell either ([DRC draws over the ECO changes](runs/19_eco_drc_draws.rst)).
- Release 1.1: the bench does not check `hrdata` during a write to ID,
  which AHB leaves undefined (`doc/verification.rst`, Release 1.1). Release
  1.2 reads ID in the first hclk cycle after a fabric reset.
- Release 1.2: the bench's coincidence cases take a set's finish cycle from
  `cor_valid` and assume that the solver takes the same number of cycles
  every window. The sets they drop are the bench's own reading of the rule
  (`doc/verification.rst`, Release 1.2).
- Release 1.2: the ID release number is still synthesized into the read
  logic. The next base-layer release should give each release bit a tie
  cell of its own, so that metal alone can change it (`doc/physical.rst`,
  Next base-layer release). No spare flop has been used yet.
- The SRAM models now power up unknown (X in four states, a fill by plusarg
  in two). Release 1.0 passes with them, so no design fault was found and
  the ECO fixes none.

## Tests and make targets

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the testbench with its coverage and mutants in
sign-off, the bench at the other lane counts, the flow through detailed
placement with its own checks, the equivalence of the placed netlist with the
RTL, the floorplan check and sign-off's early run on the placed design,
the grade's placement with its early run, and the derivative's placement
with its early run.

- `make signoff` signs off every level from a clean checkout: 1.0, then the
  1.1 ECO, the 1.2 metal-only layout, the 1,200 MHz grade and the compact
  derivative, each on its own copy, with the planted faults, the own target
  scripts and the long runs at each level.
- `make release` checks the 1.0, 1.1, 1.2 and grade DEFs against their
  released checksums and releases the compact derivative under the release
  bars, with its hand-off folder. `make release-grade` repeats the grade's
  release, `make release-1.2` the 1.2 release, and `make handoff` writes
  the 1.0 hand-off folder.
- `make drc-draws` runs sign-off's DRC with further seeds and maps the
  windows that the draws checked.
- 1.1 ECO: `make eco-source`, `eco`, `eco-views`, `eco-timing` (slack before
  and after, both modes), `eco-signoff`, `eco-targets`, `eco-long-runs`,
  `eco-picture` and `eco-drc-windows`.
- 1.2 metal-only change: `make metal-source`, `metal-synth`, `metal`,
  `metal-views`, `metal-timing` (with the two endpoints that read
  `cor_ready`), `metal-signoff`, `metal-targets`, `metal-long-runs`,
  `metal-picture`, `metal-drc-draws` and `metal-drc-windows`.
- 1,200 MHz grade: `make grade` (the grade's layout), `grade-signoff`,
  `grade-targets`, `grade-timing` (with the three endpoints that read
  `cor_ready`), `grade-trial` (the 1.0 placement at 833 ps),
  `grade-long-runs` and `grade-handoff`.
- Compact derivative: `make compact` (its layout), `compact-trial` (column
  densities at global and detailed placement, path classes, timing on
  global routes, with `compact-congestion`), `compact-signoff`,
  `compact-targets`, `compact-timing`, `compact-long-runs`,
  `compact-power-sources`, `compact-integration-figures`, and
  `compact-drc-draws` with `compact-drc-windows` (further DRC draws, niced
  with `DRC_CORES`, and the share of each unchecked window under the SRAMs).

## Tools

The machine's `signoff` command is the project's sign-off. The project also
needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator,
Python 3 with numpy and pytest, and the tools for synthesis, place and route,
simulation and equivalence listed in [tools/README.rst](tools/README.rst).
