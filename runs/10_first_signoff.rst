First whole sign-off run
========================

The first routed layout went through the whole ``signoff run``, every mode at
every corner. The layout was built from the RTL of 44df42a (``LANES`` = 8),
with the clock tree, routing and GDS of the back-end flow as it stood then.
21 checks passed and 8 failed.

Verdict lines::

  FAIL  structure    unread_input: 26 unread inputs not listed
  FAIL  crossings    unlisted/func: 56 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: 13 pins over; worst rebuffer809/A 0.3486 ns (at most 0.32)
  FAIL  slack        setup/shift/SS: -0.82911 ns, rst_n to u_crst_sync.stage1_q
  FAIL  routing      rules/Metal_Spacing/M4: 2, beside g_capture_sram[1] and [2]
  FAIL  ir           drop/VDD: 3.4268 % (at most 2), 21.6 mV at g_capture_sram[0]
                     drop/VSS: 2.6979 %, 17 mV at g_capture_sram[5]
  FAIL  exceptions   4 of 14 exceptions match no path: shift.sdc crossings
  ERROR record       runs/signoff.csv has no row for tse

Figures
-------

=============================  ==============
figure                         value
=============================  ==============
setup slack, func, SS          +21.6 ps
hold slack, func, FF           +4.5 ps
clock latency, SS              207 ps
clock skew                     25 ps
placed cells                   54,816
utilization                    62.6%
power (macros 50.0 mW)         62.3 mW
static IR drop, VDD / VSS      3.43% / 2.70%
router violations              2
DRC (judged rules)             0
coverage, lines / branches     99.7% / 98.7%
mutants, all / control         100% / 95%
=============================  ==============

Causes and fixes
----------------

- Unread inputs. CTRL uses only bits 0, 1 and 12 to 8 of ``hwdata``, and the
  slave reads only ``htrans[1]``. They are listed under ``[[allow]]`` with
  that reason.
- Crossings. The handshake levels, both resets and the three held buses are
  listed with their schemes (synchroniser, reset, qualified).
- Shift-mode slack. ``rst_n`` had the 1.5 ns shift input delay and crossed
  into the hclk synchronizer under the 941 ps bound. Both resets are now held
  inactive by case analysis in shift mode, and the crossing exceptions, which
  matched no path there, are gone from the shift constraints. The early run
  on the placed design then passed ``exceptions`` and ``constrained``.
- Slew, router spacing and IR drop are open layout items. The drop peaks on
  the capture SRAMs at the west edge, where the macro grid meets the core
  grid.

Not run on this layout: the project's own scan flush, reset check and power
ratios (they ran on the placed netlist).
