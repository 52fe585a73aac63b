Release 1.3 with the ID rows: delay cells for hold, sign-off and the metal-only ID edit
=======================================================================================

The layout of run record *Sign-off of release 1.3* (1f5cedd) could not take
a metal-only change of its release number: the cell rails lie on M1 and M2
runs along the rows, so a connection in M1, V1 and M2 alone cannot leave
its row, and the ID tie nets climbed to M3. This record covers the layout
that replaces it: each release bit's load gate fixed in one row with its
tie cell and a spare tie of the other value (physical notes, Release 1.3,
ID on tie cells), a fourth attempt at the quarter-load power that this
layout needed, its sign-off, and the edit to 0x0104 on a copy.

Every figure below comes from ``build/power`` with 8 threads, on the
commits named. The flow, the power-ratio script and the targets were also
run in a second folder from the same commit; its DEF, netlist and
parasitics were byte-for-byte the same as ``build/power``'s.

The ID rows alone (625846e, without the delay cells)
----------------------------------------------------

The hook places each group at the nearest free span to the load gate's
global place (0.02 to 0.29 um away). Global placement is unchanged, but
only 13,118 of 58,920 cells kept their place after detailed placement, and
the tree and repairs came out differently:

- ``make power-targets`` failed twice. The scan flush simulation flushed
  all 16 chains (765 flops on chain 12), but the chain trace stopped at a
  net of chain 12 whose only way on was a CKINVDCx16 that repair had put on
  the data net of ``g_pol[1].u_merge.keep_q``; the trace followed only
  INV and BUF cells. a8d963c makes the trace follow the clock inverters
  too, after which the flush passes (16 chains, 11,562 flops). The scan
  fault of the sign-off level still fails it (below).
- Quarter-load power was over the bound::

    quarter: 4.072 mW of standard-cell power, bound 4.070 mW
    full: 13.625 mW of standard-cell power, bound 13.630 mW
    idle: 0.939 mW of standard-cell power, bound 1.620 mW

  Against 3e (the 1f5cedd layout), combinational logic rose by 0.21 mW at
  full load and 0.056 mW at quarter load, mostly in the tap register and
  capture (+0.105 and +0.023 mW) and the Y lanes (+0.087 and +0.023 mW).
  Hold repair after the tree found 1,835 endpoints (3e: 1,446) and put in
  3,365 buffers (3e: 2,896), all BUFx2 and BUFx4. Counting the final loads
  of the hold buffer chains, those on SRAM inputs went from 612 to 1,135;
  the SRAM clock pins stood 5 to 17 ps before the mean flop at FF, against
  8 to 20 ps in 3e. Hold buffers switch with the data they delay, so the
  layout's power at quarter load hangs on how many the repair needs, and
  3e's 1% margin was within the spread between two layouts.

Attempt 4: delay cells for hold repair (d4c22a1)
------------------------------------------------

The flow's cell bars take every ``*xp*`` cell, which includes the kit's
delay cells HB1xp67 to HB4xp67. One delay cell gives the delay of several
BUFx2 for a single switching cell with a smaller input, so the 1.3 flow
frees the four RVT delay cells for the repair after the tree and bars them
again afterwards (``flow/power_cts_finish.tcl``). The repair at global
route keeps the bars.

On the layout with the ID rows, hold repair after the tree found 1,867
endpoints and put in 2,823 cells, all delay cells: 1,984 HB1xp67, 537
HB2xp67, 288 HB3xp67 and 14 HB4xp67. The repairs in placement (69 for 37
endpoints) and on global routes (1,687 for 258 endpoints) put in BUFx2 and
BUFx4, as before. ``make power-targets``::

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: ... from unknown flops
  full     workload     12288    32.00    0.07%    13.166     17.544             0
  quarter  quarter      24723    16.00    0.35%     3.969      5.349             0
  idle     idle          4096     0.00    7.31%     0.933      1.289             0
  POWER RATIOS PASS: idle/full 7.1% (limit 15%), quarter/full 30.1% (limit 40%), standard cells at SS 13.17 mW full, 3.97 mW quarter, 0.93 mW idle, from gate-level activity in 209 s
  clk   sinks  11481  latest  246.9 ps  mean  230.3 ps  earliest  186.9 ps  skew  60.0 ps
  flops 11562, behind clock gates 11481 (99.3%)
  cells 60563, SLVT 172 (0.3%)
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED

Power by group and unit (``make power-breakdown``), in mW:

