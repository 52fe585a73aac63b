Whole sign-off passes
=====================

The layout of adfe717, with the grid and macro gap of
``runs/11_ir_grid.rst`` and the scan stitch that no longer ends a chain on a
synchronizer, went through the whole ``signoff run`` and passed every check.
The run's figures are in ``runs/signoff.csv`` (written with ``--record``).

::

  PASS  routing      6 of 6 items passed
  PASS  ir           drop/VDD: 1.5973 % (at most 2), 10.1 mV at g_capture_sram[5] (9.44, 11.904)
                     drop/VSS: 0.89571 % (at most 2), 5.64 mV at g_capture_sram[5] (9.44, 11.52)
  PASS  drc          note: the deck ran on 52 of the die's 260 windows; --seed draws others
  SIGNOFF PASS tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

=======================================  ==============  ==============
figure                                   12 (e1c70ed)    13 (adfe717)
=======================================  ==============  ==============
verdict                                  FAIL (2)        PASS
setup slack, func, SS                    +20.8 ps        +26.1 ps
hold slack, FF                           +4.1 ps         +5.1 ps
setup slack, shift, SS                   +2,932 ps       +2,944 ps
static IR drop, VDD / VSS                3.43% / 2.70%   1.60% / 0.90%
router violations                        2               0
placed cells                             54,915          55,075
utilization                              62.6%           62.6%
power (macros 50.0 mW)                   62.3 mW         62.3 mW
=======================================  ==============  ==============

The project's own scripts on the same netlist and parasitics:

=======================================  =================================
script                                   result
=======================================  =================================
clock report (SS, 5% late derate)        clk latest 245.4 ps, mean 229.6,
                                         skew 49.1 ps over 11,481 sinks;
                                         SRAM clock pins 196.3 to 226.0 ps;
                                         hclk latest 141.4 ps, skew 5.4 ps
gating and SLVT                          99.3% of flops gated; SLVT 4.4% of
                                         55,075 cells
scan flush                               16 chains, 91 to 765 flops,
                                         flushed at 200 MHz
four-state reset check                   pass
power ratios, standard cells at SS       full 13.63 mW, quarter 4.52 mW
                                         (33.2%), idle 1.62 mW (11.9%)
=======================================  =================================

Repeat from a clean checkout
----------------------------

``make signoff`` on a clean clone of 356a5f6, with an empty build folder,
rebuilt the design from synthesis to GDS and its views, ran the whole
sign-off and then the own scripts in 19 minutes. It gave
``SIGNOFF PASS tse: 29 passed``, the record check among them (the figures lie
within 2% of ``runs/signoff.csv``), and the three scripts passed with the
same figures as above.

What this does not cover
------------------------

- DRC ran on the 52 windows of 260 that the command draws by default, and
  skips 18 rules that stock blocks also break. The SRAMs are black boxes
  with no layout, so LVS traced metal to their LEF pins only.
- The SRAM timing, power and drop rest on typical-only abstract views, so
  those figures are estimates.
- The drop rests on the assumed bump array (each rail's bumps 40 um apart,
  16 um pads). The chip's own drop adds to it.
