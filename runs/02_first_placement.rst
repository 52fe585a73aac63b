First placement at 941 ps
=========================

The first placed design at ``LANES`` = 8 missed the clock by 63 ps, and the
floorplan step had undone the flow's cell choice.

Cause
-----

The flow's floorplan step resizes cells before its hooks run, and it did so
before the platform's cell bars applied. It left 4,224 barred ``xp`` cells and
about 7,700 RVT flops in the netlist::

  [INFO RSZ-0051] Resized 23310 instances: 5102 up, 0 up match, 0 down, 18208 VT

Synthesis also sized the lanes and trees to meet 941 ps with no margin for
wire.

Fix
---

- A pre-floorplan hook applies the bars before the repair, which then
  resized 8,749 instances instead of 23,310.
- Synthesis runs with a 5% layout derate beyond the constraints, for 3%
  more cells.

=========================  ===========  ===========
figure                     before       after
=========================  ===========  ===========
WNS (clk, SS)              -63 ps       -37.0 ps
TNS                        -651 ps      -90.3 ps
violating endpoints        not kept     4
cells placed (taps aside)  not kept     48,305
utilization                not kept     58.3%
=========================  ===========  ===========

The four late endpoints are RTL stages over the 700 ps budget: the eight-lane
P_neg moment tree (828 ps of logic) and the 12x12 square of the rounded
power (801 ps). They are fixed in the RTL, not in the flow.

A trial global route outside the flow, without a clock tree, ended with 3
tracks of overflow on M6, which carries the tap bits over the positive column
and the subband sums over the negative one.

Not checked: hold, the fast corner, and shift-mode paths.
