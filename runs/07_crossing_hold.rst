Hold on the clock crossings in shift mode
=========================================

After the scan enable fix, sign-off's functional mode met setup and hold at
every corner, but shift mode missed hold at 21 endpoints. The flow now
repairs hold on the crossings as well, and both modes pass.

Failing report lines
--------------------

::

  fail hold/shift/SS: -0.059885 ns (at least 0),
    u_read_cdc.held_q[6]$_DFFE_PP_/QN to u_read_cdc.addr_q[6]$_DFFE_PP_/D;
    21 of 24390 endpoints miss, by 1.126 ns in all
  fail hold/shift/FF: -0.046532 ns (at least 0),
    u_cfg_cdc.held_q[4]$_DFFE_PP_/QN to u_cfg_cdc.cfg_w[2]$_DFFE_PP_/D

The worst path at SS launches at 120 ps on the hclk tree and is captured at
240 ps on the clk tree, through one inverter::

     0.1199 ^ u_read_cdc.held_q[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.1926 v u_read_cdc.addr_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.2404 ^ u_read_cdc.addr_q[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0599   slack (VIOLATED)

Diagnosis
---------

All 21 are held-data crossings from ``hclk`` into clk in ``u_read_cdc`` and
``u_cfg_cdc``. The functional constraints take hold off every path between
the two clocks, so the flow never repaired them. The shift constraints no
longer carry crossing exceptions, and in shift mode both clocks run at 5 ns
from the same edge, so the clk tree, 85 ps later than the hclk tree, sets a
hold requirement that a flop and an inverter do not meet. The timer keeps
the hold checks of the D pins while ``scan_en`` is high.

Fix
---

After the tree, ``flow/cts_finish.tcl`` lifts the two hold exceptions
between the clocks, so that repair after the tree and on global routes sees
these paths in both modes. The layout tool has the SDC command under another
name, which a tool hook maps.

Results
-------

=================================  ==============  ==============
figure                             before          after
=================================  ==============  ==============
hold before repair, flow (ps)      -27.5           -58.8
hold buffers, tree and global      3,034 + 1,144   3,148 + 1,120
routed WNS, flow (ps)              +14.3           +13.7
routed hold, flow (ps)             +2.9            +4.9
shift hold, sign-off SS (ps)       -59.9           +18.5
worst hold, sign-off (ps)          -59.9           +4.1 (FF)
worst setup, sign-off (ps)         +21.4           +20.8 (func SS)
sign-off slack items passed        33 of 36        36 of 36
sign-off clocks items passed       16 of 16        16 of 16
design area (um2)                  14,990          14,998
=================================  ==============  ==============

Not checked: the crossings' setup bound is unchanged and was not looked at
again beyond sign-off's slack check.
