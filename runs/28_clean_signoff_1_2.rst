Clean sign-off of 1.0, 1.1 and 1.2
==================================

``make signoff`` ran on the clone of 3286f98 that the release run had built
(run record *Release 1.2*), so it reused that build and rebuilt nothing. It
signs off the three levels in turn, each with its own scripts and long runs
on its own copy: the 1.0 layout, the 1.1 ECO layout on the 1.1 copy, and
the 1.2 metal-only layout on the 1.2 copy. It took 82 minutes and exited 0::

  SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tse_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS tse_metal: 31 passed; not applicable: antenna, rebuilt, levels

At each level the own scripts passed, and so did both long runs
(``window`` and ``wrap``)::

  SCAN FLUSH PASS: 16 chains, 11562 flops, 91 to 765 a chain, flushed at 200 MHz in 1658 shift cycles
  RESET CHECK PASS: cor_valid, hreadyout, hresp, STATUS and the counters known for 400 clk and 148 hclk cycles after resets of 4 cycles, from unknown flops
  POWER RATIOS PASS: idle/full 11.9% (limit 15%), quarter/full 33.2% (limit 40%), ...
  CLOCK REPORT PASS
  FLOORPLAN CHECK PASSED

The three configurations ran one after the other, never two at once. The
record check of each compared its figures with ``runs/signoff.csv`` and
passed. The figures equal those of the release runs of each level, so the
table of *Release 1.2* stands for 1.1 and 1.2.

``make signoff`` at this commit did not yet run ``make metal-timing``. The
named endpoints in the release records come from that target on the same
DEF in the working checkout.
