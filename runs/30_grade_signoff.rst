Closure and sign-off of the 1,200 MHz grade
===========================================

The grade took three runs of ``make grade``, each on the same RVT netlist
(55,386 cells from synthesis at 833 ps). No grade RTL patch was needed, and
the threshold step found no failing cone after sizing in any stage of any
run. The recorded sign-off run of the third layout gave ``SIGNOFF PASS
tse_1200: 30 passed`` (``build/signoff/tse_1200``, rows in
``runs/signoff.csv``, commit 305b8d3 with the flow of a7c5ae1).

First run: a port without its buffer and barred cells
------------------------------------------------------

The first layout met timing at every stage (placement +17.2 ps, clock tree
+1.3 ps, global route +9.8 ps, final +12.8 ps setup and +3.7 ps hold in the
flow's reports). Sign-off failed three checks::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: tap_valid
  ERROR faults       5 of 6 items passed
        error lane_gate_open: the command fails without the fault
  ERROR record       runs/signoff.csv has no row for tse_1200

- ``tap_valid``. Timing-driven global placement replaced the port's input
  buffer by an inverter (``rebuffer3510``) at this period, so the port drove
  an OA21 and the inverter directly. The placement hook also ran its sizing
  with buffer removal, and the detailed placement stage sets no cell bars of
  its own. The layout held 9,562 cells of the barred x-p sizes. The hook now
  sets the bars, sizes without removing buffers, and after global placement
  puts a buffer back on every switching input that no longer drives one
  buffer alone (``flow/grade_global_place.tcl``). The third run logged
  ``GRADE: port buffer port_buffer_60715 put back on tap_valid``, and
  electrical passed 13 of 13.
- The power-ratio script failed on the clean copy, with idle and quarter
  within their limits, because 22 pins had no activity. They are the unused
  sum or carry outputs (SN, CON) of FAx1 cells, which connect to no net, so
  the simulation has nothing to record. The script now lists such outputs
  apart, as it lists spare outputs, and a pin on a net without activity
  still fails it. The power analysis takes those outputs' activity from the
  cell's inputs.
- The record had no row for the new level. The third run was recorded.

The period check of the power-ratio script was seen to fail on the
grade's power log read at 941 ps (``the constraints give clk a period of
833.000000 ps, not 941``) and on a log without the period line (``the
power analysis gives no period for clk``).

Second run: bars set
--------------------

With the bars set and no buffer removal, the layout had no barred cell and
placed at +25.1 ps (clock tree +18.5, global route +13.6, final +6.8 ps
setup and +1.9 ps hold in the flow's reports). ``tap_valid`` still drove
the inverter and the OA21, because the buffer was lost in global placement,
before the hook. Its power ratios were idle 10.2% and quarter 32.4%, with
14 unconnected adder outputs. It was not signed off.

Third run: signed off
---------------------

The third layout (``build/grade``) placed at +24.6 ps and signed off::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  frozen       4 of 4 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 1.8 % (at most 2), 11.3 mV at g_capture_sram[5].u_sram.u_macro
        drop/VSS 1.0124 % (at most 2), 6.38 mV at g_capture_sram[5].u_sram.u_macro
  PASS  faults       6 of 6 items passed
  SIGNOFF PASS tse_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Thresholds after each stage's repair (``flow/thresholds.tcl``; no cone
failed, so nothing moved)::

  THRESHOLDS place after: logic R 45930, logic L 97, logic SL 0, ... cell leakage 0.430 mW at slow, setup WNS 24.6 ps
  THRESHOLDS cts after: logic R 49050, logic L 128, logic SL 0, ... cell leakage 0.471 mW at slow, setup WNS 20.0 ps
  THRESHOLDS grt after: logic R 50387, logic L 61, logic SL 0, ... cell leakage 0.473 mW at slow, setup WNS 19.4 ps

The LVT logic cells are buffers that repair took from the tree's LVT
buffer masters. SLVT holds only the 169 clock gates (0.3% of the cells).

The three endpoints that read ``cor_ready`` (``make grade-timing``, on the
flow's extraction)::

  load select    slow max     32.4 ps
  fourth beat    slow max     34.8 ps
  status enable  slow max     41.9 ps
  load select    fast min     36.4 ps
  fourth beat    fast min     77.7 ps
  status enable  fast min     79.6 ps

The STATUS unit gate is clocked 75.8 ps ahead of the mean arrival and has
53.1 ps of setup, so its enable had 259 ps, of which the path from
``cor_ready`` (input buffer, INV, OA21, BUF, AO21, OR4) took 217 ps. The
widened enable that the plan held in reserve was not needed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run (signed off)
   * - setup at SS, func (sign-off)
     - +18.9 ps
     - +28.6 ps
   * - hold at FF, func and shift (sign-off)
     - +4.4 ps
     - +5.7 ps
   * - shift setup at SS
     - -
     - +2,896 ps
   * - ports without a buffer
     - 1 (``tap_valid``)
     - 0
   * - barred x-p cells
     - 9,562
     - 0
   * - power at SS
     - 70.6 mW
     - 70.6 mW
   * - placed cells, utilization
     - -
     - 62,740, 66.4%
   * - verdict
     - FAIL (electrical, faults, record)
     - PASS, 30 passed

The own scripts on the grade's copy and layout (``make grade-targets``)
passed: scan flush of 16 chains at 200 MHz, the four-state reset check
(``ID 0x75e00102 after reset``), power ratios at 833 ps (idle 9.1%, quarter
31.5%, standard cells 15.80 mW at full load), the clock report (clk latest
sink 250.5 ps, skew 60.5 ps with the SRAM clock pins, 99.3% of flops
gated, SLVT 0.3%) and the floorplan check (63.8% placed utilization).

Not checked here: the bench at 941 ps on the grade's copy, because no grade
patch exists (the 1.2 copy runs it in ``tse_metal``). Sign-off timing of
SRAM paths rests on the typical-only SRAM views, as for 1.0.
