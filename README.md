# Transmitter skew and imbalance estimator (tse)

The estimator watches the frequency-domain blocks that the equalizer of a
coherent optical DSP forwards on a 256-bit tap, pairs every bin with its
mirror, accumulates five moments of each pair into two SRAM moment tables,
and when a window of blocks closes solves for skew, gain and phase corrections
of the XI, XQ, YI and YQ lanes. The corrections go to the transmit
predistorter over a 64-bit valid/ready link, and a 32-bit AHB-Lite slave
configures the block and reads its tables. It is hardened flat in ASAP7 as
one hard macro at 941 ps (1.0625 GHz), with ten SRAM macros and eight pair
lanes per polarization, in a die of 191.70 x 128.52 um.

Release 1.3 (level `tse_power`, 9ef6045) is released. It is
the 1.2 function laid out again in the 1.0 outline with the same pins, for
less standard-cell power at quarter load, and reads ID 0x75E0_0103. The
earlier released macros are 1.2 (3286f98), its 1,200 MHz grade
(`tse_1200`, 3c6faf3) and its compact derivative (`tse_compact`,
3d2698f). Every
release, its figures and what it left unchecked are in
[doc/release.rst](doc/release.rst).

<img src="doc/tse_power_layout.png" alt="routed layout of release 1.3 with its ten SRAMs" width="480">

Routed layout of release 1.3, d4c22a1 (`make power-layout-picture`). The
SRAMs are hatched in black, the M5 to M7 supply straps are grey, and signal
routing is coloured by layer (M6 yellow, M7 blue, M5 violet, M2 to M4 pale).

## Targets and results

| target | specification | release 1.3 at 941 ps | 1,200 MHz grade at 833 ps | compact derivative at 941 ps |
|---|---|---|---|---|
| commit and run | | 9ef6045 (layout of d4c22a1), run records [Release 1.3 with the ID rows](runs/42_power_id_rows.rst) and [Six verdicts and the release of 1.3](runs/43_power_release.rst) | 3c6faf3, [Release of the grade](runs/31_release_grade.rst) | 3d2698f, [Release of the derivative](runs/35_release_compact.rst) |
| standard-cell power at quarter load, SS | at most 4.07 mW for 1.3 (1.2: 4.52) | 3.97 mW | | 4.38 mW |
| standard-cell power at full load and idle | no higher than 1.2's 13.63 and 1.62 mW for 1.3 | 13.17 and 0.93 mW | | 13.72 and 1.33 mW |
| setup slack at SS, func | 5% OCV, 28 ps uncertainty | +25.0 ps | +28.6 ps | +23.9 ps |
| hold slack at FF, func and shift | 8 ps uncertainty | +4.1 ps | +5.7 ps | +3.8 ps |
| scan shift setup at SS | 200 MHz | +2,936 ps | +2,896 ps | +2,887 ps |
| clk insertion, latest sink at SS | at most 350 ps | 246.9 ps | 250.5 ps | 255.2 ps |
| clk skew, flops and SRAM clock pins | within 80 ps | 60.0 ps | 60.5 ps | 55.4 ps |
| static IR drop | 2% a rail | 1.59% VDD, 0.90% VSS | 1.80% VDD, 1.01% VSS | 1.45% VDD, 0.74% VSS |
| power at SS, SRAMs included (sign-off) | at most 62.33 mW for 1.3 | 61.9 mW | 70.6 mW | 62.4 mW |
| idle and quarter load, of full load | at most 15% and 40% | 7.1%, 30.1% | 9.1%, 31.5% | 9.7%, 31.9% |
| flops behind clock gates | at least 90% | 99.3% | 99.3% | 99.3% |
| SLVT share of cells | at most 28% | 0.3% | 0.3% | 0.3% |
| placed cells | about 51,000 | 60,704 | 62,740 | 60,339 |
| die area | at most 24,638 um2 (22,173 for the derivative) | 24,637.3 um2 | 24,637.3 um2 | 22,172.9 um2 |
| throughput | at most 512 cycles a block | 384 cycles | 384 cycles | 384 cycles |
| coverage, lines and branches | 90% | 99.7%, 98.7% | 99.7%, 98.7% | 99.7%, 98.7% |
| sign-off verdict | pass under the release bars | `SIGNOFF PASS tse_power: 31 passed` under the release bars | `SIGNOFF PASS tse_1200: 31 passed` | `SIGNOFF PASS tse_compact: 31 passed` |

The power figures of the first three rows come from the power-ratio script
(standard cells, SS, gate-level activity of the bench's workload, quarter
and idle runs), the clock, gating and SLVT figures from the own clock
report, and the rest from sign-off. The grade's standard-cell power at its
own period is not comparable and is left out.

## Open items

- Release 1.3: the equivalence checker gave no answer on the capture SRAM
  gate patch; it rests on the bench, gate simulation, mutants and long runs
  (run record *Attempts at the quarter-load target of release 1.3*).
- Release 1.3: its 0.10 mW of margin at quarter load comes from one layout;
  two layouts of one earlier setting differed by 0.044 mW. Hold repair on
  global routes still uses buffers, not delay cells.
- The compact derivative's hand-off folder holds the integration notes of
  3d2698f, written before its section (`make release-compact` from a later
  commit was not run), and one of its synchronizer stages is an SDFHx2.
- SRAM timing, power and drop rest on typical-only abstract views, and the
  SRAMs have no layout in the GDS. There is no metal fill.
- Only scan shift is simulated, not capture. The synchronizers' mean time
  between failures rests on an assumed tau and T0.

`signoff/pending` is empty.

## Tests and make targets

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the testbench with its coverage and mutants in
sign-off, the bench at the other lane counts, the flow through detailed
placement with its own checks, the equivalence of the placed netlist with
the RTL, the floorplan check and sign-off's early run on the placed design,
and the placements of the grade, the compact derivative and release 1.3
with their early runs.

- `make signoff` signs off the six levels in turn, each on its own copy with
  its planted faults, own scripts and long runs: 1.0, the 1.1 ECO, the 1.2
  metal-only change, the grade, the compact derivative and release 1.3.
- `make release` rebuilds the five released DEFs against
  `runs/released_defs.sha256` and releases 1.3 under the release bars, with
  its hand-off folder. `make release-compact`, `release-grade` and
  `release-1.2` repeat the earlier releases.
- Release 1.3: `make power` (its layout), `power-signoff`, `power-targets`
  (the power-ratio script with the 1.3 bounds), `power-timing`,
  `power-long-runs`, `power-id-read`, `power-breakdown` and
  `power-baseline` (power by group and unit on 1.3 and on 1.2),
  `power-stage-power` (the same at an earlier stage), `power-bound-on-1.2`
  (the 1.3 bounds must fail on 1.2) and `power-early`.
- The metal-only ID edit on a copy of the 1.3 layout (`scripts/id_edit.mk`):
  `make id-edit` (release number 0x0104 by default), `id-compare` and
  `id-compare-fault`, `id-read` and `id-read-base`, `id-signoff` and
  `id-drc-draws`. `make signoff` runs them after the 1.3 level.
- Each earlier level has its own targets in `scripts/eco.mk`,
  `scripts/metal.mk`, `scripts/grade.mk` and `scripts/compact.mk`.

## Tools

The machine's `signoff` command is the project's sign-off. The project also
needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator,
Python 3 with numpy and pytest, and the tools for synthesis, place and route,
simulation and equivalence listed in [tools/README.rst](tools/README.rst).
