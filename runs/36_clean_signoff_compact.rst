Clean make signoff with five verdicts
=====================================

``make signoff`` ran on the release clone of 3d2698f (run record *Release
of the compact derivative*), started at 19:20 right after the release, to
give the verdicts of all five levels in one invocation (review finding
R-16). It signs off each level in turn with the own scripts and long runs
on that level's copy: 1.0, the 1.1 ECO, the 1.2 metal-only layout, the
1,200 MHz grade and the compact derivative. The layouts were those that the
release had built; none was rebuilt.

Each level takes 45 to 55 minutes on this machine (the sign-off run about
38 minutes of it, the own scripts and long runs the rest), so the five
take about four and a half hours. The invocation was still running when
this work had to land, and the stop that lands it ends the run. What it
had given by then:

::

  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels

The own scripts (scan flush, reset check, power ratios, clock report,
floorplan check) and both long runs passed at each of these three levels.
The grade's sign-off run had passed every check up to ``goals`` and was
running its faults at 22:47; the derivative's was not started.

The verdicts not listed were not reached, so R-16 is still open: the five
verdicts in one invocation have not been shown. The derivative's own
verdict under the release bars is in the release run.
