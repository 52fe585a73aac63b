Release 1.1
===========

``make release`` ran on a clean clone of a0c328f with an empty build folder.
It rebuilt the 1.0 layout from synthesis to GDS and its views, signed it off
with the SRAM models that power up unknown, ran its own scripts and long
runs, ran the ECO stage on the routed 1.0 database, signed off the ECO layout
under the release bars, ran the own scripts and long runs on the patched
copy, and wrote the hand-off folder ``build/handoff/tse-1.1`` from the ECO
layout. It exited with status 0 after 63 minutes (3,769 s). The rebuilt 1.0
DEF is the released file (sha256 5ca2a8b2...), and the ECO DEF is the one of
the recorded ECO run (sha256 886e4443...).

::

  PASS  faults       6 of 6 items passed, 397 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       7 of 7 items passed
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       6 of 6 items passed, 474 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECO report's verdict is PASS with the release flag set. The bench logs
of the ECO run show the register read at both SRAM fills::

  ID 0x75e00101 after reset
  ID 0x75e00101 after a write to it
  ID 0x75e00101 after a write of zero
  ID 0x75e00101 after traffic

Own scripts and long runs on the patched copy and the ECO layout::

  spare scan flops: 5 (not in the pass rules)
  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known ... (log: ID 0x75e00101 after reset)
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), standard cells
                     at SS 13.63 mW full, 4.52 mW quarter, 1.62 mW idle
  spare cells: 125 (not in the SLVT share)
  clk   sinks  11481  latest  245.4 ps  mean  229.6 ps  earliest  196.3 ps  skew  49.1 ps
  flops 11562, behind clock gates 11481 (99.3%)
  cells 55088, SLVT 2427 (4.4%)
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 3 s
  wrap: PASS in 19 s
  handoff: 11 files in build/handoff/tse-1.1, commit a0c328f, sign-off PASS

The manifest names the ECO layout's GDS and its release run::

  commit     a0c328f3be40bc0666518a4adb000921fa64210a
  sign-off   tse_eco PASS (release bars), signoff 1.6d
  layout     GDS sha256 d43bc448d0ad702a8c950bc473f8728f6c77c7ce5ae8c98f005eb24aedac2169

Before and after
----------------

====================================  ====================  ====================
figure                                1.0                   1.1
====================================  ====================  ====================
cells added                                                 148
cells removed                                               10
cells moved                                                 0
nets rerouted                                               83
placed cells                          55,075                55,213
cell area                             8,906.8 um2           8,920.5 um2
utilization                           62.6%                 62.7%
setup, func, SS                       +26.1 ps              +26.1 ps
hold, func and shift, FF              +5.1 ps               +5.1 ps
setup, shift, SS                      +2,944 ps             +2,814 ps
power at SS                           62.3 mW               62.3 mW
static drop                           1.60% VDD, 0.90% VSS  1.60% VDD, 0.90% VSS
idle and quarter load, of full        11.9%, 33.2%          11.9%, 33.2%
clk latest sink, skew                 245.4 ps, 49.1 ps     245.4 ps, 49.1 ps
hclk latest sink, skew                141.4 ps, 5.4 ps      141.6 ps, 5.4 ps
flops behind clock gates              99.3%                 99.3%
SLVT share                            4.4%                  4.4%
router and DRC violations             0, 0                  0, 0
lines and branches covered            99.7%, 98.7%          99.7%, 98.7%
mutants caught                        30 of 30, 19 of 20    30 of 30, 19 of 20
====================================  ====================  ====================

The 1.0 column is from the same run's 1.0 sign-off, with the new SRAM models
and the bench at two fills. Its figures equal those of the 1.0 release run.
The hclk latest sink moved by 0.2 ps, from the new extraction of the wires
near the AHB slave.

.. image:: ../doc/eco_cells.png
   :width: 640

The ECO on the layout (``make eco-picture``): new gates of the read mux in
red, spares in blue, and the places of the removed gates in black, over the
grid of DRC windows.

Not run here: DRC beyond the default draw of each sign-off run. The further
draws on the ECO layout are in the run record *DRC draws over the ECO's
changes*.
