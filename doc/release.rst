Releases
========

The estimator has three releases, each a commit: 1.2 is 3286f98, 1.1 is
a0c328f and 1.0 is 6f43401. Release 1.2 has two further hard macros, the
1,200 MHz grade and the compact derivative, each laid out again from
synthesis. The RTL in ``rtl/`` stays at 1.0, which the lock
holds. Release 1.1 changes the 1.0 layout by a functional ECO, and 1.2
changes the 1.1 layout in metal alone. The ID register reads 0x75E0_0102 in
1.2, 0x75E0_0101 in 1.1 and zero in 1.0, which tells the releases apart.
Release 1.3, laid out again for less power at quarter load, is released
from 9ef6045.

Release 1.3 (tse_power), released from 9ef6045
----------------------------------------------

Release 1.3 is the 1.2 function laid out again from synthesis at 941 ps in
the 1.0 outline, with the pins, pin order, grid and bump plan of 1.2, so
that it drops into the place of 1.2 with a lower standard-cell power at
quarter load. ID reads 0x75E0_0103, and each bit of the release number
stands on a tie cell of its own. ``make power`` builds it in
``build/power`` from the 1.0 RTL with the 1.1, 1.2 and 1.3 patches
(``power/``). Its sign-off configuration is ``signoff/tse_power.toml``,
whose frozen table starts from the 1.2 DEF and keeps ports, pins, pin
order and outline, and whose goals bound sign-off's full-load power at
62.33 mW. The 1.3 targets alone pass the power-ratio script its bounds of
4.07 mW at quarter load, 13.63 mW at full load and 1.62 mW at idle.

.. image:: tse_power_layout.png
   :width: 480
   :alt: routed layout of release 1.3

Routed layout of 1.3 (``make power-layout-picture``, the layout of
d4c22a1), drawn as the 1.0 picture below.

A breakdown of 1.2's power by group and unit put most of the idle floor in
the clk buffers that no gate stops and in leakage, and found the tap
register already gated in the cycle of each beat (run record *Power
breakdown of release 1.2 and the savings table of release 1.3*). Three
attempts followed, each laid out to GDS (run record *Attempts at the
quarter-load target of release 1.3*). The third met every target with
logic in RVT and thresholds by slack, four new unit gates (pair reader
data, table port read data, window data, capture SRAM gates) and a tree
aimed at 50 ps of slew at the register clock pins, and was signed off on
1f5cedd (run record *Sign-off of release 1.3*).

That layout could not take a metal-only change of the release number, so
each release bit's load gate is now fixed in one row with its tie cell and
a spare tie of the other value. Laid out so, the third attempt's settings
gave 4.072 mW at quarter load, over the bound, because hold repair needed
more buffers. A fourth attempt freed the kit's delay cells for the hold
repair after the tree. ``signoff run signoff/tse_power.toml --record`` on
the layout of d4c22a1 gave ``SIGNOFF PASS tse_power: 30 passed`` and wrote
the level's rows, and a scripted edit of a copy to 0x0104 changed only M1,
V1 and M2 and reads 0x75E0_0104 (run record *Release 1.3 with the ID rows:
delay cells for hold, sign-off and the metal-only ID edit*).

=====================================  =====================  =====================
figure                                 release 1.2            release 1.3
=====================================  =====================  =====================
cell power at SS, full load            13.63 mW               13.17 mW
cell power at SS, quarter load         4.52 mW                3.97 mW (at most 4.07)
cell power at SS, idle                 1.62 mW                0.93 mW
sign-off power at SS                   62.3 mW                61.9 mW
setup at SS, func                      +26.1 ps               +25.0 ps
hold at FF                             +5.1 ps                +4.1 ps
shift setup at SS                      +2,689 ps              +2,936 ps
clk latest sink and skew               245.4, 49.1 ps         246.9, 60.0 ps
clk reference arrival, SS              210.8 ps               211.0 ps
static drop, VDD and VSS               1.60%, 0.90%           1.59%, 0.90%
flops gated, SLVT share                99.3%, 4.4%            99.3%, 0.3%
placed cells                           55,213                 60,704
=====================================  =====================  =====================

What is open for 1.3:

- The equivalence checker gave no answer on the capture SRAM gate patch,
  which rests on the bench, gate simulation, mutants and long runs.
- The compact derivative's hand-off folder has not yet been written again
  from a commit whose integration notes describe it.

