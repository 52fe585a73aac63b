Static IR drop and the stacked X macros
=======================================

The first whole sign-off failed static IR drop on both rails and found two
router spacing violations at the stacked X capture macros. Both are closed.
The grid now has narrow, dense M8 and M9 straps and more M5 and M7 over the
SRAMs, and the stacked X macros stand a row apart.

Failing report lines
--------------------

::

  fail drop/VDD: 3.4262 % (at most 2), 21.6 mV at g_capture_sram[0].u_sram.u_macro (9.44, 116.64)
  fail drop/VSS: 2.6986 % (at most 2), 17 mV at g_capture_sram[5].u_sram.u_macro (9.44, 11.52)
  note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 60 points of power.sources

Diagnosis
---------

The westmost VDD pads are centred at x = 45.85 um, because one at 5.85 um
would overhang the die, so the west capture macros are 28 to 45 um from
their nearest VDD feed. In the drop map the cells just east of X pa had
already lost 12.6 mV of the 21.6 mV. The current reaches the west edge on M8,
and at sign-off's 0.4 ohm a square the 1.6 um straps every 10.8 um made
2.7 ohm a square. The rest was lost in the macro grid, where each 128x64
macro was fed through about 30 two-cut V5 vias and M5 straps 2.7 um apart.

We rebuilt candidate grids on the routed layout and ran sign-off's own
solver script on them, which gave the sign-off figures of the first grid to
0.01 mV. Wide straps at a tight pitch helped most, but the layout tool
warned that 2 um straps need 1.0 um of spacing along their length. The
spacing table of M8 and M9 allows 0.04 um below 0.5 um of width, so straps
of 0.48 um give more metal than any legal wide strap. The trials are tabled
in the physical notes (IR drop).

The two spacing violations were at ``rd_out[0]`` of X pa and X nb, 48 nm
above the bottom edge of macros that stood directly on X pb and X na.

Fix
---

- ``flow/pdn.tcl``: M8 and M9 straps of 0.48 um every 1.04 um (46% of each
  layer for each net), SRAM grid M5 straps of 0.216 um every 1.35 um, and
  SRAM grid M7 straps every 5.4 um joined to M6 and M8. The core M7 straps
  stay at 10.8 um.
- ``flow/macros.tcl``: each stacked X macro stands a row below the one above
  it. X pb and X na moved from y = 84.24 to 84.00 um.
- ``signoff/power_sources.toml`` was regenerated from the new DEF. The
  generator and its bump array are unchanged.

Results
-------

Sign-off ran routing, grid, ir, slack, electrical and clocks on the new
layout. Every item passed. The routing and ir checks still fail, only
because the three pending rows for the spacing markers and the drop now have
nothing under them and must be removed.

::

  PASS  grid         7 of 7 items passed, 53 s
  PASS  electrical   13 of 13 items passed, 136 s
  PASS  slack        36 of 36 items passed, 137 s
  PASS  clocks       16 of 16 items passed, 440 s
  pass drop/VDD: 1.5973 % (at most 2), 10.1 mV at g_capture_sram[5].u_sram.u_macro (9.44, 11.904)
  pass drop/VSS: 0.89571 % (at most 2), 5.64 mV at g_capture_sram[5].u_sram.u_macro (9.44, 11.52)
  pass rules: 0 violations

=================================  ==============  ==============
figure                             before          after
=================================  ==============  ==============
static drop VDD                    3.43%, 21.6 mV  1.60%, 10.1 mV
static drop VSS                    2.70%, 17.0 mV  0.90%, 5.6 mV
feed points VDD, VSS               72, 60          744, 732
router violations                  2               0
worst setup, sign-off (ps)         +20.8           +26.1 (func SS)
worst hold, sign-off (ps)          +4.1            +5.1 (FF)
routed WNS, flow (ps)              +13.7           +20.1
routed hold, flow (ps)             +4.9            +5.7
M7 tracks under the grid           11.4%           13.1%
M5 tracks under the grid           7.3%            13.9%
global route overflow              0               0
=================================  ==============  ==============

The before column is the first sign-off for the drop and the crossing hold
run (``runs/07_crossing_hold.rst``) for timing. The track shares count each
strap's width and one pitch over the core area. Over the SRAMs the M7 straps
take about a quarter of the tracks.

``make clock-report`` on the routed design passed: clk latest sink
245.4 ps, mean 229.6 ps, skew 49.1 ps, SRAM clock pins from 196.3 to
226.0 ps, hclk skew 5.4 ps.

Sign-off's DRC passed on its sample of 52 of the 260 windows, with the
narrow M8 and M9 straps 0.04 um apart. ``make equivalence`` proved the
placed netlist of this layout equal to the RTL. Not run on this layout: LVS,
antenna, the other sign-off checks and the equivalence of the routed
netlist.
