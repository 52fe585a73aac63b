Clean sign-off of every level
=============================

``make signoff`` ran on the clone of a0c328f right after its release run
(``runs/21_release_1_1.rst``), so the 1.0 layout, the ECO layout and their
views were already built and were not rebuilt. It signed off the 1.0 layout,
ran its own scripts and long runs, then signed off the ECO layout with its
own configuration (without the release bars) and ran the own scripts and
long runs on the patched copy. It exited with status 0 after 55 minutes
(3,312 s).

::

  PASS  faults       6 of 6 items passed, 406 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       7 of 7 items passed, 168 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       6 of 6 items passed, 494 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own scripts and long runs passed at both levels, with the figures of the
release run: scan flush of 16 chains and 11,562 flops (5 spare flops apart
on the ECO layout), the reset check, power ratios of 11.9% idle and 33.2%
quarter load, the clock report and the floorplan check, and the long runs
``window`` and ``wrap``.

Not run here: a rebuild from an empty build folder, which the release run
before it did on the same clone, and DRC beyond each run's default draw.