``make signoff`` on a clean clone of 9ef6045 gave the six verdicts in one
invocation, and ``make release`` on another clean clone signed 1.3 off
under the release bars and wrote ``build/handoff/tse-1.3`` (run record
*Six verdicts and the release of 1.3*). 1.3's DEF (sha256 57c4dfaa...) is
now listed in ``runs/released_defs.sha256``.

Compact derivative of release 1.2 (tse_compact)
-----------------------------------------------

The compact derivative is a third hard macro of the 1.2 function, built
again from synthesis at 941 ps in an outline of 182.088 x 121.770 um
(22,172.9 um2, 90.0% of the 1.0 die), with the same ports on the same edges
in the same order, for a package with a smaller slot. Its RTL is the 1.2
copy, so ID reads 0x75E0_0102. ``make compact`` builds it in
``build/compact`` with the 1.0 constraints and ``flow/config_compact.mk``.
Its sign-off configuration is ``signoff/tse_compact.toml``, which includes
the locked limits of the derivative (those of ``tse`` with the die area
goal of 22,173 um2). Its frozen table starts from the 1.2 DEF and keeps
ports and pin order. The 1.0, 1.1, 1.2 and grade DEFs still rebuild to
``runs/released_defs.sha256``, which now holds the grade's DEF as well.

.. image:: tse_compact_layout.png
   :width: 456
   :alt: routed layout of the compact derivative

Routed layout of the derivative (``make compact-layout-picture``, the
layout of 3d2698f), drawn as the 1.0 picture below and at the same scale
of width to die. The columns keep the 1.0 order; the street is 71.0 um, the
merge and east columns 20.9 and 21.3 um.

.. image:: tse_layout.png
   :width: 480
   :alt: routed layout of release 1.0

Routed layout of 1.0 (adfe717, ``make layout-picture``) for comparison.

The derivative is commit 3d2698f. Its recorded sign-off run passed 30 of
31 checks on the first full layout, with only ``record`` open because the
level had no rows yet; the rows went in with 3d2698f (run records *Trial of
the compact derivative at placement* and *Sign-off of the compact
derivative*). ``make release`` on a clean clone of 3d2698f, with an empty
build folder, found the 1.0, 1.1, 1.2 and grade DEFs equal to their
released checksums, built the derivative to the recorded run's DEF (sha256
f87d2141...), and gave ``SIGNOFF PASS tse_compact: 31 passed`` under the
release bars, with frozen, goals, faults 6 of 6 and record 16 of 16. The
own scripts and long runs passed, and the hand-off folder
``build/handoff/tse_compact-1.2`` (11 files, GDS sha256 6da9f044...) was
written in 57 minutes (run record *Release of the compact derivative*).
Its integration notes are those of 3d2698f, before the derivative's
section was added to them. ``make signoff`` on the same clone gave
``SIGNOFF PASS`` for ``tse`` (30), ``tse_eco`` (31) and ``tse_metal``
(31), with their own scripts and long runs, and was ended in the grade's
faults (run record *Clean make signoff with five verdicts*). On a clean
clone of c7c3dad, whose design and flow files are those of 3d2698f, with
an empty build folder, ``make signoff`` then gave all five verdicts in one
invocation in 2 hours 48 minutes: ``SIGNOFF PASS`` for ``tse`` (30) and
for ``tse_eco``, ``tse_metal``, ``tse_1200`` and ``tse_compact`` (31
each), with the own scripts and long runs passing at every level and the
released DEFs unchanged (run record *Clean make signoff with five verdicts
in one invocation*).

Sign-off's DRC checks 50 of the derivative's 247 windows a draw. The
default draw and seeds 1 to 24 passed with no violation and checked 205
windows together (83.0%), every window that lies less than half under
the SRAMs among them. The 42 windows that no draw reached all lie half or
more under the SRAMs, whose layout the deck does not hold (run record *DRC
draws over the derivative*, ``make compact-drc-draws``).

=====================================  =====================  =====================
figure                                 release 1.2            derivative
=====================================  =====================  =====================
die, core (um)                         191.70 x 128.52,       182.088 x 121.770,
                                       189.54 x 126.36        179.928 x 119.610
