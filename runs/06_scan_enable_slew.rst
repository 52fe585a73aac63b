Scan enable slew and the first sign-off of timing
=================================================

We ran sign-off's slack, electrical and clocks checks on the first routed
design. Clocks passed, and functional setup and hold met at every corner.
Electrical failed on the slew of the ``scan_en`` buffer tree, which the
flow's own timing never sees.

Failing report lines
--------------------

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 13 pins over; worst rebuffer809/A 0.3486 ns (at most 0.32)
  FAIL  slack        33 of 36 items passed
        fail setup/shift/SS: -0.82911 ns (at least 0), rst_n to u_crst_sync.stage1_q$_DFF_P_/D

Diagnosis
---------

The 13 pins lie on the ``scan_en`` tree, for example an INVx1 that drives
seven INVx4 at 340 ps of slew. The functional constraints hold ``scan_en``
low, and the flow's timer then treats its nets as constant and skips them in
slew repair. Sign-off checks slew on them in both modes. With ``scan_en``
free, the flow's timer finds 43 pins over the limit on global routes and as
many on the extracted design, but none on placement estimates, which put the
worst at 223 ps.

We first left ``scan_en`` free for all repair after the tree. That failed:
its input delays on both clocks meet the 941 ps crossing bounds, and the
repair chased paths from ``hclk`` into the clk clock gates that sign-off
never times (WNS -1,237 ps before repair, -456 ps routed). We went back to
holding it low.

The shift-mode setup miss from ``rst_n`` came from the constraints, whose
1.5 ns input delay in shift mode ran into the 941 ps crossing bound. The
constraints now hold both resets inactive in shift mode.

Fix
---

After global route, ``flow/grt_finish.tcl`` frees ``scan_en``, runs the
slew and load repair alone, holds ``scan_en`` low again, legalizes and
updates the global routes. It resized 15 cells and added 16 buffers on 12
nets.

Results
-------

===================================  ==============  ==============
figure                               before          after
===================================  ==============  ==============
slew over the limit (sign-off, SS)   13 pins         0
setup, func SS (sign-off)            met             +21.4 ps
hold, func SS / TT / FF (sign-off)   met             +16.8 / +10.6 / +3.0 ps
routed WNS (flow)                    +14.6 ps        +14.3 ps
routed hold (flow, FF)               +5.2 ps         +2.9 ps
clocks check                         not run         16 of 16 passed
clock skew (sign-off)                not run         29 ps
clock slew (sign-off)                not run         33 ps
===================================  ==============  ==============

Still failing
-------------

After the fix, sign-off's shift mode missed hold at 21 endpoints, by up to
60 ps at SS::

  fail hold/shift/SS: -0.059885 ns (at least 0),
    u_read_cdc.held_q[6]$_DFFE_PP_/QN to u_read_cdc.addr_q[6]$_DFFE_PP_/D;
    21 of 24390 endpoints miss

These are the held-data crossings from ``hclk`` into clk. The shift
constraints no longer carry the crossing exceptions (commit 94637c4), on the
ground that no path crosses in shift mode, but the timer keeps the hold
checks of the flops' D pins while ``scan_en`` is high. The flow repaired hold in
functional mode only, where these paths are excluded, so it did not see
them. ``runs/07_crossing_hold.rst`` takes them up.

Not checked: the other sign-off groups, and shift-mode hold in the flow.
