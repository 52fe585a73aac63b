DRC draws over the die
======================

Sign-off's drc checks a draw of 52 of the die's 260 windows. The die of
191.70 x 128.52 um is cut into 20 columns of 9.585 um and 13 rows of
9.886 um. The report states how many windows a draw checked but names none
of them, so we read each window from the GDS that the draw writes for it
(``drc/windowN.gds`` in the run's folder, holding every shape that touches
the window and a 0.6 um margin). ``scripts/drc_windows.py`` takes the tile
that nearly all of a file's shapes touch, and fails if no tile holds 95% of
them, if a draw has fewer files than windows, or if its report has no
passing drc check. It was seen to fail on a draw with one window file
removed and on a report without a drc check.

All draws ran on the signed-off layout (DEF sha256 5ca2a8b2..., the same file
in every rebuild since adfe717), with
``signoff run signoff/tse.toml --only drc --seed N`` and an output folder of
their own (``make drc-draws``), one at a time or three side by side. Each
took 3 to 14 minutes.

Results
-------

Every draw passed, with no marker beyond the rules that stock blocks also
break: 0 drc violations, and 58,757 to 62,986 stock markers in 16 to 18 such
rules per draw, which sign-off does not judge.

========================  =======  ===========================
draws                     windows  windows checked together
========================  =======  ===========================
default (release run)     52       52
seeds 1 to 3              156      135
seeds 4 to 9              312      202
seeds 10 to 16            364      212
========================  =======  ===========================

The map of the windows checked by the default draw and seeds 1 to 16, north
at the top and west at the left (``#`` checked, ``.`` not)::

  ..########.###...#..
  #.########.###...##.
  #.########.###..####
  #.########.###...###
  ###############.####
  .###################
  .###################
  ####################
  ##############.#.###
  ..#######..#####.###
  #########..####.####
  ..#######..###...###
  #########..####..##.

Unchecked windows
-----------------

The 48 windows that no draw reached lie in three places: over the west
capture column (x 0 to 19 um), over the east capture column (x 86 to 105 um)
and over the two moment tables (x 134 to 163 um), plus four at the east
corners. Over the macros only the SRAM grid and a few M5 to M7 signal wires
run, and the draws keep returning to the windows dense with signal wiring,
so a window over a macro came up in only a few of the draws. The stacked gap
of the west column and most pin edges facing the lane street were checked,
while the stacked gap of the east column (y 22.7 to 23.0 um) and the tables'
west edges at y 10 to 40 and 89 to 128 um were not.

We did not run a DRC of our own on the unchecked windows, since sign-off's
drc is the check of record and a second deck would be a copy of it. The
coverage stands as above and is listed as not checked in the release notes.