setup at SS, func                      +26.1 ps               +23.9 ps
hold at FF, func and shift             +5.1 ps                +3.8 ps
shift setup at SS                      +2,689 ps              +2,887 ps
static drop, VDD and VSS               1.60%, 0.90%           1.45%, 0.74%
power at SS                            62.3 mW                62.4 mW
idle and quarter load                  11.9%, 33.2%           9.7%, 31.9%
clk latest sink and skew               245.4, 49.1 ps         255.2, 55.4 ps
clk reference arrival, SS              210.8 ps               222.5 ps
flops gated, SLVT share                99.3%, 4.4%            99.3%, 0.3%
logic cells RVT, LVT, SLVT             from synthesis         47,996, 1, 0 (global route)
leakage at SS, sign-off                1.884 mW               1.761 mW
placed cells                           55,213                 60,339
utilization, sign-off and check        62.7%, 62.3%           72.3%, 69.7%
=====================================  =====================  =====================

The utilization figures are sign-off's (the flow's final design area,
every cell but fill with the taps, and the macros, over the core) and the
floorplan check's (cells without taps and end caps, and the macros, over
the core; on 1.2 the check reads the routed layout without fill, on the
derivative the placed DEF). The clock, gating, SLVT and ratio figures are
the own scripts'.

What the derivative leaves open is that of 1.2. The SRAM figures rest on
typical-only views, the bumps are assumed, there is no metal fill, scan
capture is not simulated, and the MTBF is an estimate for an assumed tau
and T0. Its latest clk sink is 9.8 ps later than 1.0's (physical notes,
Compact derivative), and its hold margin at FF is 3.8 ps.

1,200 MHz grade of release 1.2 (tse_1200)
-----------------------------------------

The grade is a second hard macro of the 1.2 function, built again from
synthesis with clk at 833 ps in the same outline and with the same pins
and pin order, so that it takes the place of the 1.0625 GHz macro in a
derivative's floorplan. Its RTL is the 1.2 copy, so ID reads 0x75E0_0102.
``make grade`` builds it in ``build/grade`` with the shared constraints at
``TSE_CLK_PS=833`` and ``flow/config_1200.mk``. The grade's sign-off
configuration is ``signoff/tse_1200.toml``, which includes the locked grade
limits. Its frozen table starts from the 1.2 DEF and keeps ports, pins,
pin order and outline. The 1.0, 1.1 and 1.2 DEFs still rebuild to
``runs/released_defs.sha256``.

.. image:: tse_1200_layout.png
   :width: 480
   :alt: routed layout of the 1,200 MHz grade

Routed layout of the grade (``make grade-layout-picture``, the signed-off
layout of 305b8d3), drawn as the 1.0 picture. The macros stand as in 1.0.

The grade is commit 3c6faf3. The recorded sign-off run gave ``SIGNOFF PASS
tse_1200: 30 passed`` (run record *Closure and sign-off of the 1,200 MHz
grade*). ``make release`` on a clean clone of 3c6faf3, with an empty build
folder, found the 1.0, 1.1 and 1.2 DEFs equal to their released checksums,
built the grade to the same DEF (sha256 efeb2c65...) and GDS (sha256
983d0977...) as the recorded run, and gave ``SIGNOFF PASS tse_1200: 31
passed`` under the release bars, with frozen, faults and record among them.
The own scripts and long runs passed, and the hand-off folder
``build/handoff/tse_1200-1.2`` was written in 48 minutes (run record
*Release of the 1,200 MHz grade*). It holds LEF and Liberty views at 833 ps
and a ``func.sdc`` that sets ``TSE_CLK_PS`` to 833 ahead of the shared
constraints. ``make signoff`` on the same clone then gave the four
verdicts, ``SIGNOFF PASS`` for ``tse`` (30 passed), ``tse_eco`` (31),
``tse_metal`` (31) and ``tse_1200`` (31), with the own scripts and long runs
passing at each level. It took two invocations, because the power-ratio
script's 300 s watchdog tripped on 1.0 under load and was raised to 900 s
(run record *Clean sign-off of 1.0, 1.1, 1.2 and the 1,200 MHz grade*).

