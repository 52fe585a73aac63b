Six verdicts and the release of 1.3
===================================

Both runs used clean clones of 9ef6045 (the layout of d4c22a1 with its
documents) with empty build folders and 8 threads a flow, each clone in
its own folder beside the checkout.

make signoff
------------

``make signoff`` ran once, from 16:32 to 19:29:40 (2 hours 57 minutes), with exit status
0. Each level's layout was built, signed off, and followed by its own
scripts and both long runs on that level's copy of the sources; after the
1.3 level came the metal-only ID edit and its checks. The six verdicts,
with the time at which each report was written::

  16:54  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  17:21  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels
  17:51  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels
  18:22  SIGNOFF PASS tse_1200: 31 passed; not applicable: antenna, rebuilt, levels
  18:47  SIGNOFF PASS tse_compact: 31 passed; not applicable: antenna, rebuilt, levels
  19:12  SIGNOFF PASS tse_power: 31 passed; not applicable: antenna, rebuilt, levels

The 1.3 level's record check compared its figures with the rows of the
recorded run (run record *Release 1.3 with the ID rows: delay cells for
hold, sign-off and the metal-only ID edit*) and passed.

At each level the scan flush (16 chains, 11,562 flops, flushed at 200 MHz
in 1,658 shift cycles), the reset check, the clock report and the
floorplan check passed, and both long runs (``window`` and ``wrap``)
passed. The power ratios::

  tse, tse_eco, tse_metal  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ... 13.63 mW full, 4.52 mW quarter, 1.62 mW idle
  tse_1200                 POWER RATIOS PASS: idle/full 9.1% (limit 15%), quarter/full 31.5% (limit 40%), ... 15.80 mW full, 4.97 mW quarter, 1.43 mW idle
  tse_compact              POWER RATIOS PASS: idle/full 9.7% (limit 15%), quarter/full 31.9% (limit 40%), ... 13.72 mW full, 4.38 mW quarter, 1.33 mW idle
  tse_power                quarter: 3.969 mW of standard-cell power, bound 4.070 mW
                           full: 13.166 mW of standard-cell power, bound 13.630 mW
                           idle: 0.933 mW of standard-cell power, bound 1.620 mW
                           POWER RATIOS PASS: idle/full 7.1% (limit 15%), quarter/full 30.1% (limit 40%), ...

``make power-timing`` gave func setup +17.7 ps at SS and hold +5.0 ps at
FF, shift setup +2,935.7 ps and hold +5.0 ps. ``make power-id-read``:
``ID READ PASS: ID reads 0x75E00103``. The ID edit on a copy::

  ID EDIT: release number 0x0103 to 0x0104
  ID EDIT: 3 nets to route
  ID EDIT: 67365 nets held
  ID EDIT: 0 router violations
  ID COMPARE PASS: only M1, V1, M2 changed
  ID COMPARE FAIL          (id-compare-fault: a wire moved to M3, as it must)
  ID READ PASS: ID reads 0x75E00104 after 0 wait cycles, from 6_final.v
  ID READ FAIL: ID reads 0x75e00103 ...   (the 1.3 netlist, as it must)

Sign-off's frozen, routing, drc and lvs checks on the edited copy, and the
further drc draw over its one changed window::

  PASS  frozen       20 of 20 items passed, 121 s
  PASS  lvs          7 of 7 items passed, 161 s
  PASS  drc          3 of 3 items passed, 351 s
  PASS  routing      6 of 6 items passed, 388 s
  SIGNOFF PARTIAL tse_power_id (not signed off): 4 passed; not run: ...
  1 of 260 windows hold a change; 2 draws
  15,5    143.77-153.36  49.43- 59.32           3           0           6  seed2
  1 of 1 changed windows checked

make release
------------

``make release`` ran on a second clone of 9ef6045, from 19:20 to
19:47:05 (26 minutes), with exit status 0. Its builds had been made in
that clone beforehand (``make final eco metal grade compact power``),
while the first clone's levels were signed off, so the recipe found them
current; its sign-off run started after the first clone's last whole run
had ended. It checked the five released DEFs::

  build/flow/results/6_final.def: OK
  build/eco/results/6_final.def: OK
  build/metal/results/6_final.def: OK
  build/grade/results/6_final.def: OK
  build/compact/results/6_final.def: OK

The 1.3 DEF came out as in the recorded run (sha256 57c4dfaa...), and
sign-off under the release bars passed every applicable check, the record
check comparing its figures with the recorded rows::

  PASS  faults       6 of 6 items passed, 388 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse_power: 31 passed; not applicable: antenna, rebuilt, levels

Then ``make power-timing`` (func +17.7 ps setup at SS, +5.0 ps hold at FF;
shift +2,935.7 and +5.0 ps), ``make power-targets`` (scan flush, reset
check, clock report and floorplan check passed; 13.166, 3.969 and
0.933 mW at full load, quarter load and idle against the bounds of 13.63,
4.07 and 1.62 mW), both long runs (``window: PASS``, ``wrap: PASS``) and
``make power-id-read`` (``ID READ PASS: ID reads 0x75E00103``).

The hand-off folder ``build/handoff/tse-1.3`` holds 11 files with their
checksums in ``MANIFEST.txt``, which names commit 9ef6045, the release
run's verdict (``tse_power PASS (release bars)``) and the GDS that it
judged (sha256 aac4a3de...): the GDS, the LEF, Liberty at SS, TT and FF,
the netlist, the SPEF, both SDC files and the integration and interface
notes.

1.3's DEF is now listed in ``runs/released_defs.sha256``.

Not run
-------

- ``make release-compact`` (review finding R-17) was not run from this
  commit, so the derivative's hand-off folder still holds the integration
  notes of 3d2698f.
- CI was not part of these runs. ``.ci/run`` on a separate clean clone of
  37f3865 (this record's commit before this line), with an empty home,
  passed in 665 s with four placements and their early checks.