==========================  ======================  ======================  ======================
                            3e (1f5cedd)            ID rows alone           ID rows, delay cells
                            full / quarter / idle   full / quarter / idle   full / quarter / idle
==========================  ======================  ======================  ======================
clock network               2.202 / 0.821 / 0.364   2.181 / 0.803 / 0.346   2.181 / 0.803 / 0.347
registers                   6.103 / 1.599 / 0.081   6.114 / 1.601 / 0.081   6.088 / 1.594 / 0.081
combinational logic         4.655 / 1.130 / 0.000   4.863 / 1.186 / 0.000   4.435 / 1.095 / 0.000
leakage                     0.462 / 0.478 / 0.508   0.467 / 0.482 / 0.512   0.462 / 0.477 / 0.505
tap register and capture    1.710 / 0.480 / 0.109   1.815 / 0.503 / 0.099   1.486 / 0.434 / 0.097
pair reader                 0.715 / 0.213 / 0.046   0.692 / 0.203 / 0.040   0.639 / 0.189 / 0.039
X lanes                     4.071 / 1.114 / 0.126   4.093 / 1.125 / 0.134   4.077 / 1.121 / 0.133
Y lanes                     4.028 / 1.102 / 0.124   4.115 / 1.125 / 0.127   4.092 / 1.118 / 0.126
trees and accumulators      1.462 / 0.400 / 0.048   1.468 / 0.402 / 0.048   1.455 / 0.399 / 0.048
merge and table ports       0.730 / 0.263 / 0.112   0.744 / 0.271 / 0.118   0.721 / 0.265 / 0.116
window and status           0.101 / 0.061 / 0.047   0.105 / 0.062 / 0.047   0.104 / 0.061 / 0.047
solver                      0.241 / 0.097 / 0.050   0.246 / 0.100 / 0.051   0.244 / 0.099 / 0.051
result buffer and link      0.019 / 0.018 / 0.018   0.019 / 0.018 / 0.018   0.019 / 0.018 / 0.018
AHB and crossings           0.168 / 0.101 / 0.094   0.149 / 0.083 / 0.076   0.149 / 0.083 / 0.076
clock trunk                 0.178 / 0.178 / 0.178   0.181 / 0.181 / 0.181   0.181 / 0.181 / 0.181
total                       13.423 / 4.028 / 0.952  13.625 / 4.072 / 0.939  13.166 / 3.969 / 0.933
==========================  ======================  ======================  ======================

The saving is in the combinational logic of the tap register and capture
(the write data and addresses of the capture SRAMs, whose hold needs the
longest delays) and of the pair reader. The quarter-load margin to the
bound is now 0.10 mW (2.5%).

Sign-off of the layout (d4c22a1)
--------------------------------

``signoff run signoff/tse_power.toml -D flow=build/flow --record`` wrote
the level's rows into ``runs/signoff.csv`` in place of 1f5cedd's::

  PASS  slack        36 of 36 items passed, 176 s
  PASS  frozen       4 of 4 items passed, 203 s
  PASS  lvs          7 of 7 items passed, 300 s
  PASS  routing      6 of 6 items passed, 526 s
  PASS  clocks       16 of 16 items passed, 564 s
  PASS  drc          3 of 3 items passed, 608 s
  PASS  power        4 of 4 items passed, 668 s
  PASS  mutants      2 of 2 items passed, 701 s
  PASS  gatesim      24 of 24 items passed, 715 s
  PASS  ir           2 of 2 items passed, 844 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 373 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=61.883 period_ns=0.941 setup_slack_ns=0.024985 hold_slack_ns=0.004064 ...
  SIGNOFF PASS tse_power: 30 passed; not applicable: antenna, rebuilt, levels, record

The faults check planted the scan chain cut in the 1.3 netlist, and the
flush with the new trace still failed it. A run without ``--record`` that
compares the figures with those rows is part of ``make signoff`` on a
clean clone (run record *Six verdicts and the releases of 1.3*).

Own scripts on the layout: ``make power-timing`` gives func setup +17.7 ps
at SS and hold +5.0 ps at FF, shift setup +2,935.7 ps and hold +5.0 ps;
the enable paths from the tap port have +46.8 ps (load select), +104.9 ps
(fourth beat) and +70.4 ps (status enable) at SS. ``make power-id-read``:
``ID READ PASS: ID reads 0x75E00103``. The integration-figures script with
the synchronizer master named: every stage SDFHx1_ASAP7_75t_L, request
resolution times 798.8 and 794.7 ps, 1.2e5 years for both requests
together. The long runs run on the RTL, which is the same as 1f5cedd's,
and were not run again.

