DRC draws over the ECO changes
==============================

The release 1.1 ECO changes the layout in a few places only. We list the
windows of sign-off's DRC grid that hold a change and check them with
sign-off's drc draws on the ECO layout. The grid is the one of "DRC draws
over the die": 20 columns of 9.585 um and 13 rows of 9.886 um. A window is
named by its column and row, counted from 0 at the south-west corner.

The ECO layout is a copy of the ECO stage's results (DEF sha256
886e4443...). It is compared with the 1.0 layout (DEF sha256 5ca2a8b2...).

.. image:: ../doc/eco_cells.png

The picture (``make eco-picture``) shows the new gates in red, the spares in
blue and the sites of the removed gates as black frames, each drawn at least
2 um wide, over the SRAMs and the window grid.

Changed windows
---------------

``scripts/eco_windows.py`` reads both DEFs, the ECO's cell report and the
cells' LEF sizes. A window holds a change when the box of one of these
touches it:

- the 23 new functional gates and the 125 spares at their ECO places, and
  the 10 removed gates at their 1.0 places,
- the fill cells that were taken out or put back around them (78 added, 148
  removed and 47 with another fill master at the same place),
- every wire, via and patch that is in one DEF's routing of a net and not in
  the other's, widened by 0.05 um, for every net whose routing differs and
  every new net.

A cell that differs between the DEFs, is not fill and is not in the cell
report stops the script. So does any difference in the vias, pins,
blockages or supply nets, which the ECO must not change, and a report
whose counts do not match its lists. The script then maps the windows of
each draw with ``scripts/drc_windows.py`` and exits 1 if a changed window
was not checked.
It was seen to fail on four bad inputs:

- the default draw alone, which leaves 30 changed windows unchecked,
- a cell report without one of the removed gates, on which it stops at that
  gate,
- an ECO DEF with one M7 wire in window 0,12 shortened by 0.108 um, which
  it finds as an 84th rerouted net and a 38th changed window, unchecked,
- an ECO DEF with one pin moved by 0.216 um, on which it stops at the pins.

It finds 60 rerouted nets and 23 new ones (13 nets of the new gates and the
10 tie-low nets of the spares), 83 together. The 80 ``nets_rerouted`` of
sign-off's frozen check were measured on an earlier ECO run (DEF sha256
3b916111...), on which the script also finds 80 (57 rerouted and 23
new). The frozen check run again on this layout gives 83, so the figures
agree when new nets count as rerouted. The DEF of this layout writes one M5 segment of ``haddr[2]``
from its other end, so the script compares segments without direction.
Without that it counts 84.

37 of the 260 windows hold a change. Nets count once for each window in
which they have a changed element.

=======  =====  =====  =====================================================  =========  =====
window   x um   y um   holds                                                  first      draws
                                                                              checked
=======  =====  =====  =====================================================  =========  =====
8,0      76.7   0.0    4 nets                                                 default    5
9,0      86.3   0.0    5 nets                                                 never      0
10,0     95.8   0.0    5 nets                                                 never      0
11,0     105.4  0.0    8 new gates, 27 fill, 21 nets                          seed 1     6
12,0     115.0  0.0    4 fill, 11 nets                                        seed 13    3
13,0     124.6  0.0    12 nets                                                seed 13    3
14,0     134.2  0.0    8 nets                                                 seed 9     1
15,0     143.8  0.0    7 nets                                                 never      0
16,0     153.4  0.0    7 nets                                                 never      0
17,0     162.9  0.0    3 new gates, 8 fill, 23 nets                           seed 4     4
18,0     172.5  0.0    2 new gates, 2 removed, 7 fill, 19 nets                seed 13    1
8,1      76.7   9.9    1 net                                                  seed 7     3
9,1      86.3   9.9    1 net                                                  never      0
10,1     95.8   9.9    1 net                                                  never      0
11,1     105.4  9.9    1 net                                                  seed 11    2
15,1     143.8  9.9    1 net                                                  never      0
17,1     162.9  9.9    13 spares (ahb), 17 fill, 3 nets                       seed 11    3
18,1     172.5  9.9    6 fill, 2 nets                                         seed 1     4
15,2     143.8  19.8   1 net                                                  seed 17    1
17,2     162.9  19.8   2 nets                                                 default    7
18,2     172.5  19.8   1 net                                                  seed 8     5
15,3     143.8  29.7   1 net                                                  seed 6     1
17,3     162.9  29.7   2 nets                                                 seed 10    4
18,3     172.5  29.7   5 spares (solver_s), 8 fill, 2 nets                    seed 2     7
19,3     182.1  29.7   22 spares (result, solver_s), 41 fill, 4 nets          default    9
15,4     143.8  39.5   3 nets                                                 seed 2     4
16,4     153.4  39.5   2 nets                                                 never      0
17,4     162.9  39.5   1 new gate, 1 removed, 1 fill, 6 nets                  seed 3     4
18,4     172.5  39.5   25 spares (status, window), 29 fill, 4 nets            seed 4     6
10,5     95.8   49.4   12 spares (capture), 11 fill, 3 nets                   seed 5     3
11,5     105.4  49.4   3 spares (capture), 11 fill, 3 nets                    default    10
15,5     143.8  49.4   2 new gates, 12 spares (port), 23 fill, 8 nets         seed 2     9
16,5     153.4  49.4   3 new gates, 2 removed, 1 spare (port), 11 fill,       seed 1     10
                       9 nets
