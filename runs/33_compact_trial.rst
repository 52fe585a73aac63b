Trial of the compact derivative at placement
============================================

The compact derivative is the 1.2 RTL laid out again at 941 ps in a die of
3,372 sites by 451 rows (182.088 x 121.770 um, 22,172.9 um2). Synthesis in
RVT gave 52,800 cells of 7,934.6 um2 (64.8% netlist utilization with the
macros). Each trial placed it with scan flops, clock gates, 5% OCV and 28 ps
of setup uncertainty, on the derivative's own floorplan (``make
compact-trial``). Densities are cell area over the area of the rows in each
column, from the floorplan check on the DEF after global placement, and
timing is setup slack at SS on placement parasitics, in ps. The trials ran
before the derivative's settings were committed, each in a build folder of
its own with its settings on the make command line. The last is committed
in 3d2698f as ``flow/config_compact.mk``, and ``make compact-trial`` gives
its figures again.

First trial: the plan's widths
------------------------------

Street 66.0 um and merge column 23.6 um (east 23.6 um), with 1.0's
placement density of 0.58, which the placer raised to 0.64 because the
free area asked for more::

  COLUMNS  column                 x from    to  cells um2  rows um2  density
  COLUMNS  positive capture gap     1.08   17.80        300       465    64.4%
  COLUMNS  lane street             17.80   83.75       4721      7490    63.0%
  COLUMNS  negative capture gap    83.75  100.47        303       465    65.3%
  COLUMNS  merge and control      100.47  124.09       1489      2413    61.7%
  COLUMNS  between the tables     124.09  157.34        464       709    65.5%
  COLUMNS  east                   157.34  181.01       1666      2617    63.7%
  FAIL lane street density on its placeable rows 63.0% is under 60%

The placer fills every column to about its one target density, so the
street misses 1.0's rule. Placed timing was +27.7 ps, with one lane
multiply at -10.9 ps before sizing and +43.6 ps after.

Second trial: a wider street alone
----------------------------------

The columns were sized from the first trial's cells (physical notes,
Compact derivative): street 71.0 um, merge 20.9 um, east 21.3 um. With a
uniform density of 0.72 the wider street drew in more cells (5,243 um2) and
reached 64.8% on its rows. A uniform density cannot hold one column below
the rest.

Third trial: a partial blockage over the street
-----------------------------------------------

A partial blockage over the street (``create_blockage -max_density``) at
58% with a density of 0.72 left too little free area: the placer raised
its target to 0.84, put the street at 48% and the other columns at 81 to
86%, and the detailed placer stopped, finding utilization over 100%,
because it counts a partial blockage as a full one. The placer caps the
street at the blockage's open share times its target, so the blockage must be
80% at a target of 0.73 for a 58% street, and it must go before
legalization. ``flow/compact_global_place.tcl`` now removes it after global
placement. With 80% at 0.73::

  COLUMNS  positive capture gap     1.08   17.80        339       465    72.8%
  COLUMNS  lane street             17.80   88.78       4626      8091    57.2%
  COLUMNS  negative capture gap    88.78  105.50        339       465    72.9%
  COLUMNS  merge and control      105.50  126.41       1452      2090    69.5%
  COLUMNS  between the tables     126.41  159.66        528       709    74.4%
  COLUMNS  east                   159.66  181.01       1682      2339    71.9%
  PASS lane street density on its placeable rows 57.2% is under 60%

After detailed placement, sizing and the threshold step the street stood
at 57.4% and the other columns at 70.0 to 73.9%, with 69.7% placed
utilization by the floorplan check. A variant at 78% of 0.74 gave 56.4%
in the street and 70.3 to 75.5% elsewhere, for +33.3 ps; the committed
settings are the 80% trial, with more slack (+39.2 ps).

Paths by class
--------------

::

  PATH CLASSES placement                       after sizing and thresholds
    class                    worst ps  under 0   worst ps  under 0
    ports                       > 100        0      > 100        0
    SRAM read into merge         61.7        0       61.7        0
    lane multiplies              49.7        0       49.7        0
    lane squares, sums           -2.9        1       39.2        0
    moment trees                 43.5        0       94.9        0
    48-bit accumulate           > 100        0      > 100        0
    solver                      -36.5        5       68.9        0
    control and AHB             > 100        0      > 100        0

Sizing closed the solver and the one square. The threshold step found no
failing endpoint (``THRESHOLDS place pass 1 R to L: 0 endpoints under 0
ps, 0 cells moved``). Placed timing at SS was +39.2 ps, within 5% of the
period (47 ps) as the plan asks. Cell leakage at SS was 0.426 mW, against
0.545 mW on the 1.0 placement.

Global route and congestion
---------------------------

On global routes after repair, setup was +12.7 ps and hold +7.0 ps. The
router left 43 gcell edges over the adjusted capacity by 44 tracks, all
with free tracks. ``make compact-congestion`` routes the design again with
the flow's layers and adjustment and keeps any overflow to show it. Its
overflow table and the use by region (mean and highest bin, and bins over
capacity)::

  Layer   Usage (%)   Max H / Max V / Total Overflow
  M2      45.04%      1 / 0 / 12
  M3      40.87%      0 / 1 / 1
  M4      35.52%      2 / 0 / 18
  M5      19.02%      1 / 0 / 5
  M6      27.37%      7 / 0 / 472
  M7       3.41%      0 / 0 / 0

  region                   all layers             M6
  lane street              62.4%, 100%, 0         50.6%, 100%, 0
  over the negative macros 90.5%, 100%, 0         56.8%, 100%, 0
  positive capture gap     60.5%, 88.2%, 0        47.3%, 100%, 0
  negative capture gap     71.1%, 91.2%, 0        55.5%, 100%, 0
  merge and control        66.5%, 105.9%, 22      57.6%, 144.4%, 43
  between the tables       89.9%, 106.1%, 10      88.6%, 177.8%, 151
  east                     60.7%, 91.7%, 0        48.6%, 137.5%, 10

The capture gaps, which carried 506 nets in 1.0, are not a bottleneck:
no bin is over capacity, and M6 is about half used there. The street's
figures are those of 1.0 (61% on all layers, 51% on M6). The busiest place
is M6 between the tables, where table reads, merge writes and the solver
meet, as in 1.0. The flow's own global route left that overflow with free
tracks, and detailed routing ended with no violation (run record *Sign-off
of the compact derivative*), so the floorplan went on unchanged.
