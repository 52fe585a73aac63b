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
took 3 to 14 minutes, 3 to 4 when run alone. The windows of seeds 42 to 63
were mapped one draw at a time and joined with those of the earlier draws.

Results
-------

Every draw passed, with no marker beyond the rules that stock blocks also
break: 0 drc violations, and 56,833 to 63,595 stock markers in 16 to 18 such
rules per draw, which sign-off does not judge.

=================================  ==============  ===========================
draws                              windows drawn   windows checked together
=================================  ==============  ===========================
default (clean rebuild, release)   52              52
and seeds 1 to 3                   208             135
and seeds 4 to 9                   520             190
and seeds 10 to 16                 884             212
and seeds 17 to 26                 1,404           218
and seeds 27 to 33                 1,768           223
and seeds 34 to 41                 2,184           229
and seeds 42 to 49                 2,600           235
and seeds 50 to 63                 3,328           240
=================================  ==============  ===========================

The default draw and 63 seeded draws checked 240 of the 260 windows (92%).
The map, north at the top and west at the left (``#`` checked, ``.`` not)::

  ..########.###...##.
  #.########.###.#####
  ###############.####
  ##############.#####
  ####################
  ####################
  ####################
  ####################
  ####################
  ..#######.##########
  ##########.#########
  ##########.#########
  #########.######.##.

Unchecked windows
-----------------

The 20 windows that no draw reached lie over the west capture column
(x 0 to 19 um, five), the east capture column (x 86 to 105 um, six) and the
two moment tables (x 134 to 163 um, seven), and two at the east corners.
Over the macros only the SRAM grid and a few M5 to M7 signal wires run, and
the draws keep returning to the windows dense with signal wiring. The last
22 draws added 11 windows, about one in fifty of the remaining windows a
draw, so checking the last 20 this way would take some 150 more draws,
about 9 hours of the machine.

- Checked: the tables' pin edges (x 131 um) over their whole height, both
  stacked gaps of the west column and the upper one of the east column, the
  west half of the east column's lower gap (y 22.7 to 23.0 um), and both
  capture columns' pin edges (x 17.8 and 87.9 um) except at y 30 to 40 and
  109 to 128 um on the west column and y 0 to 10 and 30 to 40 um on the east
  column.
- Not checked: the east half of the east column's lower gap, those stretches
  of the pin edges, and parts of the interior of every macro column.

We did not run a DRC of our own on the unchecked windows, since sign-off's
drc is the check of record and a second deck would be a copy of it. The
coverage stands as above and is listed as not checked in the README and the
release notes.
