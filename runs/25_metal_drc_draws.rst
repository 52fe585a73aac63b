DRC draws over the metal-only change
====================================

Release 1.2 changes only wires and vias of the 1.1 layout: 10 spares are
rewired and 26 nets are routed anew, 10 of them new spare outputs. We list
the windows of sign-off's DRC grid that hold a changed wire and check each
with sign-off's drc draws on the 1.2 layout. The grid is the one of "DRC
draws over the die" (20 columns of 9.585 um, 13 rows of 9.886 um), and a
window is named by its column and row, counted from 0 at the south-west
corner.

The 1.2 layout is the metal-only stage's final result (DEF sha256
946ddb22..., GDS sha256 ab43cb77...), which the release run rebuilt to the
same DEF. It is compared with the 1.1 layout (DEF sha256 886e4443...). A
first set of the same four draws ran on the stage's second-last layout, in
which the AHB spares took the ID load net directly. The draws below were
run again on the final layout.

.. image:: ../doc/metal_change.png

The picture (``make metal-picture``) shows the used spares as solid blue
squares and the unused ones as pale frames, each drawn at least 2 um wide,
and the whole routing of the 26 changed nets in red, over the SRAMs and the
window grid. Windows that hold a changed wire are shaded. The two framed
areas, the result group and the AHB group, are drawn again at 2.5 times on
the right.

Changed windows
---------------

``scripts/eco_windows.py --metal-only`` compares the two DEFs with no cell
report. Every component, fill and spares included, must have the same
master, place and orientation in both, and the vias, pins, blockages and
supply nets must not differ. A window holds a change when it is touched by a
wire, via or patch that is in one DEF's routing of a net and not in the
other's, widened by 0.05 um. With ``--nets`` the nets whose routing differs
must be exactly those of the stage's list (``metal_nets.txt``). The cells
whose pins moved between nets are named for each changed window, but mark
no window themselves, because their layout is unchanged.

It finds the 26 listed nets, 16 rerouted and 10 new, which agrees with the
26 ``nets_rerouted`` of sign-off's frozen check. The changed wires are on
M2 to M5 and the changed vias on V1 to V4, as the plan of the change
allows. The read group's spare buffer takes the ID load net
(``eco_net9024``) among the high ID bits' gates, and its new output
(``metal_id_no_load``) runs about 35 um south to the AHB group, along the
east side of the lower moment table.

18 of the 260 windows hold a change. Each was checked by a draw on the 1.2
layout. The first draw to check a window is taken in the order default,
seed 4, seed 31, seed 58.

=======  =====  =====  ==============================================  =========  =====
window   x um   y um   holds                                           first      draws
                                                                       checked
=======  =====  =====  ==============================================  =========  =====
17,0     162.9  0.0    1 new net (ID bit 0 at ``hrdata_q[0]``)         seed 4     1
18,0     172.5  0.0    2 rerouted, 2 new nets (ID bits 0 and 1 at      seed 31    1
                       ``hrdata_q[0]`` and ``[1]``)
17,1     162.9  9.9    3 used spares (ahb), 3 rerouted, 4 new nets     seed 58    1
18,1     172.5  9.9    2 rerouted, 2 new nets (ID bits 0 and 1)        seed 58    1
17,2     162.9  19.8   1 new net (``metal_id_no_load``)                default    1
18,2     172.5  19.8   1 rerouted, 1 new net (take, at a clock gate    seed 31    1
                       of the fourth beat)
19,2     182.1  19.8   3 rerouted, 1 new net (beat select)             default    3
17,3     162.9  29.7   1 new net (``metal_id_no_load``)                seed 31    1
18,3     172.5  29.7   1 new net (take)                                seed 4     1
19,3     182.1  29.7   6 used spares (result), 8 rerouted, 6 new nets  default    2
17,4     162.9  39.5   1 rerouted, 1 new net (``eco_net9024``,         seed 4     2
                       ``metal_id_no_load``)
18,4     172.5  39.5   4 rerouted, 1 new net (drop gate input)         seed 4     2
19,4     182.1  39.5   10 rerouted, 3 new nets (beat selects,          default    3
                       ``cor_valid`` port buffer)
