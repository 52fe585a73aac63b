Release of the compact derivative
=================================

``make release`` ran on a clean clone of 3d2698f with an empty build
folder, 8 threads a flow, from 18:23 to 19:20 (57 minutes). For part of
that time CI (``.ci/run``) ran beside it on a clean clone of 0a9c093 and
passed in 1,360 s.

The recipe rebuilt 1.0, the 1.1 ECO, the 1.2 metal-only change and the
1,200 MHz grade, and checked their DEFs::

  build/flow/results/6_final.def: OK
  build/eco/results/6_final.def: OK
  build/metal/results/6_final.def: OK
  build/grade/results/6_final.def: OK

It then built the derivative to the DEF of the recorded run (sha256
f87d2141...), wrote its feed points and found them equal to
``signoff/power_sources_compact.toml``, and signed it off under the release
bars::

  PASS  frozen       ports 0 changes, pin_order 0 changes
  PASS  ir           drop/VDD 1.4463 % (at most 2), 9.11 mV at g_capture_sram[0].u_sram.u_macro (9.44, 109.632)
                     drop/VSS 0.74079 % (at most 2), 4.67 mV at g_capture_sram[4].u_sram.u_macro (9.44, 33.408)
  PASS  goals        bench_block_cycles 384 (at most 512), die_area_um2 22173 (at most 22173)
  PASS  faults       6 of 6 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS tse_compact: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals that of the recorded run: setup +23.9 ps at SS, hold
+3.8 ps at FF in both modes, shift setup +2,886.8 ps, power 62.4 mW,
leakage 1.761 mW, 60,339 placed cells, 72.3% utilization, die 22,172.86
um2. The GDS (sha256 6da9f044...) is the same size as the working build's
and differs from it in 584 bytes, all in the creation and modification
times of its library and structure records.

The own scripts on the derivative's copy (``make compact-targets``) and
the long runs passed::

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and 148 hclk cycles ...
  POWER RATIOS PASS: idle/full 9.7% (limit 15%), quarter/full 31.9% (limit 40%), standard cells at SS 13.72 mW full, ...
  clk   sinks  11481  latest  255.2 ps  mean  240.9 ps  earliest  199.8 ps  skew  55.4 ps
  hclk  sinks     91  latest  158.7 ps  mean  156.3 ps  earliest  154.3 ps  skew   4.4 ps
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 9 s
  wrap: PASS in 31 s

``make compact-timing`` (the layout tool on the flow's extraction) gave
setup +11.3 ps at SS and hold +4.2 ps at FF in func, and +2,870.4 ps of
shift setup; the three endpoints that read ``cor_ready`` had +11.3, +45.6
and +66.1 ps at SS.

The hand-off folder ``build/handoff/tse_compact-1.2`` holds 11 files with
their checksums in ``MANIFEST.txt``, which names commit 3d2698f, the
release run's verdict (``tse_compact PASS (release bars)``) and the GDS
that it judged: the GDS, the LEF at 182.088 x 121.770 um, Liberty at SS,
TT and FF, the netlist, the SPEF, both SDC files and the integration and
interface notes.
