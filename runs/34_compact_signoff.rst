Sign-off of the compact derivative
==================================

The settings of the trial's last run (run record *Trial of the compact
derivative at placement*) went through the whole flow unchanged (``make
compact``, 8 threads, about 6 minutes): scan on 16 chains, the tree,
global and detailed routing, fill, GDS and views. Detailed routing ended
with no violation. The flow's final report gave +19.8 ps of setup at SS and
+4.2 ps of hold at FF.

Sign-off (``signoff run signoff/tse_compact.toml``) passed every check but
one on this first layout::

  PASS  slack        36 of 36 items passed
        setup/func/SS  0.023882 ns (at least 0), cor_ready to u_result_buf.beat_q[0][4]$_DFFE_PP_/D
        hold/func/FF   0.003821 ns (at least 0), u_read_cdc.copy_q[145]$_DFFE_PP_/QN to u_read_cdc.copy_q[23]$_DFFE_PP_/SI
        setup/shift/SS 2.8868 ns (at least 0), haddr[4] to u_ahb.hrdata_q[10]$_SDFFE_PP0P_/D
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk  0.013365 ns (at most 0.04705), mean 0.2225; 0 of 509 port registers over
  PASS  frozen       2 of 2 items passed
        ports      0 changes
        pin_order  0 changes
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD  1.4463 % (at most 2), 9.11 mV at g_capture_sram[0].u_sram.u_macro (9.44, 109.632)
        drop/VSS  0.74079 % (at most 2), 4.67 mV at g_capture_sram[4].u_sram.u_macro (9.44, 33.408)
  PASS  goals        2 of 2 items passed
        die_area_um2  22173 (at most 22173)
  PASS  faults       6 of 6 items passed
  SIGNOFF FAIL tse_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` failed because ``runs/signoff.csv`` had no rows for the level.
The rows of this run went in with 3d2698f. The goal's 22173 is the
rounded figure; the die is 22,172.86 um2. Adding the floorplan check's
utilization range to the flow settings then rebuilt the layout to the same
DEF (sha256 f87d2141...).

The threshold step after each stage's repair found no failing cone::

  THRESHOLDS place after: logic R 43412, logic L 92, logic SL 0, ... cell leakage 0.426 mW at slow, setup WNS 39.2 ps
  THRESHOLDS cts after: logic R 46798, logic L 1, logic SL 0, ... cell leakage 0.458 mW at slow, setup WNS 0.5 ps
  THRESHOLDS grt after: logic R 47996, logic L 1, logic SL 0, ... cell leakage 0.460 mW at slow, setup WNS 12.7 ps

The 92 LVT logic cells at placement are buffers that repair took from the
tree's LVT buffer masters, as in the grade; at global route one LVT
logic cell is left.
SLVT holds only the 169 clock gates (0.3%).

The own scripts on the derivative's copy and layout (``make
compact-targets``) passed: the scan flush of 16 chains at 200 MHz (91 to
765 flops a chain, 1,658 shift cycles), the four-state reset check, the
power ratios at 941 ps from gate-level activity (idle 9.7%, quarter 31.9%,
standard cells 13.72 mW at full load), the clock report (clk latest sink
255.2 ps, skew 55.4 ps with the SRAM clock pins, hclk 158.7 ps, 99.3% of
flops gated, SLVT 0.3%) and the floorplan check with the derivative's
settings (69.7% placed utilization, street 57.4% on its rows). The long
runs passed on the derivative's copy. ``make compact-timing`` times both
modes in the layout tool on the flow's extraction, each in a session of
its own: setup +11.3 ps at SS and hold +4.2 ps at FF in func, shift setup
+2,870 ps. The layout tool reads 12.6 ps less setup than sign-off does on
the same layout; sign-off's figure is the one that signs off.

``make compact-integration-figures`` gave the synchronizers' resolution
times on this layout: 795.8 and 801.5 ps for the two requests into clk
(2.3e5 and 3.2e5 years at the highest rate), 785.2 ps for the fabric reset
into clk.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial (placement)
     - signed-off layout
   * - street on its rows, global placement
     - 63.0%
     - 57.2%
   * - other columns on their rows
     - 61.7 to 65.5%
     - 69.5 to 74.4%
   * - setup at SS, func
     - +27.7 ps (placement)
     - +23.9 ps (sign-off)
   * - hold at FF, func and shift
     - -
     - +3.8 ps
   * - shift setup at SS
     - -
     - +2,886.8 ps
   * - static drop, VDD and VSS
     - -
     - 1.45%, 0.74%
   * - placed cells, utilization (sign-off)
     - -
     - 60,339, 72.3%
   * - power at SS
     - -
     - 62.4 mW
   * - verdict
     - -
     - FAIL (record), then rows recorded

Not checked here: the SRAM paths, power and drop rest on the typical-only
SRAM views, as for 1.0.
