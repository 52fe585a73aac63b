ID register bench
=================

Release 1.1 adds the read-only ID register at 0x018 by a functional ECO on
the locked 1.0 RTL (``eco/id_register.patch``). The bench change is a patch
of its own (``eco/tb_id_register.patch``), which leaves ``tb/`` at 1.0:

- ``registers`` reads ID right after reset, after writes of all ones and of
  zero to it, and again after its traffic. Each read must return
  0x75E0_0101 with OKAY and no wait state, and each write OKAY with no wait.
- ``registers`` also reads 14 unmapped words at the start and after its
  traffic, which must read 0 with OKAY and no wait: 0x01C to 0x028, 0x03C,
  the seven words that differ from ID in one of bits 5 to 11 (0x038 to
  0x818), 0x7FC and 0xFFC.
- ``workload`` reads ID once more after its traffic.

Every ID read prints its value on a line of its own.

Both patches were applied to a copy of the checkout under ``build/``, and
the tb patch alone to a second copy that keeps the 1.0 RTL. Each copy has
its own configuration, a copy of ``signoff/tse_eco.toml`` with the design and
the macro models pointing into that copy. ``$B`` is the scratch folder::

  python3 scripts/eco_source.py --root . --out $B/src --design $B/design.json \
      eco/id_register.patch eco/tb_id_register.patch
  python3 scripts/eco_source.py --root . --out $B/src10 --design $B/design10.json \
      eco/tb_id_register.patch
  signoff run $B/id11.toml -j 3 --only design,bench --out $B/signoff_id11
  signoff run $B/id10.toml -j 3 --only design,bench --out $B/signoff_id10
  signoff run $B/id11.toml -j 3 --only coverage,mutants --out $B/signoff_id11_cm

Patched RTL
-----------

All ten runs passed, and the design check passed 14 of 14 items (10 runs,
no reach into the design, no DPI). The runs took 2.3 s of simulation::

  PASS  bench        14 of 14 items passed, 99 s

  registers:  ID 0x75e00101 after reset
              ID 0x75e00101 after a write to it
              ID 0x75e00101 after a write of zero
              ID 0x75e00101 after traffic
              BENCH PASS
  workload:   ID 0x75e00101 after traffic
              BENCH PASS

1.0 RTL
-------

The same bench fails on the 1.0 RTL in both runs that read ID, and the
other eight pass::

  FAIL  bench        12 of 14 items passed, 90 s
        fail run/test=workload: BENCH FAIL: 1 errors, after: ERROR 109475.3 ns cycle 116339:
             ID reads 00000000 after traffic, expected 75e00101
        fail run/test=registers: BENCH FAIL: 4 errors, after: ERROR 35.3 ns cycle 38:
             ID reads 00000000 after reset, expected 75e00101
  SIGNOFF FAIL id10 (not signed off): 1 passed; failed: bench

The registers log shows ``ID 0x00000000`` before each of its four errors.

Coverage and mutants
--------------------

==================  ===============================  ==============================
figure              1.0 RTL, 1.0 bench (release)     patched RTL and bench (copy)
==================  ===============================  ==============================
lines               99.659% (584 of 586)             99.66% (586 of 588)
branches            98.658% (294 of 298)             98.662% (295 of 299)
mutants, all        30 of 30 (1 set aside)           29 of 30
mutants, control    19 of 20                         19 of 20
==================  ===============================  ==============================

The two new lines and the ID branch of the read data are covered. What is
left uncovered is the same four solver branches as in the release.

No mutant of the default draw falls in the new logic. The three drawn in
the AHB slave (the CTRL reset value, ``addr_q`` and the read-done wait) are
caught by the same runs as in the release. Two mutants survive:

- 94 (control) is the solver's content latch, which also survives in the
  release run and cannot change an output from a legal start.
- 18 (all) holds the capture SRAM's ``scan_en`` at 0 in its read enable.
  The release run sets it aside as a change to a RAM's pins while idle, but
  in the copy that analysis finds a counterexample and keeps it a
  survivor. A third copy, with the 1.0 RTL and the 1.0 bench and no patch,
  gave the same 29 of 30 with the same survivor (``--only mutants``, 370 s).
  The cause is not the copy: the configurations of these copy runs held no
  scan enable at 0, and the rule that sets 18 aside needs that hold
  (``runs/24_mutant_18.rst``).

Open
----

- The ID word during a write response is not checked, because AHB leaves
  ``hrdata`` undefined then. A mutant that loads ID on a write would
  survive.
- ID is not read in the first hclk cycle after a fabric reset.
- Only design, bench, coverage and mutants ran on the copy. Gate-level
  runs, equivalence and the layout of the ECO were not checked here.