Metal-only edit of the ID to 0x0104 (d4c22a1)
---------------------------------------------

``make id-edit id-compare id-read id-read-base`` on a copy of the
database in ``build/power/id_edit``::

  ID EDIT: release number 0x0103 to 0x0104
  ID EDIT: bit  0 to 0: spare_id_0_low drives _029063_ in place of u_ahb.u_release.g_bit\[0\].g_high.u_tie
  ID EDIT: bit  1 to 0: spare_id_1_low drives _029073_ in place of u_ahb.u_release.g_bit\[1\].g_high.u_tie
  ID EDIT: bit  2 to 1: spare_id_2_high drives _029124_ in place of u_ahb.u_release.g_bit\[2\].g_low.u_tie
  ID EDIT: 3 nets to route
  ID EDIT: 67365 nets held
  ID EDIT: 0 router violations
  nets changed: 3
  layer   removed  added
  M2            3      3
  V1            3      3
  ID COMPARE PASS: only M1, V1, M2 changed
  ID READ PASS: ID reads 0x75E00104 after 0 wait cycles, from 6_final.v
  ID READ FAIL: ID reads 0x75e00103 with hresp 0, expected 0x75E00104 with hresp 0

The last line is the 1.3 netlist, which must not read the new word.
``make id-compare-fault`` moves one M2 wire of an edited net to M3 in a
copy of the edited DEF, and the compare fails on it::

  ID COMPARE: shapes changed on M3
  ID COMPARE FAIL

``make id-signoff`` runs sign-off's frozen, routing, drc and lvs checks on
the edited copy (``signoff/tse_power_id.toml``: every cell keeps its master,
place and orientation, V2 to M9 are frozen, and at most 16 nets are
rerouted)::

  PASS  frozen       20 of 20 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 166 s
  PASS  drc          3 of 3 items passed, 272 s
  PASS  routing      6 of 6 items passed, 301 s
  SIGNOFF PARTIAL tse_power_id (not signed off): 4 passed; not run: ...

Sign-off's drc draws a fifth of the windows. ``make id-drc-draws`` adds
the draw of seed 2, and the window map shows the one changed window
checked::

  1 of 260 windows hold a change; 2 draws
  window  x um          y um            rerouted     new net     rewired  checked by
  15,5    143.77-153.36  49.43- 59.32           3           0           6  seed2
  1 of 1 changed windows checked

The edited copy is not released.

Figures
-------

=====================================  ==================  ==================  ==================
figure                                 release 1.2         1.3 of 1f5cedd      1.3 of d4c22a1
=====================================  ==================  ==================  ==================
cell power, full (power-ratio script)  13.632 mW           13.423 mW           13.166 mW
cell power, quarter load               4.521 mW            4.028 mW            3.969 mW
cell power, idle                       1.621 mW            0.952 mW            0.933 mW
idle and quarter load, of full load    11.9%, 33.2%        7.1%, 30.0%         7.1%, 30.1%
sign-off power at SS (workload)        62.33 mW            62.10 mW            61.88 mW
sign-off leakage at SS                 1.884 mW            1.754 mW            1.754 mW
setup at SS, func (sign-off)           +26.1 ps            +24.9 ps            +25.0 ps
hold at FF (sign-off)                  +5.1 ps             +4.9 ps             +4.1 ps
clk latest sink, skew (own script)     245.4, 49.1 ps      257.0, 53.2 ps      246.9, 60.0 ps
clk reference arrival at SS            210.8 ps            223.4 ps            211.0 ps
static drop, VDD and VSS               1.60%, 0.90%        1.60%, 0.90%        1.59%, 0.90%
clock-pin slew at TT (sign-off)        not recorded        32.3 ps             32.9 ps
flops gated, SLVT share                99.3%, 4.4%         99.3%, 0.3%         99.3%, 0.3%
placed cells (sign-off)                55,213              60,578              60,704
synthesized cells                      47,790              53,253              53,253
=====================================  ==================  ==================  ==================

Not run or not checked
----------------------

- The delay cells were freed only for the repair after the tree. The
  repair at global route still used 1,687 BUFx2 and BUFx4; freeing them
  there too was not tried.
- The layout was built once. How far its quarter-load figure moves
  between layouts of one setting is known only from the two samples above
  (4.028 and 4.072 mW without delay cells).
- The equivalence checker did not decide the capture SRAM gate patch (run
  record *Attempts at the quarter-load target of release 1.3*); the RTL is
  unchanged since.
