Physical design
===============

The estimator is hardened flat as one ASAP7 macro. Data enters on the west
edge, crosses the die in the order of the data flow and leaves on the east
edge. The eight capture SRAMs stand in two columns with the lane street
between them, the two moment tables stand east of the merge logic, and the
solver and the correction link sit at the east edge. The AHB slave, both
clocks, both resets and the scan ports enter at mid-south.

.. image:: tse_place.png
   :alt: Placement density of the placed design with the ten SRAMs

The picture shows cell density after detailed placement in 3 um bins, with
the SRAMs in dark red.

Outline
-------

We synthesized the design at each legal lane count to choose ``LANES``.

=======  =====================  =========
LANES    cells after synthesis  flops
=======  =====================  =========
2        22,158                 5,465
4        29,834                 7,018
8        46,311                 10,372
=======  =====================  =========

Placement adds port buffers, repair buffers and the ``scan_en`` tree, about
2,000 cells at 8 lanes, and 3,317 tap cells. Eight lanes come nearest the
planned 51,000 placed cells.

The outline follows from 54% utilization of the first synthesized netlist,
counting cells and macros over the core, with a 3:2 core. We took the figures
from the first netlist at ``LANES`` = 8. ``flow/outline.tcl`` repeats the
calculation on any netlist (``make outline``).

================================  ==============
quantity                          value
================================  ==============
cells in the netlist              45,088
cell area                         6,933 um2
macro area (8 x 361, 2 x 1,556)   6,001 um2
core area at 54%                  23,953 um2
core                              189.54 x 126.36 um
die (four rows all round)         191.70 x 128.52 um
================================  ==============

The core width is a whole number of sites (0.054 um) and the height a whole
number of rows (0.27 um). The outline is frozen at these figures. Synthesis
with the 5% layout derate later gave 7,052 um2 of cells, 54.5% on this core,
and the outline was not grown.

Macro placement
---------------

Macros keep R0 or MY. A rotated macro would turn its M4 supply pins along
the M5 straps of the macro grid. Every fakeram has its pins on its west edge,
so MY faces them east.

==========  ===========  ===================  ===========
macro       instance     lower left (um)      orientation
==========  ===========  ===================  ===========
X pa        capture 0    1.080, 105.840       MY
X pb        capture 1    1.080, 84.000        MY
Y pa        capture 4    1.080, 22.992        MY
Y pb        capture 5    1.080, 1.104         MY
X nb        capture 3    87.912, 105.840      R0
X na        capture 2    87.912, 84.000       R0
Y nb        capture 7    87.912, 22.992       R0
Y na        capture 6    87.912, 1.104        R0
table X     table 0      131.166, 80.496      R0
table Y     table 1      131.166, 1.104       R0
==========  ===========  ===================  ===========

The columns follow the data flow:

- The positive capture macros stand flush with the west core edge, mirrored,
  so their pins face the lane street. Rows under 14 um beside a macro get no
  taps, and flush placement avoids such rows.
- The negative capture macros face them across the street. A lane reads
  ``pa`` with ``nb`` and ``pb`` with ``na``, so ``nb`` stands level with
  ``pa`` and ``na`` level with ``pb``. X sits north of Y in both columns.
- The street holds the tap register, the capture controller, the pair reader,
  the lanes, the twelve moment trees and the accumulators. These units hold
  73% of the flops (7,549 of 10,372) but less of the area. The street is
  0.37 of the core width (70.1 um). At 60% it holds 5,300 um2, two thirds of
  the placed cell area. After placement it held 4,300 um2 at 48.6%.
- The merge, the table ports, the window logic, the crossings, the status
  counters and the AHB slave hold 18% of the flops. They get a column of
  0.14 of the core width (26.5 um) between the negative macros and the
  tables.
- The tables stand east of that column with their pins facing west, X flush
  north and Y flush south. The solver and the result buffer use the 32.6 um
  between the tables and the 26.2 um strip east of them, beside the link
  pins.

Only the subband sums cross the negative column, on M6 over the macros. The
1,792 lane outputs of 8 lanes stay inside the street.

``flow/macros.tcl`` places the macros by role, found from their instance
names. ``place_macro`` puts the pins on tracks, which can lift a macro past
the core edge by a fraction of a row, so the script steps it back a row and
stacks the next macro below the one actually placed. A stacked X macro
stands one row below the macro above it. Abutted, the wire from ``rd_out[0]``,
48 nm above the bottom edge of the upper macro, broke the M4 spacing to the
lower one. The Y columns are stacked from the south and get a gap of 0.288 um
from the row snap. The script stops the flow on an orientation other than R0
or MY, a macro outside the core or two macros that overlap.

Pins
----

=====================================  =========  =====  ====================
ports                                  edge       layer  position
=====================================  =========  =====  ====================
tap_data[0:127], X                     west       M6     north half
tap_valid, tap_sob                     west       M6     middle
tap_data[128:255], Y                   west       M6     south half
cor_valid, cor_ready, cor_data[63:0]   east       M6     32 um at mid-height
AHB inputs, clocks, resets, AHB        south      M5     centred on the die
outputs                                                  at a 0.384 um pitch
scan_in[15:0], scan_en                 south      M5     west of the AHB group
scan_out[15:0]                         south      M5     east of the AHB group
=====================================  =========  =====  ====================

Tap bit 0 is northmost, so the X bits face the X macros and the Y bits the Y
macros. The tap pins run on M6 over the positive column. The clocks and
resets stand in the middle of the south group (``rst_n``, ``clk``, ``hclk``,
``hresetn``).

Channels and blockages
----------------------

- Rows stop 2.16 um from every macro (``MACRO_ROWS_HALO``), and the SRAM grid
  keeps a 1.08 um halo.
- Each macro has a 3 um strip along its pin edge that global placement keeps
  free, so that the 64-bit and 256-bit buses can reach their pins. The strips
  are soft blockages because tap cells stand in them and repair may later put
  buffers there. A partial blockage there made detailed placement refuse the
  fixed taps under it.
- A gap of under 10 um between a macro and its neighbour or the core edge
  gets a soft blockage too. The stacked capture macros leave gaps of 0 and
  0.29 um, which hold no rows.
- The lane street is held under 60% by the global placement density (0.58).
  After detailed placement it measured 48.6%.

Power grid
----------

There is one supply pair, VDD and VSS.

======  ===========  ==========  ===========  ==============================
layer   direction    width (um)  pitch (um)   role
======  ===========  ==========  ===========  ==============================
M1, M2  horizontal   0.018       0.54         cell rails
M5      vertical     0.12        5.4          core straps
M5      vertical     0.216       1.35         SRAM grid over M4 pins
M6      horizontal   0.288       5.4          core straps
M7      vertical     0.544       10.8         joins M6 to M8
M7      vertical     0.544       5.4          joins M6 to M8 over the SRAMs
M8      horizontal   0.48        1.04         top mesh
M9      vertical     0.48        1.04         top mesh, supply pins
======  ===========  ==========  ===========  ==============================

Pitches are for one net, with the other net beside it. M6 and M8 both run
horizontally, so without the M7 straps the core grid would be cut off from
the supply pins. Over the SRAMs the macro grid's M7 straps take the place of
the core ones at half their pitch. The M7 straps take 13% of the M7 tracks
over the core as a whole and about a quarter over the SRAMs, where few
signals run north. The SRAM grid's M5 straps take about 40% of M5 over the
macros. The V6 arrays use a cut pitch of 0.08 um and the V8 arrays 0.114 um,
because the default arrays break the spacing rules of those cuts at
sign-off.

M8 and M9 carry nothing else. A strap under 0.5 um wide may stand 0.04 um
from its neighbour, whereas a wider one needs 0.5 um and one of 1 um or more
needs 1.0 um along a long run. Straps of 0.48 um at 1.04 um therefore give
each net 46% of both layers, against 15% for straps of 1.6 um at 10.8 um.
The supply pins are the M9 straps.

IR drop
~~~~~~~

Sign-off checks static drop at SS (0.63 V), where its 2% limit is 12.6 mV.
We keep each rail under about 1.6% to leave margin. Sign-off's power run puts
the block at 62 mW, of which the macros take most (3 mW for each 128x64 and
5 mW for each 64x256 macro, plus their Liberty power).

The feed points stand on the M9 straps under an assumed bump array. Each
rail's bumps are 40 um apart with 16 um pads, the VDD column centred 10 um
west of the die centre and the VSS column 10 um east of it, and the rows
centred. ``scripts/power_sources.py`` writes the points into
``signoff/power_sources.toml`` from the routed DEF, and must be rerun
whenever the M9 straps move.

The array leaves the west edge far from VDD. A VDD pad at x = 5.85 um would
overhang the die, so the westmost VDD pads are centred at 45.85 um, 28 to
45 um from the west capture macros (x = 1 to 18 um). The westmost VSS pads
are at 25.85 um, which is why VDD is the worse rail.