17,5     162.9  49.4   5 new gates, 5 removed, 12 spares (read), 40 fill,     default    9
                       13 nets
4,6      38.3   59.3   8 spares (reader), 7 fill, 1 net                       seed 4     8
5,6      47.9   59.3   8 spares (reader), 23 fill, 1 net                      default    11
18,8     172.5  79.1   12 spares (solver_n), 16 fill, 1 net                   default    4
=======  =====  =====  =====================================================  =========  =====

Draws
-----

The draws ran one at a time on the ECO layout, while other sign-off runs
shared the machine::

  nice -n 10 signoff run signoff/tse_eco.toml --only drc -D eco=build/eco3 \
      --out build/signoff/eco_drc/default
  nice -n 10 signoff run signoff/tse_eco.toml --only drc -D eco=build/eco3 \
      --seed N --out build/signoff/eco_drc/seedN

  $PYTHON_EXE scripts/eco_windows.py --release build/flow/results/6_final.def \
      --eco build/eco3/results/6_final.def --cells build/eco3/reports/eco_cells.rpt \
      --lef ... --json build/signoff/eco_drc/eco_windows.json \
      build/signoff/eco_drc/default build/signoff/eco_drc/seed1 ... seed25

Every draw passed all three items of the drc check (the GDS's wires and
cells against the database, and the deck) with 0 violations. The stock
markers, which sign-off does not judge, are in the table. Each draw took
168 to 364 s::

  PASS  drc          3 of 3 items passed, 215 s
        note: the deck ran on 52 of the die's 260 windows; --seed draws others
        note: 61536 markers lie in 18 rules that stock blocks break too, and are not judged

==============  ===============  =============  ==========================
draws           stock markers    stock rules    changed windows checked
                                                together
==============  ===============  =============  ==========================
default         61,536           18             7
seeds 1 to 5    58,972-62,806    17-18          18
seeds 6 to 10   59,249-62,661    17-18          23
seeds 11 to 15  58,776-62,998    17-18          28
seeds 16 to 20  57,289-61,406    17-18          29
seeds 21 to 25  56,842-62,483    17-18          29
==============  ===============  =============  ==========================

The default draw and 25 seeded draws checked 29 of the 37 changed windows.
The last eight seeds added none, and the 25 draws allowed were spent. The
script exits 1 on this set and names the eight windows below.

Unchecked windows
-----------------

The eight windows that no draw reached hold wires only, no cell and no fill.
Seven lie over an SRAM and the 1.1 um strip between it and the south edge
of the die, and one over the north edge of an SRAM:

- 9,0 and 10,0 hold five nets, four of them driven by ``haddr`` input
  buffers. Their changed M2 and M4 wires lie in the south strip, and their
  M6 wires run over the lower SRAM of the east capture column. In all five
  the ECO shortened a wire.
- 9,1 and 10,1 hold one M6 wire of ``net174`` (``haddr``) over the same
  SRAM.
- 15,0 and 16,0 hold six nets of ``haddr`` input buffers and the new net
  ``eco_net9026``, with M6 and M7 wires over the lower moment table and M2
  to M6 wires in the south strip.
- 15,1 holds one M7 wire of ``eco_net9026`` over the lower moment table.
- 16,4 holds two nets on M4 to M6 at the north edge of the lower moment
  table, partly over it and partly in the rows above.

These windows are the ones that "DRC draws over the die" found the draws
reach least, since the draws keep returning to windows dense with signal
wiring. On the 1.0 layout the same seeds drew the same windows in 24 of
these 25 draws (seed 7 differed in one window). There, seeds 26, 27, 36,
37 and 42 drew 10,0, 16,4, 15,0, 9,1 and 15,1, and none of the 63 seeded
draws drew 9,0, 10,1 and 16,0.

Further seeds
-------------

Those five seeds then ran on the ECO layout (``make eco-drc-draws`` now
runs the default draw, seeds 1 to 25 and these five, and ``make
eco-drc-windows`` maps them). Each passed with 0 violations:

=====  ===============  ===========  ==================================
seed   stock markers    stock rules  changed windows first checked
=====  ===============  ===========  ==================================
26     60,995           18           15,0
27     60,166           17           16,4
36     60,543           18           10,0
37     62,087           18           9,1
42     62,557           17           15,1
=====  ===============  ===========  ==================================

The map then gives 34 of the 37 changed windows checked::

  34 of 37 changed windows checked
  unchecked: 9,0 16,0 10,1

The three windows left hold wires only: five nets of ``haddr`` input
buffers in 9,0 (M2 and M4 in the south strip, M6 over the east capture
column's lower SRAM), six such nets and ``eco_net9026`` in 16,0 (the south
strip and the lower moment table), and one M6 wire of ``net174`` over the
same SRAM in 10,1. No draw of 63 seeds on the 1.0 layout reached them
either. We did not run a DRC of our own on these windows, because sign-off's
drc is the check of record. They stay listed as not checked, and ``make
eco-drc-windows`` exits 1 while they are.