15,5     143.8  49.4   1 rerouted net (``eco_net9024``)                seed 4     1
16,5     153.4  49.4   1 rerouted net (``eco_net9024``)                seed 4     2
17,5     162.9  49.4   1 used spare (read), 2 rerouted, 1 new net      default    1
                       (``eco_net9024``, ``spare_read_low``)
18,5     172.5  49.4   1 rerouted net (the old beat select branch)     default    2
19,5     182.1  49.4   4 rerouted, 1 new net (beat select)             seed 31    1
=======  =====  =====  ==============================================  =========  =====

Choice of seeds
---------------

The default draw checks 6 of the 18 windows. A draw's windows depend on its
seed alone: the default draw and seeds 4, 31 and 58 checked the same 52
windows on the 1.2 layout as on the 1.0 layout in "DRC draws over the die".
We therefore took the smallest set of seeds that covers the other 12
windows in the 64 mapped draws of the 1.0 layout (seeds 4, 31 and 58,
checking 6, 6 and 3 of them), and ran those. The seeds of the 1.1 record
would not have served as well: the default draw and seeds 1 to 25, 26,
27, 36, 37 and 42 on the 1.0 layout also cover all 18, but with 31 draws.
``METAL_DRC_SEEDS`` in ``scripts/metal.mk`` holds 4, 31 and 58.

Draws
-----

The draws ran one at a time on the final 1.2 layout (``make
metal-drc-draws``), while other sign-off runs shared the machine. The first
set ran so::

  nice -n 10 signoff run signoff/tse_metal.toml --only drc -D flow=build/flow \
      --out build/signoff/metal_drc/default
  nice -n 10 signoff run signoff/tse_metal.toml --only drc --seed N -D flow=build/flow \
      --out build/signoff/metal_drc/seedN
  make metal-drc-windows

Every draw passed all three items of the drc check (the GDS's wires and
cells against the database, and the deck) with 0 violations. The stock
markers, which sign-off does not judge, are in the table::

  PASS  drc          3 of 3 items passed, 342 s
        note: the deck ran on 52 of the die's 260 windows; --seed draws others
        note: 61536 markers lie in 18 rules that stock blocks break too, and are not judged

=======  ===========  ===============  ===========  ==========  ===============
draw     violations   stock markers    stock rules  time (s)    changed windows
                                                                checked together
=======  ===========  ===============  ===========  ==========  ===============
default  0            61,536           18           342         6
seed 4   0            58,970           18           591         12
seed 31  0            61,339           18           221         16
seed 58  0            62,278           17           254         18
=======  ===========  ===============  ===========  ==========  ===============

The map then gives::

  nets rerouted 16, new 10, together 26
  the 26 nets of build/metal/results/metal_nets.txt are the nets that differ
  18 of 260 windows hold a change; 4 draws
  18 of 18 changed windows checked

Failures on bad inputs
----------------------

The metal-only mode was seen to fail on four bad inputs, each with exit
status 1:

- the default draw alone, which leaves 12 changed windows unchecked
  (``unchecked: 17,0 18,0 17,1 18,1 18,2 17,3 18,3 17,4 18,4 15,5 16,5
  19,5``),
- a 1.2 DEF with ``spare_result_xor2_0`` moved by one site (0.054 um),
  on which it stops with ``spare_result_xor2_0 differs between the DEFs,
  which a metal-only change must not do``,
- a list of changed nets without ``net4045``, on which it stops with
  ``not listed net4045``,
- the 1.0 and 1.1 DEFs, a change that adds cells and fill, on which it
  stops at the first fill cell that differs.

The 1.1 mode is unchanged. Run again on the 1.0 and 1.1 DEFs with the 1.1
cell report and the default draw and seeds 1 to 25 of the 1.1 layout, it
prints the same window map as it did for "DRC draws over the ECO changes",
line for line, and exits 1 on the same eight windows.

Unchecked windows
-----------------

None. 11 of the 18 windows were checked by one draw only. We did not run
more seeds, because every window that holds a changed wire has been
checked once by sign-off's drc with 0 violations.