The first routed grid had M8 and M9 straps of 1.6 um every 10.8 um and an
SRAM grid of M5 alone (0.12 um every 2.7 um). Sign-off measured 21.6 mV
(3.43%) on VDD at X pa and 17.0 mV (2.70%) on VSS at Y pb. Its drop map
showed:

- The cells just east of X pa had already lost 12.6 mV of the 21.6 mV, so
  most of the drop lay between the pads and the west edge, not in the
  macro.
- Current reaches the west edge from the pads on M8 alone, since M9 runs
  north and M6 is mostly signal. Sign-off takes 0.4 ohm a square for M7 to
  M9, so 1.6 um straps every 10.8 um make 2.7 ohm a square.
- Each 128x64 macro was fed through about 30 two-cut V5 vias and 10 V6
  arrays, and its M5 straps met M6 only every 5.4 um.

We measured each candidate grid with sign-off's own solver script on a
routed layout, the old grid removed and the new one built on it. That set-up
gave sign-off's figures for the first grid to 0.01 mV. Power and the rule
for the feed points are the same in every row. The first six rows are on the
first routed layout and the last three on the routed layout of the grid at
1.08 um. The rows marked as trials break the M8 and M9 spacing rule and were
measured only.

================================================  =========  =========
grid                                              VDD (mV)   VSS (mV)
================================================  =========  =========
first grid                                        21.6       17.0
SRAM M5 0.216 um every 1.35 um                    20.2       15.2
M8, M9 2.0 um every 5.4 um (trial)                12.7       8.5
with the SRAM M5 above                            11.4       6.6
M8, M9 2.0 um every 4.32 um (trial)               9.9        6.2
and M7 every 5.4 um over the SRAMs                8.5        5.2
M8, M9 0.48 um every 1.08 um, SRAM M5 and M7      10.3       5.9
the same with SRAM M7 every 2.7 um                9.6        4.9
M8, M9 0.48 um every 1.04 um, SRAM M5 and M7      9.7        5.3
================================================  =========  =========

The first rows fit a drop of about 5.5 mV for each ohm a square of M8 and M9
on VDD, plus 6.7 mV in the rest of the grid. In the first grid the top mesh
therefore took about 15 mV. The final grid has 0.87 ohm a square on M8 and
M9. Of the drop left on VDD, about 6.7 mV is lost before the rows east of
the west macros and about 3.4 mV in the stack from M7 down to the M4 pins.
Halving the core M7 pitch gained only 0.2 mV for another 13% of the M7
tracks, and halving the SRAM grid's M7 pitch 0.7 mV for half of the M7
tracks over the macros, so neither was taken.

Sign-off on the final layout measured 10.1 mV (1.60%) on VDD and 5.6 mV
(0.90%) on VSS, both at Y pb (``runs/11_ir_grid.rst``). The rest of the
margin under the limit is left for the chip level.

Clock tree and gating
---------------------

The insertion cap of 350 ps binds the latest sink at SS with the 5% late
derate on clock cells and nets, so the nominal budget is 333 ps.

================  =====
part              ps
================  =====
trunk             95
unit gate         40
branch            115
group gate        40
leaf              40
total             330
================  =====

The unit gates (20 ICGx8DC_ASAP7_75t_SL, instantiated in the RTL for the
units and the SRAM clocks) sit where a branch buffer would be. Synthesis
infers the group gates (147 ICGx4DC_ASAP7_75t_SL at 8 lanes) from register
enables, at most 32 bits each, as leaf drivers. Both kinds are SLVT, which is
the main use of SLVT in the design. Inferred gates come with their test
enable tied low, and the scan swap ties it to ``scan_en``. Tracing each flop's
clock back to its port, 11,481 of the 11,562 flops are behind a gate (99.3%).

Tree
~~~~

The tree builder starts from the placed design and uses LVT buffers
(BUFx4, BUFx8 and BUFx12f). Clock wires are estimated as M5, the lowest layer
of the tree, because the platform's clock value is nearly three times as
resistive. The builder balances the branches behind the gates against the
rest of the tree. After the tree we read the constraints again, so that the
port budgets count from the mean arrival at the flops, and repair setup at SS
and hold at FF with a hold margin of 5 ps.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock comes from its own ICGx8DC gate. Placement leaves these gates
near their enable logic, up to 84 um from the clock pin, which sits at the
top of the macro's pin edge. Before the tree is built we move each gate
beside the clock pin of its macro, so that the gated net is a stub of a few
microns. The clock pin stays on its gate while the tree is built.

We tried the other order first. With the SRAM clock pins taken off before
the tree and put back after it, the builder balanced the gate inputs with
the flops, and the gate and its wire came on top. The SRAMs were then clocked
40 to 100 ps after the mean flop arrival, the latest sink reached 368 ps,
and hundreds of SRAM write-data pins fell short of the 50 ps hold that the
SRAM views ask for. With the pins kept on, the SRAMs are clocked 13 to 39 ps
before the mean, which is inside the skew limit and eases hold into them
(``runs/04_sram_clocks.rst``).

Clock nets
~~~~~~~~~~

The trunk and branch nets route on M5 to M7. The leaf nets, which reach the
flop and SRAM clock pins, also use M2 to M4, where those pins are. Every clock
net carries a rule of double spacing on M5 to M7. We asked for double width
too, but the router cannot keep it. The width tables of M6 and M7 allow
0.032 um and then 0.16 um, and a wider M5 wire needs cuts as wide below it.
The router laid such wires at the least width and dropped their spacing
as well. With spacing alone, 1.5 mm of clock wire near the pins keeps the
default rule.

