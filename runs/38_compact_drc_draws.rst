DRC draws over the derivative
=============================

Sign-off's ``drc`` check runs the deck on a draw of 50 of the
derivative's 247 windows (19 columns of 9.584 um and 13 rows of 9.367 um
over the 182.088 x 121.770 um die); ``--seed N`` draws others. The release
run checked only the default draw. ``make compact-drc-draws`` runs the
default draw and seeds 1 to 24 on the derivative's layout, one ``--only
drc`` run each with its own output folder, and ``make compact-drc-windows``
maps the windows that the draws checked together
(``scripts/drc_windows.py``). The draws ran in two rounds: the default
draw and seeds 1 to 8 (02:05 to 03:14), then seeds 9 to 24 (03:24 to
05:16, with ``COMPACT_DRC_RUN`` naming the new seeds).

The layout was the derivative built from c7c3dad in an emptied build
folder, with the DEF of the recorded run (sha256
f87d2141...). The 25 runs were niced and limited to 8 cores, since the
clean clone's ``make signoff`` ran beside them (run record *Clean make
signoff with five verdicts in one invocation*).

Results
-------

Every draw passed, with no violation in a judged rule. Each report has the
same notes; those of the default draw::

  PASS  drc          3 of 3 items passed, 351 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
          note: 61426 markers lie in 17 rules that stock blocks break too, and are not judged

=======  ========  ================================
draw     run (s)   windows checked so far, of 247
=======  ========  ================================
default  351       50
seed 1   317       87
seed 2   325       113
seed 3   346       133
seed 4   805       148
seed 5   396       156
seed 6   334       168
seed 7   357       174
seed 8   634       175
seed 9   404       179
seed 10  407       183
seed 11  403       187
seed 12  689       190
seed 13  326       193
seed 14  350       195
seed 15  327       197
seed 16  390       197
seed 17  645       199
seed 18  328       201
seed 19  319       202
seed 20  313       202
seed 21  339       202
seed 22  383       203
seed 23  309       205
seed 24  284       205
=======  ========  ================================

The run times vary with the load of the clean clone's sign-off, which ran
until 04:42. After the first nine draws the map was::

  9 draws checked 175 of 247 windows (70.9%)
  unchecked windows with 50% to 100% under macros: 61
  unchecked windows with 0% to 50% under macros: 11
  checked windows with half or more under macros: 19
  unchecked with less than half under macros: (115.0,0.0) (105.4,9.4) (47.9,46.8) (67.1,46.8) (124.6,46.8) (134.2,46.8) (38.3,103.0) (105.4,103.0) (38.3,112.4) (76.7,112.4) (105.4,112.4)

The second round reached all eleven windows that lie less than half under
the SRAMs. The map after all 25 draws, of the windows checked (``#``) and
not (``.``), north row first, from ``make compact-drc-windows``, with the
share of each unchecked window that the SRAM LEFs cover::

  25 draws checked 205 of 247 windows (83.0%)
  ..########.##....##
  #.########.##...###
  #.########.###..###
  ##########.###.#.##
  .#########.###..###
  ###################
  ###################
  ###################
  #########..########
  ..#######..##.#####
  #########..########
  ..#######..###..###
  #########..###..###
  unchecked windows with 50% to 100% under macros: 42
  unchecked windows with 0% to 50% under macros: 0
  checked windows with half or more under macros: 38

Windows are named by their south-west corner in um. Every window that
lies less than half under the SRAMs has been checked by at least one draw,
with no violation. The 42 windows that no draw reached all lie half or
more under SRAMs, whose layout the deck does not hold (it checks their
LEF pins and the routing over them). The draws reach such windows as
well (38 checked windows are half or more under macros), so nothing in
the draw excludes them, but the last seeds added few: seeds 19 to 24
added three windows together.

Checks of the script
--------------------

The macro share was seen to fail on a bad input: given the standard-cell
LEF instead of the SRAM LEFs, the script stops with ``drc_windows: the
macro LEFs give no block with a SIZE`` and exit 1. Given the 1.0 DEF with
the derivative's draw, it stops with ``default does not state its windows
out of 260``.

The window and picture scripts now share one LEF size reader. The former
reader of ``scripts/eco_windows.py`` kept the last macro's name across
files, so the site at the head of the next LEF gave ``XOR2xp5`` of the L
and R libraries a width of 0.054 um instead of 0.486 um. No cell of that
kind is among the ECO's changed cells (``eco_cells.rpt`` holds none), so
the ECO windows of run record *DRC draws over the ECO changes* stand; the
reader now takes a SIZE only between a MACRO line and its END. The sizes
of all 636 cells of the three libraries are otherwise equal to the old
reader's. The compact layout picture drawn with the new reader is equal,
byte for byte, to the committed one. ``scripts/eco_windows.py`` itself
was not run again, since the ECO draws were not in this build.