=====================================  =====================  =====================
figure                                 release 1.2 (941 ps)   grade (833 ps)
=====================================  =====================  =====================
setup at SS, func                      +26.1 ps               +28.6 ps
hold at FF, func and shift             +5.1 ps                +5.7 ps
shift setup at SS                      +2,689 ps              +2,896 ps
``cor_ready`` to load select, SS       +51.3 ps               +32.4 ps
``cor_ready`` to fourth beat, SS       +124.9 ps              +34.8 ps
``cor_ready`` to STATUS enable, SS     +40.7 ps               +41.9 ps
static drop, VDD and VSS               1.60%, 0.90%           1.80%, 1.01%
power at SS                            62.3 mW                70.6 mW
idle and quarter load                  11.9%, 33.2%           9.1%, 31.5%
clk latest sink and skew               245.4, 49.1 ps         250.5, 60.5 ps
flops gated, SLVT share                99.3%, 4.4%            99.3%, 0.3%
logic cells RVT, LVT, SLVT             from synthesis         50,387, 61, 0
cell leakage at SS                     0.545 mW (placed)      0.473 mW
placed cells, utilization              55,213, 62.7%          62,740, 66.4%
=====================================  =====================  =====================

The 1.2 endpoint figures are from ``make metal-timing`` and the grade's
from ``make grade-timing``, each on the flow's extraction. The rest are
sign-off's and the own scripts' figures of each level's recorded run.

What the grade leaves open is that of 1.2. The SRAM figures rest on
typical-only views, the bumps are assumed, there is no metal fill, scan
capture is not simulated, and the MTBF is an estimate. No grade patch was
made, so the bench did not need a run at 941 ps on the grade's copy.

Release 1.2
-----------

Release 1.2 changes the result buffer so that a set finishing in the cycle
of the last beat's transfer is taken, where 1.1 dropped it, and sets the ID
word to 0x75E0_0102 (``doc/spec.rst``, ``doc/interface.rst``). It is a
metal-only change on the 1.1 layout: ten spares are rewired and 26 nets
are routed anew on M2 to M5, and every cell keeps its name, master, place
and orientation (``doc/physical.rst``, Release 1.2 metal-only change). The
change is the patches in ``metal/``, which ``make metal-source`` applies
after those of 1.1 to a copy of the checkout in ``build/metal/src``.
``make metal`` then rewires the spares of the 1.1 database by query from
register and port names and routes only the changed nets, with every other
wire held (run record *Metal-only stage of release 1.2*). The 1.2 layout has
its own sign-off configuration, ``signoff/tse_metal.toml``, whose frozen
table starts from the 1.1 layout.

Release 1.2 is commit 3286f98. ``make release`` on a clean clone of it,
with an empty build folder, rebuilt the 1.0 layout and the 1.1 ECO to their
released DEFs, ran the metal-only stage, and signed off the 1.2 layout
under the release bars: ``SIGNOFF PASS tse_metal: 31 passed``, with the
frozen, goals, faults and record checks among them. The own scripts and long
runs passed on the 1.2 copy, and the hand-off folder was written. The run
took 33 minutes (run record *Release 1.2*). ``make signoff`` on the same
clone then gave the three verdicts, ``SIGNOFF PASS tse: 30 passed``,
``SIGNOFF PASS tse_eco: 31 passed`` and ``SIGNOFF PASS tse_metal: 31
passed``, with the own scripts and long runs passing at each level on its
own copy. It took 82 minutes (run record *Clean sign-off of 1.0, 1.1 and
1.2*).

Contents
~~~~~~~~

``make release`` writes ``build/handoff/tse-1.2`` from the 1.2 layout, with
the same files as 1.0's. Its ``MANIFEST.txt`` names the commit and the
release run, whose report judged the same GDS. Pins, outline, clock tree
and every cell are those of 1.1.

Change against 1.1
~~~~~~~~~~~~~~~~~~

