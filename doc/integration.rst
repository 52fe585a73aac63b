Integration notes
=================

The estimator is a flat hard macro with one supply pair. These notes list what
chip integration must provide and what it receives.

Hand-off
--------

==========================  =================================================
view                        file (``make final views``)
==========================  =================================================
layout                      ``build/flow/results/6_final.gds``
abstract                    ``build/flow/results/tse.lef``
timing, per corner          ``build/flow/results/tse_SS.lib``, ``_TT``,
                            ``_FF``
netlist                     ``build/flow/results/6_final.v``
parasitics                  ``build/flow/results/6_final.spef``
constraints                 ``constraints/func.sdc``, ``constraints/shift.sdc``
==========================  =================================================

Hand off the constraints from ``constraints/``. The flow's own
``6_final.sdc`` drops the hold exceptions between the clocks after the clock
tree, so that the flow repairs hold on those paths, and is not the block's
constraint set.

The SRAM views are the kit's abstract fakeram models. The kit has no layout
for them, so they are empty cells in the GDS, and their timing is a typical
view derated by 10%. Every figure that rests on them is an estimate.

Clocks and resets
-----------------

- ``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous and enter at
  mid-south. The equalizer and the predistorter time their interfaces
  against this block's clock, whose insertion delay is given in the README.
- Both resets are asserted and released synchronously to their own clock,
  meet the stated input delays, and last at least four cycles of that clock.
- In scan shift both clocks run at 200 MHz, ``scan_en`` is high and both
  resets are held inactive. Chains 0 to 14 are on ``clk`` and chain 15 on
  ``hclk``.

Ports
-----

The tap enters on the west edge on M6, the correction link leaves on the east
edge on M6, and the AHB-Lite slave, clocks, resets and scan ports are at
mid-south on M5. Every port has a buffer at its pin, and the budgets assume a
BUFx4 driver and a 10 fF load. ``doc/interface.rst`` gives the port list,
register map and behaviour.

Power
-----

The supply pins are the VDD and VSS straps on M9, 1.6 um wide at a 10.8 um
pitch for each net. The static IR figure assumes bumps on the M9 straps, each
rail's bumps 40 um apart with 16 um pads, VDD columns 10 um west of the die
centre line and VSS 10 um east of it. The block's drop and the chip's drop
add, so the chip must keep its own share within the 2% budget.

Software
--------

- W must lie in 4 to 16. Gain and phase windows need independent I and Q
  content and W of about 12. Skew windows need diagonal training content
  (the Q lane repeats the I lane) and set the content bit.
- A table word is read through offset 0 first, which copies it whole.
