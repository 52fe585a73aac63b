Clean make signoff with five verdicts in one invocation
=======================================================

``make signoff`` ran once on a clean clone of c7c3dad, whose design and
flow files are those of the derivative's commit 3d2698f (the commits
between them change documents and the layout picture only), with an empty build folder, 8
threads a flow. It started at 01:54:24 and ended at 04:42:17 with exit
status 0, in 2 hours 48 minutes. This closes review finding R-16: the
earlier run on the release clone of 3d2698f was ended after three
verdicts (run record *Clean make signoff with five verdicts*).

The recipe built each layout from synthesis and signed off each level in
turn, each followed by its own scripts and the two long runs on that
level's copy of the sources. The five verdicts, with the time at which
each report was written::

  02:19  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  02:52  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels
  03:32  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels
  04:07  SIGNOFF PASS tse_1200: 31 passed; not applicable: antenna, rebuilt, levels
  04:36  SIGNOFF PASS tse_compact: 31 passed; not applicable: antenna, rebuilt, levels

The figures line of each report gives the slacks of the released
layouts: setup at SS +26.1 ps and hold at FF +5.1 ps for ``tse``,
``tse_eco`` and ``tse_metal`` alike, +28.6 and +5.7 ps for the grade at
833 ps, and +23.9 and +3.8 ps for the derivative, whose die is 22,173 um2. The derivative's checks, in the order
the report gives them::

  PASS  frozen       2 of 2 items passed, 163 s
  PASS  lvs          7 of 7 items passed, 238 s
  PASS  drc          3 of 3 items passed, 690 s
  PASS  ir           2 of 2 items passed, 788 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       6 of 6 items passed, 480 s
  PASS  record       16 of 16 items passed, 0 s

The other 22 applicable checks of the derivative passed as well (lock,
placement, grid, size, structure, crossings, design, electrical,
parasitics, slack, corners, equiv, bench, macros, clocks, constrained,
exceptions, sdc, coverage, power, routing, gatesim, rtl, mutants).

The own scripts passed at every level. At each of the five, the scan flush
(16 chains, 11,562 flops, flushed at 200 MHz in 1,658 shift cycles), the
reset check, the clock report and the floorplan check passed. The power
ratios from gate-level activity at each level's period::

  tse, tse_eco, tse_metal  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%)
  tse_1200                 POWER RATIOS PASS: idle/full 9.1% (limit 15%), quarter/full 31.5% (limit 40%)
  tse_compact              POWER RATIOS PASS: idle/full 9.7% (limit 15%), quarter/full 31.9% (limit 40%)

Both long runs (``window``, 50,432,516 clk cycles, and ``wrap``) printed
``LONG PASS`` at each level. After the run the 1.0, 1.1, 1.2 and grade
DEFs of the clone matched ``runs/released_defs.sha256`` (four ``OK``), and
the derivative's DEF was that of its recorded and released runs (sha256
f87d2141...).

From 02:05 to the end, DRC draws on the derivative (the default draw,
then seeds 1 to 24) ran beside it on another checkout, niced and on 8
cores (run record *DRC draws over the derivative*), so the machine held up
to about 20 runnable threads on 15 cores at times. The levels took 25 to
40 minutes each in this run, against 45 to 55 minutes in the run on the
release clone.
