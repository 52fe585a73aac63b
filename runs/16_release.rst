Release 1.0
===========

``make release`` ran on a clean clone of 6f43401 with an empty build folder.
It rebuilt the design from synthesis to GDS and its views, ran the whole
sign-off with ``--release`` (nothing may be open), the own scripts and the
long runs, and wrote the hand-off folder ``build/handoff/tse-1.0``. It took
28 minutes (1,679 s) and exited with status 0. The rebuilt DEF is the same
file as in the clean rebuild before it (sha256 5ca2a8b2...).

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 576 s
  PASS  faults       6 of 6 items passed, 424 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and
                    148 hclk cycles after resets of 4 cycles, from unknown flops
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), standard cells
                     at SS 13.63 mW full, 4.52 mW quarter, 1.62 mW idle
  clk   sinks  11481  latest  245.4 ps  mean  229.6 ps  earliest  196.3 ps  skew  49.1 ps
  flops 11562, behind clock gates 11481 (99.3%)
  cells 55075, SLVT 2427 (4.4%)
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED
  window: PASS in 4 s
  wrap: PASS in 32 s
  handoff: 11 files in build/handoff/tse-1.0, commit 6f43401, sign-off PASS

The report's verdict is PASS with the release flag set. The figures equal
those of the clean rebuild: setup +26.1 ps at SS, hold +5.1 ps at FF, shift
setup +2,944 ps, 55,075 placed cells, die 24,637.3 um2, 62.3 mW, static drop
1.60% on VDD, 0 router and DRC violations, 99.7% lines and 98.7% branches
covered, 30 of 30 and 19 of 20 mutants killed.

The manifest names the GDS that the release run judged::

  commit     6f434018e6af989b0a26a757842dbbd937cad636
  sign-off   tse PASS (release bars), signoff 1.6d
  layout     GDS sha256 4cfde50d840b3fbc97d3db6560264e158eb1b84056ad983f88888c57a10bef27

The GDS checksum differs from one build to the next, because the stream
carries its date, so ``make handoff`` accepts only the report of a run on the
same build. It was seen to refuse a report of another build and a report
that did not pass.

What was not run: DRC on every window (the release run drew the default 52
of 260; the further draws are in run record *DRC draws over the die*).
