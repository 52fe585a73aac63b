Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(setup) and FF (hold), in ps. A dash is a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - 01_lanes
     - 63d81be
     - synthesis at LANES 2, 4, 8
     - -
     - -
     - -
     - -
     - -
     - 12,839 (cells, 8 lanes)
   * - 02_first_placement
     - c425c91
     - detailed placement
     - -37.0
     - -90.3
     - -
     - -
     - -
     - 13,980 (cells and macros, 58.3%)
   * - 03_pipelined_trees
     - 422f8a6
     - detailed placement
     - +28.8
     - 0
     - -
     - -
     - -
     - 60.5% utilization
   * - 10_first_signoff
     - 44df42a
     - GDS, whole sign-off
     - +21.6
     - 0
     - +4.5
     - not kept
     - 2
     - 62.6% utilization
   * - 04_sram_clocks
     - 3aa9d4c
     - clock tree
     - +19.0
     - 0
     - +5.8
     - -
     - -
     - 14,666 (61%)
   * - 05_first_route
     - 4c29f38
     - GDS
     - +14.6
     - 0
     - +5.2
     - 0
     - 2
     - 14,989 (63%)
   * - 06_scan_enable_slew
     - 4cbfcc3
     - GDS, sign-off slack, electrical, clocks
     - +14.3 (sign-off +21.4)
     - 0
     - +2.9 (sign-off +3.0 at FF)
     - 0
     - 2
     - 14,990 (63%)
   * - 07_crossing_hold
     - 0f9566d
     - GDS, sign-off slack, electrical, clocks
     - +13.7 (sign-off +20.8)
     - 0
     - +4.9 (sign-off +4.1 at FF)
     - 0
     - 2
     - 14,998 (63%)
   * - 12_second_signoff
     - e1c70ed
     - GDS, whole sign-off
     - +20.8
     - 0
     - +4.1
     - 0
     - 2
     - 62.6% utilization
   * - 11_ir_grid
     - f3ba57f
     - GDS, sign-off routing, grid, ir, slack, electrical, clocks
     - +20.1 (sign-off +26.1)
     - 0
     - +5.7 (sign-off +5.1 at FF)
     - 0
     - 0
     - 14,999 (63%)
   * - 13_signoff_pass
     - adfe717
     - GDS, whole sign-off, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.6% utilization
   * - 15_clean_signoff
     - 13c6aa9
     - clean rebuild, whole sign-off with faults and outline goal, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.6% utilization
   * - 16_release
     - 6f43401
     - clean rebuild, whole sign-off under the release bars, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.6% utilization
   * - 20_eco_signoff
     - 8baf7ab
     - ECO on the 1.0 layout, recorded sign-off of the ECO layout (faults run again after a fix), PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.7% utilization
   * - 21_release_1_1
     - a0c328f
     - clean rebuild of 1.0 and the ECO, 1.0 sign-off and ECO sign-off under the release bars, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.7% utilization
   * - 22_clean_signoff_1_1
     - a0c328f
     - make signoff on the release clone, 1.0 and ECO sign-off, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.7% utilization
   * - 23_metal_bench_on_1_1
     - 3bcfff0
     - 1.2 bench on the 1.1 copy, FAIL as intended (extremes, ID reads); PASS on the 1.2 copy
     - -
     - -
     - -
     - -
     - -
     - -
   * - 24_mutant_18
     - 17dafa7
     - seven mutants runs; 18 set aside wherever the scan enable is held
     - -
     - -
     - -
     - -
     - -
     - -
   * - 25_metal_drc_draws
     - 89ebea8
     - four DRC draws on the 1.2 layout, 18 of 18 changed windows checked
     - -
     - -
     - -
     - -
     - 0
     - -
   * - 26_metal_stage
     - c5ce506
     - metal-only stage, three mappings and a slew fix, stage timing
     - +20.1
     - 0
     - +5.7
     - 0
     - 0
     - 62.7% utilization
   * - 27_release_1_2
     - 3286f98
     - clean rebuild of 1.0, 1.1 and 1.2; 1.2 sign-off under the release bars, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.7% utilization
   * - 28_clean_signoff_1_2
     - 3286f98
     - make signoff on the release clone, 1.0, 1.1 and 1.2 sign-off, PASS
     - +26.1
     - 0
     - +5.1
     - 0
     - 0
     - 62.7% utilization
   * - 29_grade_trial
     - a7c5ae1
     - 1.0 placement timed at 833 ps, threshold step; grade placement at 833 ps
     - +24.6
     - 0
     - -
     - -
     - -
     - 64% utilization
   * - 30_grade_signoff
     - 305b8d3
     - grade at 833 ps, three runs to GDS, recorded sign-off of the third, PASS
     - +28.6
     - 0
     - +5.7
     - 0
     - 0
     - 66.4% utilization
   * - 31_release_grade
     - 3c6faf3
     - make release on a clean clone: 1.0, 1.1, 1.2 checksums, grade sign-off under the release bars, PASS
     - +28.6
     - 0
     - +5.7
     - 0
     - 0
     - 66.4% utilization
   * - 32_clean_signoff_grade
     - 3c6faf3, aaec940
     - make signoff on the release clone, 1.0, 1.1, 1.2 and grade sign-off, PASS
     - +28.6
     - 0
     - +5.7
     - 0
     - 0
     - 66.4% utilization
   * - 33_compact_trial
     - 3d2698f
     - derivative at 22,172.9 um2: three placements by column density, global route and congestion by layer
     - +39.2
     - 0
     - +7.0 (global route)
     - 77, all with free tracks
     - -
     - 69.7% (floorplan check)
   * - 34_compact_signoff
     - 3d2698f
     - derivative to GDS on its first full layout, sign-off 30 of 31 (record), rows recorded
     - +23.9
     - 0
     - +3.8
     - 0
     - 0
     - 72.3% (sign-off)
   * - 35_release_compact
     - 3d2698f
     - make release on a clean clone: 1.0, 1.1, 1.2 and grade checksums, derivative under the release bars, PASS, hand-off folder
     - +23.9
     - 0
     - +3.8
     - 0
     - 0
     - 72.3% (sign-off)
   * - 36_clean_signoff_compact
     - 3d2698f
     - make signoff on the release clone: tse, tse_eco and tse_metal PASS, grade and derivative not reached before landing
     - -
     - -
     - -
     - -
     - -
     - -
   * - 37_clean_signoff_five
     - c7c3dad
     - make signoff on a clean clone, empty build, one invocation: tse (30), tse_eco, tse_metal, tse_1200 and tse_compact (31 each) PASS, own scripts and long runs pass at each level
     - +23.9 (derivative)
     - 0
     - +3.8 (derivative)
     - 0
     - 0
     - 72.3% (sign-off)
   * - 38_compact_drc_draws
     - 36aa6a2
     - sign-off's drc on the derivative, default draw and seeds 1 to 24, all PASS: 205 of 247 windows checked, the 42 left all half or more under SRAMs
     - -
     - -
     - -
     - -
     - 0
     - -
   * - 39_power_breakdown
     - ffe1c4c
     - power by group and unit on the routed 1.2 layout, candidates priced by swaps and tree builds: about 0.42 of the 0.45 mW needed at quarter load
     - -
     - -
     - -
     - -
     - -
     - -
   * - 40_power_attempts
     - 1f5cedd
     - eight 1.3 variants routed; 3e (RVT logic, new unit gates, capture SRAM gate, tree aimed at 50 ps) kept: 13.42 / 4.03 / 0.95 mW full, quarter, idle
     - +19.7 (3e, own)
     - 0
     - +5.0 (3e, own)
     - 0
     - 0
     - 62.8% (placed)
   * - 41_power_signoff
     - 1f5cedd
     - tse_power sign-off, recorded run 30 PASS and compared run 31 PASS; replaced by 42
     - +24.9
     - 0
     - +4.9
     - 0
     - 0
     - 9,465 (cells)
   * - 42_power_id_rows
     - d4c22a1
     - 1.3 with the ID rows: alone 4.072 mW at quarter load (over 4.07); with delay cells for hold 13.17 / 3.97 / 0.93 mW; tse_power recorded run 30 PASS; ID edit to 0x0104 on M1, V1, M2 reads 0x75E00104, frozen, routing, drc, lvs PASS
     - +25.0
     - 0
     - +4.1
     - 0
     - 0
     - 9,424 (cells)
   * - 43_power_release
     - 9ef6045
     - make signoff on a clean clone: six verdicts PASS in one invocation (tse 30, the others 31) with the ID edit's checks; make release on another clean clone: tse_power 31 PASS under the release bars, hand-off folder tse-1.3
     - +25.0
     - 0
     - +4.1
     - 0
     - 0
     - 9,424 (cells)
