Clean rebuild with the outline goal and the faults
==================================================

``make signoff`` ran on a clean clone of 13c6aa9 with an empty build folder.
That commit adds to the layout of adfe717 the frozen outline as a goal of the
limits (die area at most 24,638 um2), six planted faults for the own scripts,
the clock report and the placed floorplan check as targets of their own, the
long runs, and sharper bench checks from two more mutant draws. RTL,
constraints and flow are unchanged, and the rebuilt DEF is the same file as
the one signed off before (sha256 5ca2a8b2...).

The run took 30 minutes: the flow to GDS and views, the whole sign-off
(15 minutes, of which the faults check took 7.6), the own scripts and the
long runs.

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 456 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_block_cycles=384 synth_cells=47575 die_area_um2=24637 ...
           setup_slack_ns=0.026143 hold_slack_ns=0.005147 ...
  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and
                    148 hclk cycles after resets of 4 cycles, from unknown flops
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), standard cells
                     at SS 13.63 mW full, 4.52 mW quarter, 1.62 mW idle
  clk   sinks  11481  latest  245.4 ps  mean  229.6 ps  earliest  196.3 ps  skew  49.1 ps
  hclk  sinks     91  latest  141.4 ps  mean  139.9 ps  earliest  136.0 ps  skew   5.4 ps
  flops 11562, behind clock gates 11481 (99.3%)
  cells 55075, SLVT 2427 (4.4%)
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 3 s
  wrap: PASS in 28 s

The figures lie within 2% of ``runs/signoff.csv``, so the record was not
renewed. The die is 24,637.3 um2 against the goal of 24,638.

Faults
------

Each fault is planted in a copy of the project and its build. Its command
passes on a clean copy and fails on the planted one with the message given.

==================  ==================  =============================================  ==========================================
fault               own script          what is planted                                message
==================  ==================  =============================================  ==========================================
scan_chain_cut      scan flush          scan input of one lane flop tied low in the    ``chain 6: 671 bits shifted out wrong``
                                        routed netlist
cor_valid_reset     four-state reset    ``valid_q`` of the result buffer dropped from  ``a control output was wrong in 400 clk``
                                        its reset (patch to the RTL)                   ``and 0 hclk cycles``
lane_gate_open      power ratios        enable of the X lane gate (3,440 flops) tied   ``idle is 40.8% of full load, over 15%``
                                        high in the routed netlist
sram_clock_chain    clock report        four BUFx4 in front of one capture SRAM's      ``MISS: clk skew 164.9 ps over 80 ps``
                                        clock pin in the routed DEF
lane_gate_bypassed  clock report        X lane gate replaced by a buffer in the        ``MISS: gated flops 69.5% under 90%``
                                        routed DEF
table_turned        floorplan check     table X macro turned R180 in the placed DEF    ``is R0 or MY (R180)``
==================  ==================  =============================================  ==========================================

The buffer chain's new nets have no extracted parasitics, so its arrival is
slightly optimistic. The mutant draws of sign-off's own checks and the long
runs were seen to fail on their own planted faults (``doc/verification.rst``).
