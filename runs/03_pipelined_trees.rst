Pipelined moment trees and split squares
========================================

The first placement missed 941 ps in two RTL stages that used more than the
700 ps budget. Both were split in the RTL, and placement then met the clock.

Failing paths
-------------

At placement (SS, ideal clocks, scan flops, clock gates, 5% OCV, 28 ps of
setup uncertainty):

- ``g_pol[1].g_lane[4].u_lane.p_neg[7]`` to
  ``g_pol[1].u_tree_p_neg.sum[16..18]``, -37.0 ps. The eight-input tree used
  828 ps of logic and wire.
- ``g_pol[0].g_lane[1].u_lane.r_neg_q[0]`` to ``m_neg_q[21]``, -3.7 ps. The
  12x12 square used 801 ps.

Fix
---

- Each moment tree is a carry-save stage and a final add. Signed lanes are
  biased to unsigned values in the carry-save stage, and the bias is taken
  off the result's top bit.
- The rounded power is written as 64 times its top six bits plus the rest,
  the three partial products are registered in the rounding stage, and the
  square stage adds them. The lane keeps its length.
- The block boundary moved from the last read plus 10 cycles to plus 11.
  The block period and the merge slot spacing are unchanged.

Results
-------

Both runs start from the same commit, at ``LANES`` = 8.

=========================  ============  =============
figure                     before        after
=========================  ============  =============
cells after synthesis      45,148        47,585
flops                      10,381        11,562
cells placed, taps aside   47,271        50,448
utilization                58%           60.5%
lane street density        not kept      49.9%
WNS (clk)                  -42.9 ps      +28.8 ps
TNS                        -215.0 ps     0
violating endpoints        13            0
=========================  ============  =============

The worst placed path is now in the solver (``u_solver.step_q[2]`` to
``angle_q[15]``, +28.8 ps), then the table read data into the solver's
C_im sum (+32.3 ps). The placed netlist was proved equal to the RTL.

Not checked: hold, the fast corner, shift-mode paths.