Measured insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` reads a DEF with the SS Liberty, the functional
constraints and propagated clocks, and with extracted parasitics where they
are given, else placement estimates. The constraints carry the 5% late
derate on cells and nets, which the clock paths take too. A sink is the
clock pin of a flop or an SRAM, and the skew of a clock is the spread of the
late arrivals over its sinks. The script exits non-zero when any of these
holds:

- the latest clk sink is later than 350 ps;
- the clk skew is over 80 ps;
- a flop or SRAM clock pin is reached by neither clock;
- fewer than 90% of the flops are behind a clock gate;
- more than 28% of the cells with signal pins are SLVT.

``make clock-report`` runs it on the final DEF and parasitics and
``make clock-report-cts`` on the design after the tree. It failed on the
placed DEF, which has no tree, and on a copy of the routed DEF with one SRAM
clock pin taken off its net.

The first two columns are for the layout before the grid of
``runs/11_ir_grid.rst``, the third for the signed-off layout of
``runs/13_signoff_pass.rst``.

=============================  ================  ==================  ==================
figure                         after the tree    routed, extracted   signed off
=============================  ================  ==================  ==================
clk latest sink                268.6 ps          241.8 ps            245.4 ps
clk mean sink                  250.2 ps          223.8 ps            229.6 ps
clk skew                       56.6 ps           57.2 ps             49.1 ps
SRAM clock pins                212 to 243 ps     185 to 211 ps       196 to 226 ps
hclk latest sink, skew         156.7 ps, 6.9 ps  141.5 ps, 4.1 ps    141.4 ps, 5.4 ps
flops behind clock gates       99.3%             99.3%               99.3%
SLVT share of cells            4.8%              5.9%                4.4%
=============================  ================  ==================  ==================

The skew is set by the SRAMs, which come early. The flops alone spread over
30 ps. Sign-off's clocks check passed on the signed-off layout of adfe717
with a mean clk arrival of 210.8 ps at SS, 26.1 ps of skew by its own
measure, 13.9 ps of skew at the port registers and 31.8 ps of clock slew.

Stage budget
------------

A stage has about 700 ps of logic and wire at SS:

==============================================  =====
item                                            ps
==============================================  =====
period                                          941
setup uncertainty                               -28
clock to output of an SDFH flop                 -100
setup of an SDFH flop                           -30
5% late derate on the data path                 -40
OCV on 250 ps of clock path not shared          -25
logic and wire                                  718
==============================================  =====

At placement the SDFHx1 setup read 37 to 50 ps rather than 30, and its clock
to output 63 to 85 ps, so the two together stay near the 130 ps planned.

Scan
----

After the floorplan every DFFHQN becomes the SDFH of the same drive and
threshold. Both drive QN from D, so D, CLK and QN keep their nets and the
function is unchanged while ``scan_en`` is low. After global placement the
flops are stitched into 16 chains by location. Chains 0 to 14 hold the clk
flops and chain 15 the hclk flops, as the constraints assume.

- The clk flops are split into 15 stripes of equal count from west to east.
  A chain runs north through the west half of its stripe and back south
  through the east half, so it starts and ends near the scan pins.
- A chain never ends on the first stage of a synchronizer.
- Each scan pin gets a port buffer. The RTL's tie cell on each scan output is
  removed.
- Repair builds a buffer tree on ``scan_en``.

In the signed-off netlist of adfe717 the clk chains hold 764 or 765 flops
and the hclk chain 91.

Flow
----

The flow is OpenROAD-flow-scripts with our hooks in ``flow/`` and the settings
in ``flow/config.mk``. ``flow/flow.mk`` gives the targets, and each one reruns
only when the content of its inputs changes. Tool versions and commands are in
``tools/``.

=================  ===================================================  ========
target             builds                                               time (s)
=================  ===================================================  ========
synth              ``build/flow/synth/tse.v``                           7
floorplan          outline, pins, scan flops, macros, taps, grid        8
place              global placement (timing driven), scan chains,       17
                   repair of slew and load, detailed placement
cts                SRAM gates moved, clock tree, clock net rule,        18
                   repair of setup and hold with the tree
grt                global route, repair on global routes, slew repair   11
                   of the ``scan_en`` tree
route              detailed route, antenna check, fill cells            10
final              final DEF, netlist and parasitics, timing at both    11
                   corners, GDS
equivalence        placed netlist proved equal to the RTL               17
floorplan-check    ``scripts/check_floorplan.tcl`` on the placed DEF    43
picture            ``build/flow/reports/3_place.png``                   2
clock-report       ``scripts/clock_report.tcl`` on the routed design    60
congestion         congestion maps after global route                   50
=================  ===================================================  ========

Times are for 8 threads. Synthesis to GDS takes about two minutes. Sign-off's
early run on the placed DEF adds about 90 s. Every stage writes its database
as ODB and DEF in ``build/flow/results``.

The flow stops on:

- a constraint that matches nothing, found in the stage logs;
- an unconstrained endpoint after detailed placement;
- a macro that is rotated, outside the core or on another macro;
- a supply pin of a cell on no net, or a grid shape cut off from the rest,
  after the grid and again after detailed placement;
- a flop without a scan twin, a scan flop on no chain, or an unbuffered
  ``scan_en``;
- an SRAM whose clock does not come from a clock gate, or an SRAM gate that
  cannot be placed within 10 um of its clock pin;
- overflow left by global routing, or a net left unrouted.

Each of the first four was seen to stop the flow once on a deliberately
broken copy of the constraints or hooks. The SRAM gate checks stopped it on
a placed design with one SRAM clocked straight from ``clk`` and on one with a
blockage beside the SRAM column. ``scripts/check_floorplan.tcl``
failed on a DEF with one table turned to R180, and the equivalence check
refused a netlist with one AND2 changed into an OR2.

Results at placement
--------------------

Figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV and
28 ps of setup uncertainty, with placement parasitics. The SRAM timing rests
on a typical-only view with a 10% derate, so paths through the SRAMs are
estimates.

================================  ==================
figure                            value
================================  ==================
cells after synthesis             46,311
cells placed (without taps)       48,305
tap cells                         3,317
flops                             10,372, all SDFH
clock gates                       167
SLVT share of cells               4.7%
utilization (cells and macros)    58.3%
lane street density               48.6%
WNS (clk)                         -37.0 ps
TNS                               -90.3 ps
violating endpoints               4
hclk and crossings                met
================================  ==================

The table is for the first placement. The WNS is within 5% of the period
(47 ps). The late paths were RTL stages over the 700 ps budget, and were
split in the RTL, after which placement met the clock with +28.8 ps and no
failing endpoint (``runs/03_pipelined_trees.rst``):

- ``g_pol[1].g_lane[4].u_lane.p_neg[7]`` to
  ``g_pol[1].u_tree_p_neg.sum[16..18]``
  (-37.0, -34.9 and -14.7 ps). The eight-lane P_neg tree uses 828 ps of logic
  and wire after 85 ps of clock to output. Its first two full adders each
  drive about 5 fF of wire with 177 and 186 ps of slew, so the cells of the
  tree stand far apart.
- ``g_pol[0].g_lane[1].u_lane.r_neg_q[0]`` to ``u_lane.m_neg_q[21]``
  (-3.7 ps). The 12x12 square of the rounded power uses 801 ps after 83 ps
  of clock to output.

Without the 5% synthesis derate the worst stage missed by 63 ps and the TNS
was -651 ps. The AHB path from ``hwdata`` to ``hreadyout`` and
``hresp`` is combinational. It meets the 2.5 ns period at placement with
164 ps to spare, but its 1.1 ns budgets at both ends leave it only 300 ps,
and synthesis with the extra derate missed it by 9 ps. The crossings meet
their 941 ps bound with at least 444 ps to spare.

A trial global route of the placed design, without a clock tree and outside
the flow, ended with 3 tracks of overflow on M6. It used 20% of the routing
resources, with M4 (32%) and M6 (31%) the busiest. M6 carries the tap bits
over the positive column and the subband sums over the negative one.

Routing
-------

Global route
~~~~~~~~~~~~

Global routing uses M2 to M7 with the platform's reserve of 25% on each
layer. The flow repairs slew, load and timing on the global routes, then
the ``scan_en`` tree (below), and writes the guides. The route ends with no
overflow. 14 gcell edges use part of their reserve, all of them on the pin
edge of the tables (x = 131 um), where the 256-bit buses come in.

``make congestion`` routes the repaired design again in OpenROAD and saves
maps of all layers and of M6 in ``build/flow/reports``, with these figures:

==========================  ===========  ===========  ===========  ===========
region                      all layers,  all layers,  M6, mean     M6, highest
                            mean         highest
==========================  ===========  ===========  ===========  ===========
lane street                 61%          91%          51%          100%
over the negative macros    87%          100%         54%          100%
==========================  ===========  ===========  ===========  ===========

Over the macros only M5 to M7 are free, which is why the all-layer figure is
high there.

.. image:: tse_congestion_m6.png
   :alt: Use of M6 on global routes, from cool (free) to red (full)

The map above is M6, from free (blue) to full (dark red). The capture macros
stand at the west edge and near the middle, the tables at about two
thirds. The maps show:

- The lane street has no bin over capacity. Its busiest bins, at 91%, lie
  along the pin edge of the positive macros.
- M6 is the one east-west layer over the negative macros, and it is about
  half used there. 251 signal nets cross the column on M6 over the macros,
  against 1,350 tracks, and 506 more pass through the 40 um gap between the
  X and Y macros on M2, M4 and M6. For DR-10 this means the column is not a
  bottleneck, with nearly four fifths of its M6 tracks free.
- The placer did not keep all of the arithmetic in the street, though. All
  284 accumulator flops, 350 of the 732 tree flops and 1,600 of the 6,880
  lane flops stand east of the middle of the negative column, so the nets
  that cross are lane and tree nets as well as subband sums. The
  placement has no region that holds these units in the street.
- The busiest place is M6 between the two tables and along their pin edge,
  where table reads, merge writes and the solver meet.

Scan enable
~~~~~~~~~~~

The functional constraints hold ``scan_en`` low, and the flow keeps them so.
The timer still checks the scan inputs of the flops with ``scan_en`` low, so
the shift paths from flop to flop get hold repair. After the tree, 1,023 scan
inputs were short of the 5 ps hold margin and were repaired. Freeing
``scan_en`` for all repair does not work with these constraints, because its
input delays on both clocks then meet the 941 ps crossing bounds, and repair
chased paths that sign-off never times.

What holding it low costs is the slew repair of the ``scan_en`` tree, which
the timer skips as constant. Sign-off found 13 of its pins over the 320 ps
limit. After global route the flow frees ``scan_en`` for the slew and load
repair alone, holds it low again and updates the routes
(``runs/06_scan_enable_slew.rst``). Placement estimates put that tree's
slew at two thirds of the routed value, so the repair waits for the global
routes.

Hold between the clocks
~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints take hold off the paths between clk and hclk,
because the crossings end on synchronizers or held buses. The shift
constraints have no such exception, and the timer keeps the hold checks of
the flops' D pins while ``scan_en`` is high. Sign-off therefore found 21
held-data crossings from ``hclk`` into clk short of hold in shift mode, by up
to 60 ps at SS, where the clk tree is 85 ps later than the hclk tree. After
the tree the flow lifts the two hold exceptions, so that repair covers these
paths in both modes. It cost 114 hold buffers (``runs/07_crossing_hold.rst``).

Detailed route and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing uses M2 to M7, with the pins on M1, and leaves M8 and M9 to
the grid. The kit has no antenna rules, so the antenna check after routing
finds nothing to repair. The platform's fillers and decaps fill the rows.
There is no metal fill. The final report extracts the parasitics, and our
hook reads them again for each corner, because the report reads them for one
corner only. M8 and M9 get the
resistance of the extraction rules (8.4e-3 and 8.9e-3 ohm a square) for the
grid analysis. The kit has no layout of the two SRAMs, so they stay empty
cells in the GDS.

================================  =========================================
file in ``build/flow/results``    content
================================  =========================================
``6_final.def``                   routed layout, for sign-off
``6_final.gds``                   GDS with the cells merged, SRAMs empty
``6_final.v``                     routed netlist without taps and fillers
``6_final.spef``                  extracted parasitics
``6_final.sdc``                   constraints as the flow last read them
``6_final.odb``                   routed database of the layout tool
``tse.lef``                       abstract LEF
``tse_SS.lib``, ``tse_TT.lib``,   timing models, one for each sign-off
``tse_FF.lib``                    corner (``make views``)
================================  =========================================

Each timing model is written in a session with that corner's libraries
alone, from the functional constraints without their driving cells. With
several corners loaded, a fast model takes the slow clock to output, and a
driving cell on the clock port is counted into every arc of the model.

Results by stage
~~~~~~~~~~~~~~~~

Timing is the flow's own, setup at SS and hold at FF, with scan flops, clock
gates, 5% OCV, 28 ps of setup and 8 ps of hold uncertainty. Times are wall
times on 8 threads.

==================  ==========  =======  ==========  =========  ===========
stage               WNS (ps)    TNS      hold (ps)   area um2   time (s)
==================  ==========  =======  ==========  =========  ===========
placement           +28.8       0        ideal       14,574     17
tree, unrepaired    +3.5        0        -58.8       14,666     with repair
tree, repaired      +2.0        0        +5.8        14,896     16
global route        +10.1       0        +7.0        14,996     11
detailed route      not timed            not timed   14,998     11
final, extracted    +13.7       0        +4.9        14,998     4
GDS merge                                                       7
==================  ==========  =======  ==========  =========  ===========

Area counts cells and macros (6,001 um2). The hold figure before repair is
that of the crossings. Repair after the tree stops at the setup target, so
setup then has little to spare, and it grows again on global routes. The
tree and its repair added 3,148 hold buffers and global routing 1,120 more.
The routed design has a utilization of 63%. The router left 2 violations
until the stacked X macros were set a row apart. The routed netlist was
proved equal to the RTL.

Sign-off's slack, electrical and clocks checks on this layout passed in both
modes at all three corners (``runs/07_crossing_hold.rst``). Its worst setup
slack was +20.8 ps at SS, and its worst hold slack +4.1 ps at FF. The table
is for the layout before the grid of ``runs/11_ir_grid.rst``. On the layout
with that grid and the macro gap, the whole sign-off passed with +26.1 ps of
setup at SS and +5.1 ps of hold at FF (``runs/13_signoff_pass.rst``).

Release 1.1 ECO
---------------

Release 1.1 adds the identification register (``doc/interface.rst``) as a
functional ECO on the routed 1.0 database, which the flow rebuilds unchanged.
The 1.0 layout has no spare cells, so this ECO changes the base layers. It
also places spare cells, so that the next fix can be made in metal alone.

The stage (``make eco``) works in ``build/eco``:

- The whole checkout is copied and the patches in ``eco/`` are applied to
  the copy. The patched RTL is synthesized with the 1.0 script.
- The patched netlist takes the release's register cells, scan chains and
  scan enable from the routed netlist (``scripts/eco_target.py``). Only the
  changed logic then differs from the layout.
- The router's netlist update pairs registers, clock gates and macros by
  name, proves equal nets equal, copies the fan-in cones that changed and
  removes the gates left without loads. Every 1.0 cell is locked first.
- Where the update joins new logic to an input port ahead of the port's
  buffer, because it proved the two nets equal, the stage moves those loads
  behind the buffer, as the 1.0 logic is.
- The new cells and the spares are placed in free sites near their loads,
  the changed nets are routed incrementally, and the result is extracted.
- Both modes are timed at SS and FF on that extraction. Setup and hold are
  repaired with the 1.0 cells marked dont_touch, so repair can only add
  buffers, and it may not reroute 1.0 nets on faster layers.
- Fill goes back in, and the DEF, netlist, SPEF and GDS are written. The
  stage fails if any 1.0 cell moved.

Bounds
~~~~~~

The change reaches the read data register of the AHB slave. Its ten bits
that are 1 in the word 0x75E0_0101 get a new next-state function, and the
other 22 bits keep theirs. We set these bounds before the recorded run:

=====================  =======  ==========================================
figure                 bound    reason
=====================  =======  ==========================================
cells moved            0        every 1.0 cell is locked
cells added            200      about 30 gates of the read mux, 125 spares
                                and up to 45 repair buffers
cells removed          20       the read mux gates of the ten changed bits
nets rerouted          300      the changed nets, the spares' tie nets and
                                neighbours that the router moves, about
                                0.5% of the 62,756 nets
=====================  =======  ==========================================

Sign-off's frozen check gives these figures, and its goals hold them.

Spare cells
~~~~~~~~~~~

A fix after hand-off most likely touches control logic: a decode, an enable,
a counter limit or a state bit. The datapath (lanes, trees, accumulators
and wide data registers) is left out. We count the control register bits
of each region, taking every register of 16 bits or fewer outside the lanes:

===================================  ==========  ======  ====================
region                               control     groups  group anchors
                                     bits
===================================  ==========  ======  ====================
AHB slave, crossings and status      157         3       ``u_ahb``,
                                                         ``u_read_cdc``,
                                                         ``u_status`` and
                                                         ``u_cfg_cdc``
capture controller and pair reader   61          2       ``u_capture``,
                                                         ``u_reader``
window, merge and table ports        114         2       ``u_window``,
                                                         ``u_port``
solver                               73          2       south and north
                                                         halves
result buffer and link               3           1       ``u_result_buf``
===================================  ==========  ======  ====================

Each region gets one group, and five more are shared in proportion to the
control bits. A group is placed at the mean place of its unit's control
registers, so the groups lie where a fix's loads are. The tap data register
is left out of the capture anchor. Its bits run along the west edge.

Each group holds 11 gates and a tie-low cell:

- two NAND2, two NOR2 and two inverters, which build any small function,
- a buffer, an AO21 and an OA21,
- an AO22, which with one of the inverters makes a 2:1 multiplexer (the
  library has no multiplexer cell),
- an XOR2, for a parity or a counter bit.

One group in each region also holds a spare scan flop, the design's
SDFHx1, so there are five. Gates are RVT, as most of the design's logic.
Every input is tied to the group's tie-low cell. Every spare is named
``spare_<group>_<cell>`` and marked dont_touch, so that no repair sizes,
moves or removes it.

=======================  =======  ==========
item                     cells    area (um2)
=======================  =======  ==========
spare gates              110      9.57
tie-low cells            10       0.44
spare scan flops         5        1.82
total                    125      12.32
=======================  =======  ==========

The spares add 0.05% of the core (23,950 um2) to the utilization.

A later metal-only fix cuts a spare input from its tie net and joins it to
the nets of the fix, and takes the output to its loads. A spare flop needs
three more connections:

- Its clock comes from the nearest leaf net of the right clock and gate,
  which adds one sink to that leaf and a few picoseconds of skew. The fix
  must be timed with the leaf's new load.
- Its SE pin joins the nearest net of the ``scan_en`` tree.
- It joins a scan chain by cutting the chain between two flops near it:
  the earlier flop's QN drives the spare's SI, and the spare's QN drives
  the later flop's SI. The chain gets one bit longer, which the scan flush
  and the test patterns must be told. Since SDFH has only QN, the chain
  inverts once more at that point.

Until then the own scripts count spares apart from the design
(``doc/verification.rst``).

Release 1.2 metal-only change
-----------------------------

Release 1.2 changes the result buffer's acceptance rule and the ID word
(``doc/spec.rst``, ``doc/interface.rst``) in metal and vias alone. Every
cell of the 1.1 layout keeps its name, master, place and orientation, fill
and spares included. The stage (``make metal``) works in ``build/metal`` and
starts from the 1.1 database that ``make eco`` rebuilds:

- The checkout is copied and the 1.1 patches are applied, then those in
  ``metal/``. The patched RTL is synthesized with the 1.0 script. This
  netlist is only the reference for equivalence.
- ``flow/metal.tcl`` finds the nets it needs by query from register and
  port names (the valid, count and set registers of the result buffer and
  solver, the ``cor_ready`` port, the read data register's bits), moves
  pins between nets and logs every move in ``metal_edits.rpt``. It clears
  the dont_touch mark of each cell it rewires and sets it again after.
- ``flow/metal_route.tcl`` reads the edited DEF in a scratch session,
  turns every other net into special wiring with its shapes, and routes
  only the changed nets. ``scripts/metal_splice.py`` puts their routing
  into the edited DEF. The router can therefore not move a neighbour or a
  clock trunk, and the fill stays as it is.
- The spliced layout is extracted and written as DEF, netlist, SPEF and
  GDS. ``make metal-timing`` times both modes at SS and FF.

Logic of the change
~~~~~~~~~~~~~~~~~~~

With s the solver's ``set_valid``, v the buffer's valid, r the buffered
``cor_ready`` and z "no beat behind the one offered" (both count bits low),
the buffer needs:

=====================  =========================  ==============================
signal                 function                   reaches
=====================  =========================  ==============================
take                   s & (!v | r & z)           clock gates of the fourth beat
beat select            !v | s & z                 beat registers' D multiplexers
drop                   s & v & !(r & z)           DROPPED_SETS gate, STATUS unit
                                                  gate enable
=====================  =========================  ==============================

The beat registers of the first three beats are clocked on the old load
(s & !v) or a transfer, which equals take or a transfer, so their clock
gates keep their enable. In a clocked cycle with v and z set, a transfer is
under way, and s alone tells the new set from the shift. The beat select
therefore does not read ``cor_ready``. It arrives at 709 ps at SS, and the
select fans out to 256 multiplexers through the 1.1 buffer tree. The valid
register's next state keeps its gate, whose term with r reads !s in place
of !load.

The ID load term (a read of ID, no table response due, fabric out of reset)
reaches the high bits of the read data register inverted, as one net. Bit 0
is ANDed with it and bit 1 is ORed with it, so the release field reads
0x0102. That net's loads lie about 35 um north of the AHB group, so the
group takes it through the spare buffer of the read group, which stands
among them.

Spares used
~~~~~~~~~~~

We set this table, the layers and the bound before the recorded run. The
read group's buffer joined the table after the first sign-off run, which
found the slew of the ID load net over its limit.

===========================  =======  ==================================  ===============================
spare                        cell     inputs                              output drives
===========================  =======  ==================================  ===============================
``spare_result_inv_0``       INVx1    z                                   !z
``spare_result_nor2_1``      NOR2x1   !r, !z                              r & z
``spare_result_ao21_0``      AO21x1   s, z, !v                            the beat select: the three
                                                                          inverter branches of the valid
                                                                          flop's tree and nine select
                                                                          pins of its buffer branch
``spare_result_oa21_0``      OA21x2   !v, r & z, s                        take: the two clock gates of
                                                                          the fourth beat
``spare_result_nor2_0``      NOR2x1   !v, r & z                           v & !(r & z): the drop gate
``spare_result_inv_1``       INVx1    !v                                  the ``cor_valid`` port buffer
``spare_read_buf_0``         BUFx2    no ID load                          the two AHB spares below
``spare_ahb_oa21_0``         OA21x2   bit 0 next state (twice), no ID     ``hrdata_q[0]`` D
                                      load
``spare_ahb_inv_0``          INVx1    bit 1 next state                    the NAND below
``spare_ahb_nand2_0``        NAND2x1  inverted bit 1, no ID load          ``hrdata_q[1]`` D
===========================  =======  ==================================  ===============================

The ``cor_valid`` port buffer sat on an inverter branch whose other loads
are beat selects, so it takes v from a spare inverter of its own. The drop
gate (s & v or reset) reads v & !(r & z) in place of v. No design gate is
left without loads. No spare flop is used, so the clock tree keeps its
sinks and the scan chains their length.

Layers and bound
~~~~~~~~~~~~~~~~

The changed nets are routed on M2 to M5, with M1 pins and the vias V1 to
V4. V5 to V8 and M6 to M9 stay as they are, and sign-off's frozen check
holds them under ``layers``. The first version of the change moved 47 pins
and touched 24 nets, 9 of them new spare outputs, and we bounded the nets
rerouted at 30 to leave room for one fix of a miss with a spare buffer and
its nets. That fix was needed (the read group's buffer, ``runs/26_metal_stage.rst``),
and the change now moves 49 pins and touches 26 nets, 10 of them new.

=====================  =======  ==========================================
figure                 bound    reason
=====================  =======  ==========================================
cells added            0        metal-only
cells removed          0        metal-only
cells resized          0        metal-only
cells moved            0        metal-only
nets rerouted          30       24 changed nets and room for one fix
=====================  =======  ==========================================

Next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~

The release number of the ID word is synthesized into the read logic. No
ID bit stands on a cell of its own, so 1.2 needed three spare gates to
change two bits. In the next release that changes the base layers, each of
the 16 release bits gets its own tie cell (TIEHI or TIELO by its value),
placed beside the read data register and marked dont_touch, and the RTL
reads the bit from that cell's output through a kept instance. A later
release number is then set by moving each bit's pin between the group's
TIEHI and TIELO nets, in M1 and M2 alone, with no spare.

1,200 MHz grade
---------------

The grade is a second hard macro of the release 1.2 function, for a
derivative that runs ``clk`` at 1.2 GHz (833 ps). Its RTL is that of 1.2,
the 1.0 RTL with the 1.1 and 1.2 patches, synthesized again and laid out as
a new base-layer layout. It keeps the outline (191.70 x 128.52 um), the pins
and the pin order of 1.2, so it takes the place of the 1.0625 GHz macro in
the derivative's floorplan. ID still reads 0x75E0_0102, because the RTL is
unchanged. The sign-off level is ``tse_1200`` (``signoff/tse_1200.toml``),
and the hand-off folder is ``build/handoff/tse_1200-1.2``.

The grade shares the constraints and the flow of the released levels:

- ``constraints/func.sdc`` takes the clk period from ``TSE_CLK_PS`` and uses
  941 ps when it is not set. The specification's tap and link budgets stand
  in a table by period (376 and 470 ps at 941 ps, 333 and 417 ps at
  833 ps). ``rst_n`` and the clk scan ports take 40% of the period, and the
  two clk/hclk crossing bounds equal it. The 1.0, 1.1 and 1.2 DEFs rebuild
  to their released checksums with these constraints (1.0: sha256
  5ca2a8b2...).
- ``flow/config_1200.mk`` includes ``flow/config.mk`` and overrides only the
  period, the placement hooks and the threshold step. After global placement
  the hooks stitch the scan chains and place the spare groups. After
  detailed placement they size and set thresholds.
- ``make grade`` runs the flow in ``build/grade`` on a copy of the checkout
  with the 1.1 and 1.2 patches applied (``scripts/grade.mk``).

Stage budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The shorter period comes almost entirely out of the logic:

==============================================  =========  =========
item                                            941 ps     833 ps
==============================================  =========  =========
period                                          941        833
setup uncertainty                               -28        -28
clock to output and setup of an SDFH flop       -130       -130
5% late derate on the data path                 -40        -33
OCV on the clock path not shared                -25        -25
logic and wire                                  718        617
==============================================  =========  =========

The worst stages of 1.0 use about 690 ps of logic and wire, the 718 ps less
the +28.8 ps of slack at its placement. About 75 ps must therefore come from
thresholds, sizing and placement. The trial on the 1.0 placement at 833 ps
confirms the figure. The 1.0 placed netlist, timed at 833 ps with placement
parasitics, misses setup by 77.0 ps at SS.

Correction link
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the flops, not from the
clk pin. A link output therefore has 833 - 417 - 28 = 388 ps for the
register's clock to output, the port buffer and the wire to the east pins,
and about 250 ps of that is spare (estimate). The link registers stay on
ordinary leaves of the tree. Sign-off's clocks check holds every clk port
register within 5% of the period of the mean arrival, 41.7 ps at 833 ps, at
every corner, and 1.0 measured 13.9 ps. No early branch is built for the
link. A register clocked 60 ps early would leave that window and take 60 ps
from every path that starts at ``cor_ready``.

``cor_ready`` arrives 417 ps after the mean and reaches three endpoints in
the same cycle:

- the result beats' load select, at the D multiplexers of the beat
  registers, whose path has about 343 ps (estimate);
- the clock gates of the fourth beat, which keep about 70 ps of slack on the
  1.2 mapping (estimate);
- through the drop event, the enable of the STATUS unit gate.

The STATUS unit gate is the tightest, because it is clocked ahead of the
mean and a clock gate has a long setup. In the 1.2 layout it was clocked
81.6 ps ahead of the mean with 65.1 ps of setup (run record *Metal-only
stage of release 1.2*). With the same figures the enable path has:

==============================================  =====
item                                            ps
==============================================  =====
period                                          833
``cor_ready`` input budget                      -417
setup uncertainty                               -28
gate clocked ahead of the mean arrival          -82
setup of the clock gate                         -65
enable path from ``cor_ready``                  241
==============================================  =====

The 1.2 layout's path took 256 ps, so the same mapping would miss by about
14 ps (estimate). Synthesis must bring ``cor_ready`` into the last gate of
the enable. If that is not enough, the gate's enable may be widened to every
cycle in which a set finishes while the buffer holds one, with the counter's
exact enable kept on its data path. The widened enable does not read
``cor_ready``, and the counter's D path has a flop's setup in place of the
gate's. This changes nothing at the ports or registers. It is allowed only
as a patch of the grade's copy that the equivalence checker proves equal to
the 1.2 RTL at every port and register, with the locked bench passing at
both 941 ps and 833 ps. At 833 ps hclk (2,500 ps = 3 x 833 + 1 ps) hardly
moves in phase against clk, so the bench's reset and crossing cases would
meet nearly one phase at that period alone.

Thresholds and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage does not scale with the clock, so a low-threshold cell raises the
idle figure far more, in proportion, than full load. In 1.0 the standard
cells take 13.63 mW at full load and 1.62 mW idle at SS (11.9%), and cell
leakage is about 0.6 mW of the idle figure. At 833 ps the dynamic power
rises by 941 / 833 = 1.13, from about 13.0 to 14.7 mW at full load and
from about 1.0 to 1.15 mW idle. Idle stays within 15% of full load while
1.15 + L <= 0.15 x (14.7 + L), that is while cell leakage L stays under
about 1.25 mW (estimate).

At SS an LVT cell leaks about six times as much as its RVT twin and an SLVT
cell about forty times. The grade therefore keeps to these rules:

- Logic is synthesized in RVT. Flops and clock buffers are LVT and clock
  gates SLVT, as in 1.0.
- The flow's repairs may not choose LVT or SLVT logic, so they size,
  buffer and swap pins only.
- After each repair (placement, clock tree, global route)
  ``flow/thresholds.tcl`` moves the logic cells on the worst path to each
  failing endpoint from RVT to LVT, in repeated passes, and then those still
  failing from LVT to SLVT. A swap keeps the footprint, so no cell moves.
- The script logs the cell counts by threshold, the cell leakage at SS and
  the WNS before and after each stage's swaps.

The trial on the 1.0 placement at 833 ps ran the script on the 1.0 placed
netlist. It moved 941 cells from RVT to LVT and 958 from LVT to SLVT.

=======================================  ==============  ==============
figure (logic cells, SS)                 before          after
=======================================  ==============  ==============
setup WNS                                -77.0 ps        -1.4 ps
RVT                                      27,084          26,143
LVT                                      9,614           9,597
SLVT                                     2,238           3,196
cell leakage, SRAMs excluded             0.545 mW        0.590 mW
=======================================  ==============  ==============

Moving only failing cones cost 0.045 mW, well within the budget. The
grade's logic leaves synthesis in RVT, so it starts with less leakage than
the 1.0 netlist of the trial. Its synthesis gave 55,386 cells and
14,002.7 um2, with an estimated miss of 27 ps at 833 ps, against 47,585
cells and 13,215.9 um2 for the 1.0 synthesis at 941 ps.

The power ratios of the grade are taken at its period. The power-ratio
script's ``--period-ps`` must agree with the constraints, and the power
testbench (``tests/power/tse_power_top.sv``) takes the period as its
``CLK_PS`` parameter.

IR drop at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Full-load power rises with the clock by about 13%. The SRAM figures that
sign-off counts grow with it, from 3 and 5 mW to 3.4 and 5.7 mW. The VDD
drop of 10.1 mV (1.60%) therefore moves to about 11.4 mV (1.82%) of the
12.6 mV allowed at 0.63 V, and the VSS drop to about 6.3 mV (estimates).
The grade starts from the 1.0 grid and strengthens it only where the drop
map asks for it. It did not: the grade's drop is 1.80% on VDD and 1.01% on
VSS with the 1.0 grid. Its feed points come from its own routed grid
(``signoff/power_sources_1200.toml``, checked by ``make
grade-power-sources``).

Utilization
~~~~~~~~~~~

The 1.2 layout uses 62.7% of the 23,950 um2 core, about 15,020 um2 of cells
and macros. The grade's synthesis is 787 um2 (6%) larger than that of 1.0.
If placement, the tree and routing add what they added to 1.0, the grade
comes to about 15,800 um2, or 66%, with its hold buffers, sizing and
spares. Faster cells on short paths need more hold buffers, which can take
it a little higher. The outline is fixed and is not grown.

Floorplan, pins and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins, pin order and ports are those of the 1.2 layout.
Sign-off's frozen check starts from the 1.2 DEF and keeps exactly those
(``ports``, ``pins``, ``pin_order``, ``outline``), and leaves cells, tree
and routing free. The macros keep the 1.0 arrangement (Macro placement
above), in R0 or MY along the data flow.

The grade carries the ten spare groups of 1.1 with the same cells (Spare
cells above). The flow places each group after global placement at the mean
place of its unit's control registers, with every input tied to the group's
tie-low cell, so that a later fix can still be made in metal.

Results
~~~~~~~

The grade closed on its third layout (run records *Trial of the 1,200 MHz
grade at placement* and *Closure and sign-off of the 1,200 MHz grade*).
Sizing in RVT closed every path class at placement, and the threshold step
found no failing cone at any stage. The only LVT logic cells are 61
buffers that repair took from the tree's LVT masters.

=======================================  ==============  ==============
figure                                   derivation      grade
=======================================  ==============  ==============
setup at SS (sign-off)                   0 or more       +28.6 ps
hold at FF (sign-off)                    0 or more       +5.7 ps
STATUS gate enable from ``cor_ready``    about 241 ps    259 ps, +41.9
cell leakage at SS                       under 1.25 mW   0.473 mW
idle and quarter load, of full load      15%, 40%        9.1%, 31.5%
static drop, VDD and VSS                 about 1.82%     1.80%, 1.01%
utilization                              about 66%       66.4%
clk latest sink and skew                 as 1.0          250.5, 60.5 ps
=======================================  ==============  ==============

The drop, the power and the SRAM paths rest on the typical-only SRAM views
and are estimates. The SLVT share is 0.3%, the clock gates alone.

Compact derivative
------------------

The compact derivative is a third hard macro of the release 1.2 function,
for a second DSP package whose slot for the estimator is smaller. It runs
``clk`` at 941 ps like 1.2 and keeps every target of ``tse``, in an outline
of at most 90% of the 1.0 die (22,173 um2), with the same ports on the same
edges in the same order. Its RTL is the 1.2 copy (the 1.0 RTL with the 1.1
and 1.2 patches), so ID reads 0x75E0_0102. The sign-off level is
``tse_compact`` (``signoff/tse_compact.toml``), the build folder
``build/compact`` and the hand-off folder ``build/handoff/tse_compact-1.2``.

- ``flow/config_compact.mk`` includes ``flow/config.mk`` and overrides the
  outline, the column widths, the placement density with the street's
  bound, the grade's placement hooks and threshold step, and the floorplan
  check's utilization range. The constraints are those of 1.0 at their
  default period.
- Synthesis maps logic in RVT, and the threshold step moves only failing
  cones to LVT and then SLVT, as in the grade (Thresholds and idle power
  above).
- ``make compact`` runs the flow in ``build/compact`` on the 1.2 copy
  (``scripts/compact.mk``). The 1.0, 1.1, 1.2 and grade DEFs stay equal to
  ``runs/released_defs.sha256``, which ``make release`` checks.

Outline
~~~~~~~

A site is 0.054 um wide and a row 0.27 um high, so a die of m sites by n
rows is exactly 3:2 when m = 7.5 n, and it stays under the cap when
0.01458 m n <= 22,173 um2.

==========  ==========  ===================  ============  =======
rows n      sites m     die (um)             area (um2)    ratio
==========  ==========  ===================  ============  =======
450         3,375       182.250 x 121.500    22,143.4      1.500
451         3,372       182.088 x 121.770    22,172.9      1.495
452         3,364       181.656 x 122.040    22,169.3      1.489
==========  ==========  ===================  ============  =======

451 rows is the most at which the largest whole number of sites under the
cap stays within 0.5% of 3:2. It gives the core one row more than the
exact 3:2 of 450 rows, for 0.3% off the ratio, and uses the cap to within
0.2 um2. The die is therefore 182.088 x 121.770 um (22,172.9 um2, 90.0% of
the 1.0 die). The core is the die less four rows (1.08 um) all round:
179.928 x 119.610 um, 3,332 sites by 443 rows, 21,521.2 um2.

The core is 9.612 um narrower and 6.75 um lower than that of 1.0. The
height comes out of the gaps in the middle of the macro columns. A capture
column holds four 21.6 um macros with a row between each stacked pair, so
its gap is 119.61 - 86.4 - 0.54 = 32.67 um, against 39.42 um in 1.0. The
two tables are 46.8 um high, so their gap is 119.61 - 93.6 = 26.01 um,
against 32.76 um. On the layout, where the macro placer steps a macro by a
row to put its pins on tracks, the gaps are 32.40 um (y = 44.592 to
76.992 um) and 25.82 um (y = 47.904 to 73.728 um).

Utilization
~~~~~~~~~~~

Two definitions are used, here and in the README:

- *Netlist utilization* is the synthesized cell area plus the macro area
  over the core, as ``flow/outline.tcl`` measures it.
- *Placed utilization* is measured two ways. The floorplan check counts
  standard cells without taps and end caps, plus the macros, over the core,
  on the placed DEF, before the clock tree and hold repair. Sign-off's
  ``utilisation_pct`` is the flow's final design area over the core: every
  placed cell except fill, taps included, plus the macros, on the routed
  layout.

The first netlist of the derivative (the 1.2 copy in RVT at 941 ps) has
52,800 cells of 7,934.6 um2. With 6,001.4 um2 of macros its netlist
utilization is 13,936.0 / 21,521.2 = 64.8%. The plan took about 60% from
the 1.0 netlist at RTL freeze (12,934 um2). The RVT netlist is 7% larger
than today's 1.0 netlist (7,429.1 um2 of cells), because RVT cells must be
sized up to reach 941 ps.

In 1.0, scan flops, taps and repair grew the cell area by 14% from the
netlist to placement (60.5% placed utilization by the floorplan check, on
the 1.0 core). The same growth takes the derivative to about 7,935 x 1.14 +
6,001 = 15,050 um2, or 69.9% by the floorplan check, and the tree and hold
repair to about 72% by sign-off's figure. Both are estimates. The check's
range is 64.8% to 75% (``TSE_UTILIZATION_RANGE``).

Columns
~~~~~~~

The columns of 1.0 stay in the same order, from west to east: positive
capture macros flush west (MY), the lane street, the negative capture
macros (R0), the merge and control column, the tables (R0, X north, Y
south), and the east column. The macros' widths (2 x 16.72 um of capture
macros and 33.25 um of tables) leave the three cell columns 113.238 um,
where they had 122.85 um in 1.0.

The solver's placement is that of 1.0. The solver, the result buffer and
the link sit in the east column beside the link pins, and the table reads
and merge writes meet between the tables and along their pin edge. Each
column is sized from the cells that it held at the first trial's global
placement, with the street at the plan's 66.0 um and the merge column at
23.6 um (run record *Trial of the compact derivative at placement*):

=====================  ===========  ===========  ===========  ===========  ===========
first trial            street       merge        east         tables' gap  capture gaps
=====================  ===========  ===========  ===========  ===========  ===========
width (um)             66.0         23.6         23.6         25.8 high    32.4 high
rows (um2)             7,490        2,413        2,617        709          465 each
cells (um2)            4,721        1,489        1,666        464          300, 303
density on rows        63.0%        61.7%        63.7%        65.5%        64.4%, 65.3%
=====================  ===========  ===========  ===========  ===========  ===========

- **Lane street (CD-1).** The street keeps 1.0's rule of at most 60% on
  its placeable rows, and we size it for 58% so that repair has room. Its
  4,721 um2 need 4,721 / 0.58 = 8,140 um2 of rows. Each um of width adds
  119.6 um2 of rows, so the street must grow by (8,140 - 7,490) / 119.6 =
  5.4 um, to about 71.4 um. It is 71.0 um (8,091 um2 of rows).
- **Merge and control, east (CD-3).** They share the other 113.238 - 71.0
  = 42.238 um. The halos of the negative macros and the tables take
  3.45 um of the merge column's rows, and those of the tables 1.79 um of
  the east column's. Equal density for their 1,489 and 1,666 um2 is
  3,155 / ((42.238 - 5.24) x 119.61) = 71.3%. The merge column is then
  3.45 + 1,489 / (0.713 x 119.61) = 20.9 um wide (26.5 in 1.0), and the
  east column 21.3 um (26.2 in 1.0).
- **Capture gaps and the tables' gap.** Their width is the macros'. Their
  rows (465 um2 in each capture column and 709 um2 between the tables)
  take what the placer puts there, about 72% in the trial.

The cells outside the street then use about 71% of their rows, as the plan
foresaw (72%).

Placement density
~~~~~~~~~~~~~~~~~

The global placer spreads cells to one target density. With the street
widened and the target at 0.72, the street drew in more cells and reached
64.8%, since every column then fills to about the same density. The
derivative therefore holds the street with a partial blockage over it in
global placement (``TSE_STREET_MAX_DENSITY``). The placer counts the
blockage's blocked share against its target, so the street's bound is the
blockage's open share times the target: 80% of 0.73, or 58.4%, while the other
columns may reach 73%. The detailed placer counts a partial blockage as a
full one and stopped on the first try (utilization over 100%), so the hook
(``flow/compact_global_place.tcl``) removes the blockage after global
placement, before any cell is legalized.

Halos (2.16 um), pin-edge strips (3 um, soft) and the soft blockage on
gaps under 10 um keep the rules of 1.0. None was narrowed, because the
trial gave no reason to.

Pins
~~~~

The pins keep their edges, layers and order. Their positions follow from
the new die by the same rules as in 1.0 (``flow/pins.tcl``):

======  =====  =====  ======================  =========  ===========
edge    pins   layer  span (um)               pitch      1.2 pitch
======  =====  =====  ======================  =========  ===========
west    258    M6     y = 2.000 to 119.760    0.458 um   0.485 um
east    66     M6     y = 44.880 to 76.880    0.492 um   0.492 um
south   124    M5     x = 61.788 to 112.236   0.384 um   0.384 um
======  =====  =====  ======================  =========  ===========

- West: ``tap_data[0]`` is northmost (y = 119.760). Bits 0 to 127 run down
  to y = 61.584 um, beside the X macros (y = 76.992 to 120.432 um), then
  ``tap_valid`` (61.136) and ``tap_sob`` (60.688), and bits 128 to 255 run
  from 60.176 down to 2.000 um, beside the Y macros (y = 1.104 to
  44.592 um).
- East: the link is centred on mid-height (60.885 um), 32 um long, as in
  1.0.
- South: the AHB group with both clocks and resets is centred on the die's
  middle (91.044 um), ``clk`` at x = 90.684 um and ``hclk`` at 91.068 um,
  with the scan inputs west of it and the scan outputs east, 2 um apart.
  The south span (the scan groups included) lies within 61.79 to 112.24 um,
  inside the middle third (60.70 to 121.39 um).

Power grid and drop (CD-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of 1.0 (Power grid above),
with M8 and M9 over the new die. The assumed bump array keeps its rule:
40 um pitch, 16 um pads, the VDD column 10 um west and the VSS column 10 um
east of the die's centre, and only pads wholly on the die.

======  ====================================  ==========================
rail    bump column centres, x (um)           bump row centres, y (um)
======  ====================================  ==========================
VDD     41.04, 81.04, 121.04, 161.04          20.885, 60.885, 100.885
VSS     21.04, 61.04, 101.04, 141.04          20.885, 60.885, 100.885
======  ====================================  ==========================

Each rail keeps twelve pads, as in 1.0. The same power in 90% of the area
raises the current density by 11%, so 1.0's 1.60% on VDD becomes about
1.78% before the nearer pads are counted (estimate). But the westmost VDD
column stands 41.04 um from the west edge, 4.81 um nearer than in 1.0, and
both rails have their worst point at the west capture macros. The M8 and
M9 straps were to be strengthened only where the drop map shows need. It
showed none: the derivative's drop is 1.45% on VDD (9.11 mV, at X pa) and
0.74% on VSS (4.67 mV, at Y pa), with the 1.0 grid. Its feed points come
from its own routed grid (``signoff/power_sources_compact.toml``, 744 VDD
and 732 VSS points, checked by ``make compact-power-sources``).

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

The tree keeps the structure of 1.0, with the SRAM clock gates beside
their macros. The die is 9.6 um narrower and 6.75 um lower, so the trunk
is shorter and we expected insertion under 1.0's 245.4 ps (latest sink at
SS with the late derate). It came out at 255.2 ps, 9.8 ps later, with the
mean sink at 240.9 ps (229.6 in 1.0). It stays 94.8 ps under the 350 ps cap,
and the skew at the registers in sign-off is 28.8 ps.

The trunk is not what grew. Traced at SS with the extracted parasitics,
the latest sink (``g_pol[0].u_merge.p_pos_q[10]``) sits behind the same
root buffer, branch buffer, merge unit gate, two branch buffers and group
gate (``clockgate$_113``) in both layouts, and reaches that group gate at
190.2 ps, 6.9 ps earlier than in 1.0. In 1.0 the group gate drives its 31
flops directly and the flop's clock arrives 28 ps later. In the
derivative the placement spread those 31 flops over 54 x 22 um, from the
merge column across the tables' gap (24 x 10 um in 1.0), and the tree
builder split them among three leaf buffers. The BUFx4 that drives 13 of
them adds 42 ps after the gate's 23 ps. Over the whole tree,
49 of the 169 clock gates drive leaf buffers (125 buffers), against 44
gates and 115 buffers in 1.0.

The ten spare groups of 1.1 are placed after global placement at the mean
place of their units' control registers, with their inputs tied: 125
cells, 5 of them flops, as in the grade.

Results
~~~~~~~

The derivative signed off on its first full layout, with no fix after the
trial (run records *Trial of the compact derivative at placement* and
*Sign-off of the compact derivative*). Figures are from the recorded run.

=======================================  ==================  ==================
figure                                   derivation          derivative
=======================================  ==================  ==================
die and core (um2)                       at most 22,173      22,172.9, 21,521.2
netlist utilization                      about 60% (plan)    64.8%
placed utilization, floorplan check      about 69.9%         69.7%
placed utilization, sign-off             about 72%           72.3%
lane street on its rows (global place)   at most 60%         57.2%
other columns on their rows              about 72%           69.5 to 74.4%
setup at SS, func and shift              0 or more           +23.9, +2,886.8 ps
hold at FF, func and shift               0 or more           +3.8, +3.8 ps
clk latest sink, skew with SRAMs         under 245.4 ps      255.2, 55.4 ps
static drop, VDD and VSS                 about 1.78%         1.45%, 0.74%
cell leakage at SS (thresholds step)     under 1.0's 0.545   0.460 mW
idle and quarter load, of full load      15%, 40%            9.7%, 31.9%
=======================================  ==================  ==================

The threshold step found no failing cone after placement, the tree or
global routing, and moved no cell. At global route the logic is 47,996 RVT
cells, 1 LVT and no SLVT, and the SLVT share is the 169 clock gates alone
(0.3%). Sign-off's leakage, which counts every cell and the SRAM views, is
1.761 mW against 1.884 mW for 1.2. The drop, the power and the SRAM paths
rest on the typical-only SRAM views and are estimates.

Open items
----------

- The clock nets have double spacing but not double width on M5 to M7,
  which the kit's layers do not allow.
- The SRAMs are empty in the GDS.
- The static drop rests on the assumed bump array. Another array needs new
  feed points and a new measurement.

Release 1.3
-----------

Release 1.3 is the 1.2 function laid out again from synthesis at 941 ps in
the 1.0 outline, with the 1.0 floorplan, grid, bump plan, pins and pin order,
for less standard-cell power at quarter load: at most 4.07 mW against 1.2's
4.52 mW, with full load and idle no higher than 1.2's 13.63 and 1.62 mW, all
measured by the power-ratio script. ID reads 0x75E0_0103. The sign-off level
is ``tse_power`` (``signoff/tse_power.toml``), the build folder
``build/power`` and the hand-off folder ``build/handoff/tse-1.3``.

- ``make power`` runs the flow in ``build/power`` on a copy of the checkout
  with the 1.1, 1.2 and 1.3 patches applied (``scripts/power.mk``). The 1.3
  patches are the ID (``power/id_release_1_3.patch`` with its bench and
  reset-check patches) and the power changes (``power/unit_gates.patch``,
  ``power/capture_sram_gate.patch``).
- ``flow/config_power.mk`` includes ``flow/config.mk``. It adds the hooks
  that hold and place the ID tie cells and hold the synchronizer flops, the
  grade's placement hooks and threshold step, and the tree builder's slew
  aim. Logic is mapped in RVT and only failing cones move to LVT and SLVT.
  Flops and tree buffers stay LVT and clock gates SLVT.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Quarter load is close to a quarter of full load plus three quarters of
idle, so the idle floor weighs three times as much as the work. On the 1.2
layout the floor of 1.62 mW was 0.69 mW in the clk buffers that no gate
stops, 0.72 mW of leakage and the clock pins of the 85 group and SRAM gates
that hang on that trunk. The tap register was already behind eight group
gates that ``tap_valid`` enables in the same cycle (run record *Power
breakdown of release 1.2 and the savings table of release 1.3*). Three
means were kept, in the order of the attempts (run record *Attempts at the
quarter-load target of release 1.3*):

- Logic in RVT with thresholds by slack. Leakage at idle fell from 0.72 to
  0.51 mW. Slower edges cost about 0.1 mW of switching at full load.
- Four new unit gates, over the pair reader's data, the table ports' read
  data, the window controller's data and the eight capture SRAM gates
  (``doc/spec.rst``, Clock gating). The sinks on the clk port net fell from
  143 to 90, with 11 group and SRAM gates among them (the tap register's
  eight, ``beat_q``'s and the two tables').
- The tree aimed at 50 ps of slew at the register clock pins
  (``CTS_ARGS``), where 1.0 took the libraries' 37.5 ps. The builder then
  chose fewer large buffers: the trunk costs 0.18 mW, against 0.48 mW in
  1.2, and hold repair put in 2,896 buffers in 3e, against 4,258 in 1.2. The
  largest slew at a register clock pin after the tree is 49.8 ps at SS.

- Delay cells for hold repair after the tree. The layout with the ID rows
  (below) came out at 4.072 mW at quarter load with the three means
  above: its tree needed 3,365 hold buffers where 3e's needed 2,896, and
  hold buffers switch with the data they delay, above all on the capture
  SRAMs' write data and addresses. The flow's bar on ``*xp*`` cells also
  takes the kit's delay cells, so the 1.3 flow frees HB1xp67 to HB4xp67 in
  RVT for the repair after the tree and bars them again afterwards
  (``flow/power_cts_finish.tcl``). That repair then put in 2,823 delay
  cells and no buffers, and quarter-load power fell to 3.969 mW (run
  record *Release 1.3 with the ID rows: delay cells for hold, sign-off and
  the metal-only ID edit*). The repairs in placement (69) and on global
  routes (1,687) still use BUFx2 and BUFx4.

Smaller tree buffers alone (BUFx4 as the tree's own cells) saved more at
idle but deepened the branches, so hold repair grew and full load rose; an
aim of 60 ps did the same. Both were dropped.

ID on tie cells
~~~~~~~~~~~~~~~

Each of the 16 release bits is driven by a TIEHI or TIELO of its own
(RVT), instantiated in ``tse_id_release`` with keep attributes, so that
synthesis keeps every cell. The floorplan hook marks the cells and their
nets dont_touch.

The cell rails lie on M1 and M2 runs along the rows, so a connection made
in M1, V1 and M2 alone cannot leave its row, and a tie net that climbs to
M3 could not be rewired without touching M3. After global placement the
hook therefore fixes each bit's single load gate in one row with the bit's
tie cell and a spare tie of the other value (``spare_id_<bit>_high`` or
``_low``), the spare between the tie and the gate. Each group goes to the
nearest free span of 2 tie widths and a gate width to the gate's global
place, and the three cells are held against repair. The bit's net then
lies in that row on M1, V1 and M2.

A later release number is set in metal by handing each changed bit's net
from its tie cell to the spare beside it (``make id-edit``,
``scripts/id_edit.mk``): the edit rewires the two outputs on a copy of the
database, routes the changed nets on M1 and M2 in a scratch session that
holds every other wire, and splices them back, as the 1.2 change did.
``make id-compare`` then fails on any change outside those nets or above
M2, and ``make id-signoff`` runs sign-off's frozen, routing, drc and lvs
checks on the edited copy (``signoff/tse_power_id.toml``).

The edit to 0x0104 changed three nets (bits 0 and 1 to TIELO spares, bit 2
to a TIEHI spare), three M2 wires and three V1 vias, routed with no router
violation while 67,365 nets were held. The edited netlist reads
0x75E0_0104 at gate level and the 1.3 netlist does not; the four sign-off
checks passed, and a further drc draw covered the one changed window. The
edited copy is not released.

Synchronizers
~~~~~~~~~~~~~

The placement repair of the first attempt sized both stages of
``u_crst_sync`` to SDFHx2. The flow now holds the twelve synchronizer flops
against repair from global placement on, and lifts the hold only while the
tree builder connects their clock pins (``flow/synchronizers.tcl``). The
integration-figures script checks the stages' master when the build names
it (``TSE_SYNC_MASTER``), as the 1.3 build does.

Results
~~~~~~~

The layout of d4c22a1, signed off with ``SIGNOFF PASS tse_power: 30
passed`` in a recorded run (run record *Release 1.3 with the ID rows:
delay cells for hold, sign-off and the metal-only ID edit*):

=====================================  ==================  ==================
figure                                 release 1.2         release 1.3
=====================================  ==================  ==================
cell power, full (power-ratio script)  13.632 mW           13.166 mW
cell power, quarter load               4.521 mW            3.969 mW
cell power, idle                       1.621 mW            0.933 mW
sign-off power at SS (workload)        62.33 mW            61.88 mW
setup at SS, func (sign-off)           +26.1 ps            +25.0 ps
hold at FF (sign-off)                  +5.1 ps             +4.1 ps
shift setup at SS (own timing)         +2,689 ps           +2,935.7 ps
clk latest sink, skew (own script)     245.4, 49.1 ps      246.9, 60.0 ps
static drop, VDD and VSS               1.60%, 0.90%        1.59%, 0.90%
flops gated, SLVT share                99.3%, 4.4%         99.3%, 0.3%
placed cells (sign-off)                55,213              60,704
=====================================  ==================  ==================
