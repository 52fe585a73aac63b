Sign-off of release 1.3
=======================

This layout could not take the metal-only ID edit and was replaced by the
layout of run record *Release 1.3 with the ID rows: delay cells for hold,
sign-off and the metal-only ID edit* (d4c22a1), whose recorded run also
replaced this one's rows in ``runs/signoff.csv``.

The 1.3 layout of 1f5cedd (``make power``: the 1.3 copy with the ID and
power patches, RVT logic with thresholds by slack, the tree aimed at 50 ps
of register clock slew, the synchronizer flops held) was signed off with
``signoff run signoff/tse_power.toml --record``. It is the layout of the
third attempt (run record *Attempts at the quarter-load target of release
1.3*), built again in ``build/power`` with 8 threads in place of 5; every
flow figure came out the same. The run wrote the level's rows into
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 159 s
  PASS  frozen       4 of 4 items passed, 167 s
  PASS  lvs          7 of 7 items passed, 279 s
  PASS  clocks       16 of 16 items passed, 595 s
  PASS  routing      6 of 6 items passed, 628 s
  PASS  drc          3 of 3 items passed, 699 s
  PASS  ir           2 of 2 items passed, 916 s
  PASS  goals        3 of 3 items passed
  PASS  faults       6 of 6 items passed, 410 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=62.098 period_ns=0.941 setup_slack_ns=0.024869 hold_slack_ns=0.004904 ...
  SIGNOFF PASS tse_power: 30 passed; not applicable: antenna, rebuilt, levels, record

A second run without ``--record`` on the same layout compared the figures
with those rows and passed every check::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse_power: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check keeps the ports, pins, pin order and outline of the 1.2
DEF. The same level's first run, on the first attempt's layout, had failed
goals (``power_mw`` 62.54 against at most 62.33), faults (the clean run of
``lane_gate_open`` failed on the power bound) and record.

Own scripts and checks on the 1.3 layout
----------------------------------------

``make power-targets`` (the power-ratio script with the 1.3 bounds)::

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: ... from unknown flops
  quarter: 4.028 mW of standard-cell power, bound 4.070 mW
  full: 13.423 mW of standard-cell power, bound 13.630 mW
  idle: 0.952 mW of standard-cell power, bound 1.620 mW
  POWER RATIOS PASS: idle/full 7.1% (limit 15%), quarter/full 30.0% (limit 40%), ...
  clk   sinks  11481  latest  257.0 ps  mean  240.5 ps  earliest  203.8 ps  skew  53.2 ps
  flops 11562, behind clock gates 11481 (99.3%)
  cells 60453, SLVT 172 (0.3%)
  CLOCK REPORT PASS
  PASS placed utilization 62.8% (cells and macros over the core) lies between the starting 54% and 70%
  FLOORPLAN CHECK PASSED

``make power-long-runs``: window PASS (50,432,516 clk cycles), wrap PASS
(404,373,632 clk cycles). ``make power-id-read``: ``ID READ PASS: ID reads
0x75E00103``. ``make power-timing``: func setup +19.7 ps at SS and hold
+5.0 ps at FF, shift setup +2,841.4 ps and hold +5.0 ps. The
integration-figures script with the synchronizer master named: every stage
SDFHx1_ASAP7_75t_L, request resolution times 799.1 and 791.3 ps, 1.1e5
years for both requests together; it fails on a copy of the DEF with
``u_read_cdc.u_req_sync.stage1_q`` swapped to RVT::

  u_read_cdc.u_req_sync.stage1_q has master SDFHx1_ASAP7_75t_R, not SDFHx1_ASAP7_75t_L

``make power-bound-on-1.2``: the 1.2 layout fails the 1.3 bound::

  quarter: standard-cell power 4.521 mW is over the bound of 4.070 mW
  POWER RATIOS FAIL: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ...

Figures
-------

=====================================  ==================  ==================
figure                                 release 1.2         release 1.3
=====================================  ==================  ==================
cell power, full (power-ratio script)  13.632 mW           13.423 mW
cell power, quarter load               4.521 mW            4.028 mW
cell power, idle                       1.621 mW            0.952 mW
idle and quarter load, of full load    11.9%, 33.2%        7.1%, 30.0%
sign-off power at SS (workload)        62.33 mW            62.10 mW
sign-off leakage at SS                 1.884 mW            1.754 mW
setup at SS, func (sign-off)           +26.1 ps            +24.9 ps
hold at FF (sign-off)                  +5.1 ps             +4.9 ps
clk latest sink, skew (own script)     245.4, 49.1 ps      257.0, 53.2 ps
clk reference arrival at SS            210.8 ps            223.4 ps
static drop, VDD and VSS               1.60%, 0.90%        1.60%, 0.90%
clock-pin slew at TT (sign-off)        not recorded        32.3 ps
flops gated, SLVT share                99.3%, 4.4%         99.3%, 0.3%
placed cells (sign-off)                55,213              60,578
synthesized cells                      47,790              53,253
=====================================  ==================  ==================

Not run or not checked
----------------------

- The equivalence checker did not decide the capture SRAM gate patch, with
  or without the reset named (no relation found in 1,476 s). It is shown by
  the bench, gate simulation, mutants and long runs above.
- The metal-only ID edit to 0x0104 is not made yet (physical notes, Release
  1.3).
- ``make signoff`` with six levels and ``make release`` have not run on a
  clean clone of this commit.
