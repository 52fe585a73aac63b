SRAM clocks on the tree
=======================

Each SRAM clock comes from its own ICGx8DC gate. We first took the SRAM clock
pins off their gates before the tree and put them back after it, so that the
tree builder would not give the macros a tree of their own. That clocked the
SRAMs well after the flops. Keeping the pins on and moving each gate beside
its clock pin clocks them a little before the flops, inside the skew limit.

Cause
-----

With the pins off, each SRAM gate is a sink like a flop, and the tree builder
balances its clock input with the flop clock pins. The gate and the wire from
it to the macro then come on top. Placement had left the gates near their
enable logic, up to 84 um from the clock pin at the top of the pin edge. The
table X gate alone added 73 ps of wire at SS. Hold into the SRAMs suffered
most, because the SRAM views ask for 50 ps of hold on the write data::

  Startpoint: g_pol[0].u_merge.wdata[233]$_DFFE_PP_
  Endpoint: g_pol[0].u_table.u_macro
    12.6  161.4 ^ g_pol[0].u_table.u_gate.g_x8.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
    69.3  230.6 ^ g_pol[0].u_table.u_macro/clk (fakeram7_64x256)
    50.0  280.7   library hold time
         -97.5   slack (VIOLATED)

This tree builder does not clock the macros far ahead of the flops when the
pins stay on. It put them up to 48 ps ahead of the mean flop arrival.

Fix
---

``flow/cts_prepare.tcl`` moves each SRAM gate 2.4 um outside the pin edge,
level with the clock pin, and legalizes it before the tree is built. The
SRAM clock pins stay on their gates. The hook stops the flow if a gate ends
more than 10 um from its pin.

Results
-------

All four runs start from the same placed design. Clock figures are from
``scripts/clock_report.tcl`` at SS with the 5% late derate and placement
estimates. Hold is at FF before repair, with 15 ps of margin.

=============================  ===========  ===========  ===========  ===========
figure                         pins off     pins off,    pins on      pins on,
                                            gates moved               gates moved
=============================  ===========  ===========  ===========  ===========
SRAM clock pins (ps)           307 to 368   302 to 316   208 to 259   210 to 251
mean flop arrival (ps)         268          261          256          258
latest sink (ps)               368          316          272          274
skew (ps)                      113          69           63           64
worst hold (ps)                -97.5        -47.1        -25.5        not run
SRAM data pins under 0 hold    not counted  950          18           not run
=============================  ===========  ===========  ===========  ===========

We kept the last column. It keeps the gated SRAM clock nets to a few
microns, which the tree builder does not do on its own, and the clock slew
at the macros low.

With the moved gates on the tree, the flow had a latest sink of 269 ps and
57 ps of skew after the tree, and 242 ps and 57 ps when routed, with the
SRAMs 13 to 39 ps ahead of the mean flop arrival.

Hold margin
-----------

The first runs repaired hold with a margin of 15 ps. About 4,500 endpoints
were then short after the tree, most of them scan inputs within a few
picoseconds of the margin, and repair added 5,072 hold buffers with the pins
on and 9,095 with them off. With 5 ps and the moved gates, 1,171 endpoints
were short and repair added 2,712. The routed design
then met hold at FF by 2.9 ps in the flow and at every corner in sign-off's
functional mode.

Not checked
-----------

The runs with the pins off were not routed. The hold count for the pins-on
runs covers the write data and address pins of the SRAMs only.
