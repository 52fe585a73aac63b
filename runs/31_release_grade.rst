Release of the 1,200 MHz grade
==============================

``make release`` ran on a clean clone of 3c6faf3 with an empty build
folder, on 6 threads, and ended with exit status 0 after 2,883 s (48 min).

It rebuilt the 1.0 layout, the 1.1 ECO and the 1.2 metal-only change and
checked them against the released checksums::

  build/flow/results/6_final.def: OK
  build/eco/results/6_final.def: OK
  build/metal/results/6_final.def: OK

It then built the grade. Its DEF (sha256 efeb2c65...) and GDS (sha256
983d0977...) equal those of the recorded sign-off run, which was built in
the working checkout. Sign-off under the release bars::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS tse_1200: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals the recorded run's: setup +28.6 ps at SS and hold
+5.7 ps at FF in both modes, shift setup +2,896 ps, static drop 1.80% on VDD
and 1.01% on VSS, 70.6 mW, 62,740 placed cells at 66.4%, clk reference
arrival 215.6 ps and skew at the registers 28.6 ps, port skew 15.1 ps,
coverage 99.7% and 98.7%, mutants 30 of 30 and 19 of 20, and no DRC or
router violation.

The own scripts passed on the grade's copy and layout::

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and 148 hclk cycles after resets of 4 cycles, from unknown flops
  POWER RATIOS PASS: idle/full 9.1% (limit 15%), quarter/full 31.5% (limit 40%), standard cells at SS 15.80 mW full, 4.97 mW quarter, 1.43 mW idle, from gate-level activity in 350 s
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED

The long runs passed at 941 ps, and the hand-off folder was written::

  handoff: 11 files in build/handoff/tse_1200-1.2, commit 3c6faf3, sign-off PASS

Its manifest names the release report and the GDS that it judged. The
folder's ``func.sdc`` sets ``TSE_CLK_PS`` to 833 ahead of the shared
constraints, and its Liberty views were written at 833 ps, one corner a
session.