=====================  =======  =========================================
figure                 bound    release 1.2
=====================  =======  =========================================
cells added, removed,  0        0
resized, moved
nets rerouted          30       26, 10 of them new spare outputs
spares used                     10 (result group 6, AHB group 3, the read
                                group's buffer)
layers                 M1-M5,   M2 to M5 and V1 to V4; V5 to V8 and M6 to
                       V1-V4    M9 unchanged
=====================  =======  =========================================

The figures are from sign-off's frozen check, and the spares used from the
stage log.

.. image:: metal_change.png
   :width: 600px
   :alt: the spares used and the changed wires of release 1.2

The change on the layout (``make metal-picture``): the ten spares used in
solid blue, the unused ones as frames, the wiring of the 26 changed nets in
red, and the changed DRC windows shaded, with the result and AHB groups
enlarged on the right.

Targets
~~~~~~~

Every target of 1.0 holds on the 1.2 layout. The figures are from the
release run.

=====================================  =============================  ===========================
target                                 specification                  release 1.2
=====================================  =============================  ===========================
throughput                             at most 512 cycles a block     384
placed cells                           about 51,000                   55,213
utilization                            54% at the start               62.7%
outline                                die at most 24,638 um2         24,637.3 um2
setup, func, SS                        941 ps, 5% OCV, 28 ps          +26.1 ps
hold, func and shift, FF               8 ps uncertainty               +5.1 ps
scan shift setup, SS                   200 MHz                        +2,689 ps
the two endpoints that read            closed at SS                   load select +51.3 ps,
``cor_ready`` in the new cycle                                        STATUS gate enable +40.7 ps
clk insertion, latest sink, SS         at most 350 ps                 245.4 ps
clk skew, flops and SRAM clock pins    within 80 ps                   49.1 ps
power                                  none (an estimate)             62.3 mW
idle power                             at most 15% of full load       11.9%
quarter-load power                     at most 40% of full load       33.2%
flops behind clock gates               at least 90%                   99.3%
SLVT share                             at most 28% of cells           4.4%
static IR drop                         2% a rail                      1.60% VDD, 0.90% VSS
routing, DRC, LVS, equivalence         clean                          pass
crossings                              every crossing synchronized    pass
scan                                   16 chains, 200 MHz shift       16 chains flushed
four-state reset                       no control output unknown      pass
coverage                               90% lines and branches         99.7% and 98.7%
mutants                                26 of 30, 14 of 20 control     30 of 30, 19 of 20
ID                                     0x75E0_0102                    bench, reset check
=====================================  =============================  ===========================

Against 1.1 only the scan shift setup moved (from +2,814 ps), because bit 1
of the read data now passes two spares from ``haddr``. The clock figures,
gating, SLVT share, power ratios, scan flush and reset check are from the
own scripts on the 1.2 layout and copy. The named endpoints are from the
stage's own timing (``make metal-timing``), which reads the 1.1 layout 6 ps
worse at SS than sign-off.

What was not checked or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for 1.1 and 1.0 below still applies, but for the two ID
items of 1.1: ID is now read in the first hclk cycle after a fabric reset,
and the spares have been used. And:

- The bench's coincidence cases assume that the solver takes the same
  number of cycles for every window, and the sets they drop are the
  bench's own reading of the rule (``doc/verification.rst``, Release 1.2).
- The default DRC draw and seeds 4, 31 and 58 checked all 18 windows that
  hold a changed wire, with no violation. They ran on the same DEF in the
  working checkout, not in the release run (run record *DRC draws over the
  metal-only change*).
- The next base-layer release should put each ID release bit on its own
  tie cell (design review R-10), which is a plan only.

Release 1.1
-----------

Release 1.1 adds the read-only identification register at 0x018
(``doc/interface.rst``) by a functional ECO on the signed-off layout of
release 1.0, and places 125 spare cells so that the next fix can be made in
metal alone. The change is the patches in ``eco/``, which ``make
eco-source`` applies to a copy of the whole checkout in ``build/eco/src``.
``make eco`` then synthesizes the patched RTL and applies the change to the
routed 1.0 database (``doc/physical.rst``, Release 1.1 ECO). The ECO layout
has its own sign-off configuration, ``signoff/tse_eco.toml``, which holds
the same locked limits and modes as 1.0's and a frozen table whose start is
the 1.0 layout.

Release 1.1 is commit a0c328f. ``make release`` on a clean clone of it, with
an empty build folder, rebuilt the 1.0 layout and signed it off (``SIGNOFF
PASS tse: 30 passed``), ran the ECO stage, and signed off the ECO layout
under the release bars: ``SIGNOFF PASS tse_eco: 31 passed`` with the release
flag set and the frozen, goals, faults and record checks among them. The
own scripts and long runs passed on the patched copy, and the hand-off
folder was written. The run took 63 minutes (run record *Release
1.1*). ``make signoff`` on the same clone then gave both verdicts again,
``SIGNOFF PASS tse: 30 passed`` and ``SIGNOFF PASS tse_eco: 31 passed``, with
the own scripts and long runs passing at both levels (run record *Clean
sign-off of every level*).

Contents
~~~~~~~~

``make release`` writes the hand-off folder ``build/handoff/tse-1.1`` from
the ECO layout, with the same files as 1.0's (below). Its ``MANIFEST.txt``
names the commit and the ECO configuration's release run, whose report
judged the same GDS. The pins, their order and shapes, the outline and the
clock tree are those of 1.0, and the LEF abstract is the same as 1.0's. The
timing models differ in small steps of their tables, such as the largest
slew index at SS (302.214 ps in 1.0, 302.153 ps in 1.1), from the new
extraction.

Change against 1.0
~~~~~~~~~~~~~~~~~~

=====================  =======  =========================================
figure                 bound    release 1.1
=====================  =======  =========================================
cells moved            0        0
cells added            200      148: 23 gates of the read mux, 125 spares
cells removed          20       10 gates left without loads
nets rerouted          300      83
=====================  =======  =========================================

The bounds were set in ``doc/physical.rst`` before the recorded run, and
sign-off's goals hold them. No repair buffer was needed.

.. image:: eco_cells.png
   :width: 480px
   :alt: the ECO's new gates, spares and removed gates on the layout

The ECO on the layout (``make eco-picture``): the new gates of the read mux in
red, the ten spare groups in blue, the places of the ten removed gates in
black, over the grid of sign-off's DRC windows.

Targets
~~~~~~~

Every target of 1.0 holds on the ECO layout. The figures are from the
release run.

=====================================  =============================  ===========================
target                                 specification                  release 1.1
=====================================  =============================  ===========================
throughput                             at most 512 cycles a block     384
placed cells                           about 51,000                   55,213
utilization                            54% at the start               62.7%
outline                                die at most 24,638 um2         24,637.3 um2
setup, func, SS                        941 ps, 5% OCV, 28 ps          +26.1 ps
hold, func and shift, FF               8 ps uncertainty               +5.1 ps
scan shift setup, SS                   200 MHz                        +2,814 ps
clk insertion, latest sink, SS         at most 350 ps                 245.4 ps
clk skew, flops and SRAM clock pins    within 80 ps                   49.1 ps
power                                  none (an estimate)             62.3 mW
idle power                             at most 15% of full load       11.9%
quarter-load power                     at most 40% of full load       33.2%
flops behind clock gates               at least 90%                   99.3%
SLVT share                             at most 28% of cells           4.4%
static IR drop                         2% a rail                      1.60% VDD, 0.90% VSS
routing, DRC, LVS, equivalence         clean                          pass
crossings                              every crossing synchronized    pass
scan                                   16 chains, 200 MHz shift       16 chains flushed
four-state reset                       no control output unknown      pass
coverage                               90% lines and branches         99.7% and 98.7%
mutants                                26 of 30, 14 of 20 control     30 of 30, 19 of 20
=====================================  =============================  ===========================

The clock figures, gating, SLVT share, power ratios, scan flush and reset
check are from the own scripts on the ECO layout and the patched copy, which
leave the 125 spares out of their pass rules and count them apart.

What was not checked or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for 1.0 below still applies, and:

- DRC draws on the ECO layout, the default, seeds 1 to 25 and five more,
  checked 34 of the 37 windows that hold an ECO change, with no marker
  beyond stock. Every window that holds a new gate, a spare, a removed gate
  or changed fill was checked. The 3 left (9,0, 16,0 and 10,1) hold only
  changed wires of the ``haddr`` nets and the new read mux, over the lower
  SRAMs or in the strip along the south edge, where no draw of 63 seeds on
  1.0 fell either (run record *DRC draws over the ECO changes*, ``make
  eco-drc-windows``).
- ``hrdata`` during a write to ID is not checked, since AHB leaves it
  undefined, and ID is not read in the first hclk cycle after a fabric
  reset (``doc/verification.rst``, Release 1.1).
- The spares are placed and tied but have never been used. How a metal-only
  fix reaches them, a spare flop's clock and scan chain included, is
  described in ``doc/physical.rst`` and is untried.
- The SRAM models now power up unknown. Release 1.0 passes its bench at two
  fills and its long runs and reset check with X content, so no design fault
  was found and the ECO carries no fix for one (design review ECO-3).

Release 1.0
-----------

Release 1.0 of the transmitter skew and imbalance estimator is commit
6f43401. It is the flat ASAP7 hard macro at 941 ps with ten SRAMs and
``LANES`` = 8, signed off on the layout that this commit rebuilds.
``make release`` on a clean clone of 6f43401 with an empty build folder
rebuilt the design to GDS and its views, ran the whole sign-off under the
release bars, the own scripts, the long runs, and collected the hand-off
folder (run record *Release 1.0*). Sign-off ended in ``SIGNOFF PASS tse:
30 passed`` with the release flag set, the own scripts and the long runs
passed, and the whole run took 28 minutes. The layout is the one first
signed off at adfe717, and the rebuilt DEF is the same file. ``make
signoff`` on a clean clone of 13c6aa9 gave the same figures. In the release
run of 1.1 (a0c328f) the rebuilt 1.0 layout passed again (``SIGNOFF PASS
tse: 30 passed``, same figures), with the SRAM models that now power up
unknown and the bench at two SRAM fills.

Contents
~~~~~~~~

``make release`` writes the hand-off folder ``build/handoff/tse-1.0``. Built
views are not committed. ``MANIFEST.txt`` there gives each file's size and
sha256, the commit, and the sign-off run whose report judged the same GDS.

=====================  ========================================================
file                   view
=====================  ========================================================
``tse.gds``            layout, with the SRAMs as empty cells
``tse.lef``            abstract, blocking M1 to M9 over the outline
``tse_SS.lib``         timing model at SS (0.63 V, 100 C), written alone
``tse_TT.lib``         timing model at TT, written alone
``tse_FF.lib``         timing model at FF, written alone
``tse.v``              routed netlist
``tse.spef``           parasitics extracted from the routed layout
``func.sdc``           constraints of the functional mode
``shift.sdc``          constraints of scan shift
``integration.rst``    integration notes
``interface.rst``      ports, tap map, beat format and register map
=====================  ========================================================

The repository at the same commit holds the RTL, the reference model, the
testbench and its vectors, the constraints, the flow scripts, the sign-off
configuration (``signoff/tse.toml``) and the run records.

Targets
~~~~~~~

Every target of the specification against its figure on the released
layout. The runs are the release run (*Release 1.0*) and the clean rebuild
before it (*Clean rebuild with the outline goal and the faults*), which built
the same DEF.

=====================================  =============================  ===========================  ======================
target                                 specification                  measured                     run
=====================================  =============================  ===========================  ======================
throughput                             at most 512 cycles a block     384                          release, bench ``workload``
placed cells                           about 51,000                   55,075                       release
utilization                            54% at the start               62.6%                        release
outline                                die at most 24,638 um2         24,637.3 um2                 release, goals
setup, func, SS                        941 ps, 5% OCV, 28 ps          +26.1 ps                     release
hold, func and shift, FF               8 ps uncertainty               +5.1 ps                      release
scan shift setup, SS                   200 MHz                        +2,944 ps                    release
clk insertion, latest sink, SS         at most 350 ps, derated        245.4 ps                     release, clock report
clk skew, flops and SRAM clock pins    within 80 ps                   49.1 ps                      release, clock report
power                                  none (an estimate)             62.3 mW                      release
idle power                             at most 15% of full load       11.9%                        release, power ratios
quarter-load power                     at most 40% of full load       33.2%                        release, power ratios
flops behind clock gates               at least 90%                   99.3%                        release, clock report
SLVT share                             at most 28% of cells           4.4%                         release, clock report
static IR drop                         2% a rail                      1.60% VDD, 0.90% VSS         release
routing, DRC, LVS, equivalence         clean                          pass                         release
crossings                              every crossing synchronized    pass                         release
scan                                   16 chains, 200 MHz shift       16 chains flushed            release, scan flush
four-state reset                       no control output unknown      pass                         release, reset check
coverage                               90% lines and branches         99.7% and 98.7%              release
mutants                                26 of 30, 14 of 20 control     30 of 30, 19 of 20           release
own scripts seen to fail               one planted fault each         6 of 6 faults caught         release, faults
=====================================  =============================  ===========================  ======================

Full load is a captured block every block period (384 cycles at eight
lanes). The sign-off level is flat, so sign-off's own timing is the flat
timing. Two more mutant draws (seeds 11 and 12) killed 30 of 30 and 20 of
20, and 30 of 30 and 19 of 20 (run record *Mutant draws with seeds 11 and
12*). The long runs close a window of 2^16 blocks of full-scale content and
carry the sequence number and every status counter through its wrap, checked
against the model (``doc/verification.rst``, Long runs).

The outline was fixed from the first eight-lane netlist. At 54% utilization,
6,933 um2 of cells and 6,001 um2 of macros (8 x 361 and 2 x 1,556 um2) give
a 3:2 core of 189.54 x 126.36 um (23,953 um2) inside a die of 191.70 x
128.52 um (``doc/physical.rst``, Outline).

What was not checked or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have only typical abstract views from the kit. Their timing is a
  typical view derated by 10%, their power is the specification's 3 and
  5 mW, and they are empty cells in the GDS. Paths through them, the power
  and the drop are estimates.
- The static drop rests on an assumed bump array (``doc/physical.rst``, Grid
  and IR drop). The chip's own array needs a new run.
- DRC runs on a draw of 52 of the die's 260 windows of 10 um, and its
  report names none of them. The windows of each draw were read from the
  window files that it writes (``make drc-draws``,
  ``scripts/drc_windows.py``). The release run's draw and 63 further draws
  with seeds 1 to 63 checked 240 of the 260 windows (92%) together, with no
  marker beyond those of stock blocks (run record *DRC draws over the die*).
  The 20 windows that no draw reached lie over the SRAMs and at two east
  corners, where few signal wires run. At the rate of the last draws they
  would take some 150 more.
- The block carries no metal fill, and no density rule was run. Fill and an
  extraction after it are left to the chip.
- Only scan shift is simulated. Capture, and test patterns, are not.
- The synchronizers' mean time between failures is an estimate from an
  assumed tau and T0, since the Liberty gives no metastability constants
  (``doc/integration.rst``).
- Sign-off compares the final netlist with the synthesized one and with the
  RTL with ``scan_en`` low, leaving out the scan outputs. In the comparison
  with the RTL, 1,466 of the 35,917 compare points rest on 20,000 random
  cycles rather than a proof.
- The long runs and the own scripts run at ``LANES`` = 8 only. The bench at
  2 and 4 lanes runs the main checks.
- Two mutants survive, each explained in ``doc/verification.rst`` (Mutants)
  as unable to change an output from a legal start: the solver's content
  latch condition and the solver's word address condition.

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at 44df42a, and a later RTL change needs a reason from a
report, a review or a failing test. The last changes before the freeze are
among the departures below. 1c0c34b gave CTRL writes a wait state, e7d7332
and 422f8a6 split the square and the moment trees into two stages, and
44df42a set ``LANES`` = 8.

=============================================  =================================================================
departure                                      reason
=============================================  =================================================================
``LANES`` = 8, not 4                           trial synthesis: eight lanes come nearest 51,000 placed cells
                                               (run record *Trial synthesis at each lane count*)
the moment trees and the 12x12 square take     placed timing missed by 37.0 ps on the P_neg tree and 3.7 ps on
two stages, not one                            the square (run record *Pipelined moment trees and split
                                               squares*)
SRAM clock pins stay on their own SLVT gates   hung on the register tree after it was built, the SRAMs were
beside the macros                              clocked 100 ps after the flops and the latest sink reached
                                               368 ps (run record *SRAM clocks on the tree*)
clock nets get double spacing, not double      the router cannot keep a double width on M6 and M7 of this kit
width                                          (run record *First route to GDS*)
CTRL writes take one wait state                in the synthesis path report ``hwdata`` to ``hreadyout`` missed
                                               hclk by 9 ps with the layout derate, and the bench saw
                                               ``hreadyout`` follow ``hwdata`` within a cycle
gain and phase come from windows of            skew cannot be seen in the moments of independent content
independent content, skew from windows of      (design review DR-15, ``doc/spec.rst``, Solver)
diagonal training content
a whole-block tap every 256 cycles yields a    at 8 lanes the block period is 384 cycles, and a start-of-block
block every 512 cycles                         then comes only on a multiple of 256; 384 needs a start-of-block
                                               at re-arm
=============================================  =================================================================

Rebuilding
----------

``make release`` on a clean clone rebuilds everything from committed files
and needs the installed ``signoff`` command and the tools of
``tools/README.rst``. ``RELEASE`` names the hand-off folder. For 1.2 it
rebuilds the 1.0 layout and the 1.1 ECO and checks their DEFs
against the released checksums (``runs/released_defs.sha256``), runs the
metal-only stage, signs off the 1.2 layout under the release bars, runs the
own scripts and long runs on the 1.2 copy, and writes
``build/handoff/tse-1.2`` with its manifest.
