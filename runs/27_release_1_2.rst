Release 1.2
===========

``make release`` ran on a clean clone of 3286f98 with an empty build
folder. It rebuilt the 1.0 layout and the 1.1 ECO, whose DEFs equal the
released ones::

  build/flow/results/6_final.def: OK
  build/eco/results/6_final.def: OK

It then ran the metal-only stage, signed the 1.2 layout off under the
release bars, ran the own scripts and long runs on the 1.2 copy, and wrote
``build/handoff/tse-1.2``. It took 33 minutes and exited 0::

  METAL: 49 pins moved, 26 nets changed
  METAL: 62714 nets held, with 985492 shapes
  METAL: 0 router violations
  PASS  frozen       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels
  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and 148 hclk cycles after resets of 4 cycles, from unknown flops
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ...
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 3 s
  wrap: PASS in 14 s
  handoff: 11 files in .../build/handoff/tse-1.2, commit 3286f98, sign-off PASS

The stage's DEF (sha256 946ddb22...) is the one built twice before in the
working checkout. The hand-off manifest names the GDS that the release run
judged (sha256 2543a9bf...).

.. image:: ../doc/metal_change.png

Change against 1.1
------------------

The goals of the frozen check, set in ``doc/physical.rst`` before the
recorded run:

===================  =========  ===============================================
figure               bound      release 1.2
===================  =========  ===============================================
cells added          0          0
cells removed        0          0
cells resized        0          0
cells moved          0          0
nets rerouted        30         26: 16 rerouted, 10 new spare outputs
spares used                     10: 6 of the result group, 3 of the AHB
                                group, the read group's buffer
layers changed       M1 to M5,  M2 to M5 wires, V1 to V4 vias; V5 to V8 and
                     V1 to V4   M6 to M9 unchanged (frozen check)
===================  =========  ===============================================

Before and after
----------------

Sign-off figures are from the release runs of 1.1 (a0c328f) and 1.2
(3286f98). The named endpoints are from ``make metal-timing`` on the same
layout, whose extraction reads 6 ps worse at SS than sign-off's.

=============================================  ======================  ======================
figure                                         1.1                     1.2
=============================================  ======================  ======================
setup, func, SS                                +26.1 ps                +26.1 ps
hold, func, FF                                 +5.1 ps                 +5.1 ps
setup, shift, SS                               +2,814 ps               +2,689 ps
hold, shift, FF                                +5.1 ps                 +5.1 ps
beat registers' load select, SS                n/a                     +51.3 ps
fourth beat's clock gates (take), SS           n/a                     +124.9 ps
STATUS unit gate enable, SS                    n/a                     +40.7 ps
STATUS unit gate enable, TT (sign-off's        n/a                     +176.0 ps
worst at TT)
load select and STATUS enable, hold, FF        n/a                     +78.5 ps, +76.7 ps
static IR drop                                 1.60% VDD, 0.90% VSS    1.60% VDD, 0.90% VSS
power                                          62.3 mW                 62.3 mW
idle and quarter load, of full                 11.9%, 33.2%            11.9%, 33.2%
clk latest sink, skew                          245.4 ps, 49.1 ps       245.4 ps, 49.1 ps
flops behind clock gates, SLVT                 99.3%, 4.4%             99.3%, 4.4%
placed cells                                   55,213                  55,213
utilization                                    62.7%                   62.7%
coverage                                       99.7%, 98.7%            99.7%, 98.7%
mutants                                        30 of 30, 19 of 20      30 of 30, 19 of 20
=============================================  ======================  ======================

The shift setup fell by 125 ps because bit 1 of the read data now passes
two spares from ``haddr``. It is the worst shift path and leaves 2.7 ns.
The clock figures are unchanged because the tree and its sinks are: no
spare flop is used.

What was not checked
--------------------

- The 1.2 layout's DRC windows were checked by four draws on the same DEF
  (run record *DRC draws over the metal-only change*), not in this run,
  which draws the default 52 windows only.
- Everything listed for 1.0 and 1.1 in ``doc/release.rst`` still applies.
