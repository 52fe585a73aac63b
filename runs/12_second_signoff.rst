Second whole sign-off run
=========================

The routed layout of e1c70ed (``LANES`` = 8, built from synthesis to GDS by
the flow on 8 threads) went through the whole ``signoff run`` after the
constraint, crossing and slew fixes of the first run. 26 checks passed and
two failed: routing and IR drop. The run's figures are in
``runs/signoff.csv`` (written with ``--record``).

Verdict lines::

  FAIL  routing      rules/Metal_Spacing/M4: 2, _012395_ and g_capture_sram[2] at 87.924 105.864 um,
                     _012459_ and g_capture_sram[1] at 17.788 105.864 um
  FAIL  ir           drop/VDD: 3.4262 % (at most 2), 21.6 mV at g_capture_sram[0] (9.44, 116.64)
                     drop/VSS: 2.6986 % (at most 2), 17 mV at g_capture_sram[5] (9.44, 11.52)
  SIGNOFF FAIL tse (not signed off): 26 passed; failed: routing, ir

Figures
-------

=======================================  =================================
figure                                   value
=======================================  =================================
setup slack, func, SS                    +20.8 ps
hold slack, FF (func and shift)          +4.1 ps
setup slack, shift, SS                   +2,932 ps
placed cells                             54,915
utilization                              62.6%
power (macros 50.0 mW, leakage 1.9)      62.3 mW
static IR drop, VDD / VSS                3.43% / 2.70%
router violations / DRC markers judged   2 / 0
coverage, lines / branches               99.7% / 98.7%
mutants, all / control                   100% / 95%
=======================================  =================================

The project's own scripts ran on the same routed netlist and parasitics:

=======================================  =================================
script                                   result
=======================================  =================================
clock report (SS, 5% late derate)        clk latest 241.8 ps, mean 223.8,
                                         skew 57.2 ps over 11,481 sinks;
                                         SRAM clock pins 184.6 to 211.1 ps;
                                         hclk latest 141.5 ps, skew 4.1 ps
gating and SLVT                          99.3% of flops gated; SLVT 5.9%
                                         of 54,915 cells
scan flush                               16 chains, 91 to 765 flops,
                                         flushed at 200 MHz
four-state reset check                   cor_valid, hreadyout, hresp,
                                         STATUS and counters known
power ratios, standard cells at SS       full 13.63 mW, quarter 4.52 mW
                                         (33.2%), idle 1.64 mW (12.0%)
=======================================  =================================

Open
----

- The two router markers come from the X capture macros standing directly
  on each other (``runs/05_first_route.rst``).
- The drop peaks on the capture SRAMs at the west edge. Both peaks sit at
  the die's west corners, at the far side of the first bump column.

Both stand in ``signoff/pending``. Not checked here: the survivor of the
mutant draw (``u_solver.start`` as the content latch's condition) is the
known unreachable case, since the content bit only changes at a window
close, long after the solver has latched it.
