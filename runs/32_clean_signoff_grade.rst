Clean sign-off of 1.0, 1.1, 1.2 and the 1,200 MHz grade
=======================================================

``make signoff`` ran on the release clone of 3c6faf3 (run record *Release
of the 1,200 MHz grade*), whose build folder held the release's layouts, on
6 threads. Its sign-off of 1.0 passed::

  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The next step, the own scripts on the 1.0 layout, failed after 2,643 s::

  POWER RATIOS FAIL: the power analysis ran past 300 s

The power analysis of the power-ratio script takes about 260 s on an idle
machine, and a CI run on another clone shared the machine. Its watchdog was
raised to 900 s (aaec940), the clone was moved to that commit, and the rest
of the recipe ran from that step on, in the recipe's order and with its
commands (``make targets`` for 1.0, long runs, then the ECO, the 1.2 and
the grade levels, each with its sign-off, own scripts and long runs). No
layout was rebuilt, since the change touches no stage's inputs.

The continuation gave the other three verdicts::

  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS tse_1200: 31 passed; not applicable: antenna, rebuilt, levels

The own scripts passed at every level: scan flush, reset check, power
ratios (11.9% and 33.2% at 941 ps on 1.0, 1.1 and 1.2; 9.1% and 31.5% at
833 ps on the grade), clock report and floorplan check. The long runs
passed at every level. ``make metal-timing`` and ``make grade-timing``
named the ``cor_ready`` endpoints with the figures of the release runs.

The four verdicts therefore come from one clone and one build, but from
two invocations: the 1.0 sign-off at 3c6faf3 and the rest at aaec940,
which differs only in the power-ratio watchdog and a document.
