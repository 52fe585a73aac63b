Mutant 18 on a copy of the checkout
===================================

Mutant 18 of the default draw holds ``scan_en`` at 0 in the chip enable of
the first capture SRAM, so that ``ce & ~scan_en`` in
``rtl/tse_sram_128x64.sv`` (line 26) becomes ``ce``. It differs from the
design only while ``scan_en`` is high. No bench run raises ``scan_en``, so
all twelve runs pass with the mutant on. Sign-off then sets it aside by
rule, because the change can show only through a clock gate's test pin,
which the ``[[inserted]]`` table holds at 0. The release runs of 1.0 and
1.1 and the recorded ECO run set it aside. In the copy runs of the ID
register bench it survived instead (29 of 30), and that record put the
survivor down to where the copy stands.

Cause
-----

The verdict rests on the scan hold of the configuration
(``hold = { scan_en = 0 }``), and neither on the bench nor on any path.

- The log of mutant 18 is the same in every run below. Each run passes,
  and the last one, ``extremes``, ends with 560,319 clk cycles, 496 table
  words and BENCH PASS.
- The bench reads its vectors from ``tests/cases`` under the working
  folder, which is the checkout's root in every run. The copy's own
  ``tests/cases`` and the ``data`` entry of its design description are not
  read.
- Mutant 18 was set aside on the 1.1 copy with its paths written as
  ``build/r12/eco/src/...`` and as ``../../var/cache/tse-build/r12/eco/src/...``,
  on the copy that ``make eco-source`` keeps in ``build/eco``, on the 1.0
  sources of 8baf7ab (the SRAM models and ten runs of that time), and on a
  clone of the checkout at another root.
- A configuration that differs from the ECO configuration only by lacking
  the ``[[inserted]]`` table gives exactly the figures of the copy runs:
  29 of 30 and 19 of 20, survivors 18 and 94, three proved equivalent.

The copy runs were made with hand-made copies of the ECO configuration,
which were not kept. The scan hold is the only input that we found to
change this mutant's verdict, so we take it that those copies lacked the
table.

Fix
---

There is nothing to change in the bench, its vectors or
``scripts/eco_source.py``, since none of them decides the verdict. Every
configuration in ``signoff/`` holds ``scan_en`` at 0. A copy must be signed
off through one of them, with its scan hold, and not through a
configuration written for the occasion.

Runs
----

The copy was made with ``make eco-source ECO_BUILD=/var/cache/tse-build/r12/eco``,
which writes ``../../var/cache/...`` paths. A second design description of
the same copy uses ``build/r12/...`` paths. The configurations are copies of
``signoff/tse_eco.toml`` with ``design`` and ``eco`` pointed at the copy.
Each run was one at a time, with three cores (four for ``r12_in``)::

  signoff run build/r12/r12_in.toml -j 4 --only mutants --out build/signoff/r12_in
  signoff run build/r12/r12_out.toml -j 3 --only mutants --out build/signoff/r12_out
  signoff run build/r12/old10.toml -j 3 --only mutants --out build/signoff/r12_old10
  signoff run build/r12/noscan.toml -j 3 --only mutants --out build/signoff/r12_noscan
  signoff run signoff/tse_eco.toml -j 3 --only mutants --out build/signoff/r12_eco
  signoff run signoff/tse.toml -j 3 --only mutants --out build/signoff/r12_clone

The last one ran in the clone, with the output folder given in full.

==============  ======================================  =========  ========  ========
run             sources and configuration               mutant 18  all       control
==============  ======================================  =========  ========  ========
``tse_eco``     ``build/eco``, ECO (recorded run)       set aside  30 of 30  19 of 20
``r12_eco``     ``build/eco``, ECO                      set aside  30 of 30  19 of 20
``r12_in``      copy, ``build/r12/...`` paths           set aside  30 of 30  19 of 20
``r12_out``     copy, ``../../var/cache/...`` paths     set aside  30 of 30  19 of 20
``r12_old10``   8baf7ab, 1.0 RTL and bench              set aside  30 of 30  19 of 20
``r12_clone``   clone of 17dafa7, ``signoff/tse.toml``  set aside  30 of 30  19 of 20
``r12_noscan``  copy, no ``[[inserted]]``               survived   29 of 30  19 of 20
==============  ======================================  =========  ========  ========

The runs with the scan hold print::

  note: all: set aside by rule, without proof, and redrawn: 18. Each changes only
        a RAM's idle pins, unused reads or order of words, or scan mode
  note: survivor 94 (control): ../../var/cache/tse-build/r12/eco/src/rtl/tse_solver.sv:172:
        u_solver.start inverted as the condition of 'if (start) begin', in the logic
        of u_solver.content_q

and the run without it::

  PASS  mutants      2 of 2 items passed, 438 s
        note: survivor 18 (all): ../../var/cache/tse-build/r12/eco/src/rtl/tse_sram_128x64.sv:26:
              g_capture_sram[0].u_sram.scan_en stuck at 0 in '~scan_en', in the logic
              of g_capture_sram[0].u_sram.rd
        note: survivor 94 (control): ...

Open
----

- The configurations of the earlier copy runs are gone, so their missing
  scan hold is inferred from the figures and was not seen.
- The verification notes (release 1.1, what was not checked) and the record
  of the ID register bench still say that the survivor follows from where
  the copy stands.
- ``signoff/tse_eco.toml`` names its design description as
  ``build/eco/design.json``. With ``$eco/design.json`` instead, one
  ``-D eco=...`` would point the whole configuration at another copy, and no
  configuration would have to be written for one. It was left as it is.
- A copy's bench reads the checkout's ``tests/cases``. No patch touches
  them today, but a patch that changed the vectors would not reach a
  copy's runs.
