Metal-only stage of release 1.2
===============================

``make metal`` rewires spares of the 1.1 layout so that the result buffer
takes a set in the cycle of the last beat's transfer and ID reads
0x75E0_0102 (``doc/physical.rst``, Release 1.2 metal-only change). Every
other net is held as special wiring while the changed nets are routed, so
only those nets can differ. The routed netlist of each version below was
compared with the 1.2 RTL, and the last one is equivalent (``EQUIVALENT``,
exit 0, 10 macros compared at their pins, ``scan_en`` held at 0).

Timing is from ``make metal-timing`` on the stage's own extraction, one
mode a session. It reads the 1.1 layout 6 ps worse at SS than sign-off
does (+20.1 ps against +26.1 ps).

Attempts
--------

The first version mapped the RTL directly: the beat select (new set or
shifted beat) became !v | s & r & z, on the AO21 of the result group, and
drove the three inverter branches of the valid flop's buffer tree and nine
select pins of its buffer branch. ``cor_ready`` arrives at 709 ps at SS,
and the AO21 (140 ps into 13 loads) and the tree's three weak stages took
the select to the beat registers 337 ps late::

  470.0  706.2 ^ input external delay
  140.1  915.4 ^ spare_result_ao21_0/Y (AO21x1_ASAP7_75t_R)
  141.3 1056.7 v rebuffer3484/Y (INVx1_ASAP7_75t_R)
  132.9 1189.6 ^ rebuffer3488/Y (INVx2_ASAP7_75t_R)
  115.4 1305.0 ^ rebuffer3495/Y (BUFx3_ASAP7_75t_R)
         -336.9   slack (VIOLATED)

The second version takes ``cor_ready`` off the select. The first three
beats are clocked only on a load or a transfer, and in a clocked cycle with
v and z set a transfer is under way, so s alone tells the new set from the
shift: the select is !v | s & z. ``cor_ready`` then reaches only take (the
fourth beat's clock gates and the valid flop) and the drop event. The
select met with +64.8 ps and the STATUS gate enable with +34.3 ps. Two
faults remained:

- ``cor_valid`` missed its output budget by 66 ps. Its port buffer sat on
  one of the moved inverter branches, so it carried the complement of the
  select, which is also the wrong function. The stage now treats a port's
  buffer as a leaf of the tree, and the port takes v from a spare inverter
  of its own.
- A path from ``cor_ready`` through take into the count's next state missed
  by 9.3 ps. Take or a transfer equals the old load (s & !v) or a transfer,
  so the old load gate stays and keeps enabling the first three beats and
  the count. Take drives only the fourth beat's two clock gates, and the
  valid flop's next-state gate reads !s in place of !load in its term with
  r. No design gate is left without loads.

The third version met timing with the same worst slack as 1.1. Its first
sign-off run (``build/signoff/tse_metal``, 29 checks passed) failed
electrical alone::

  fail slew/func/SS: 10 pins over; worst spare_ahb_nand2_0/B 0.3715 ns (at most 0.32)

The ID load net (``eco_net9024``, a NAND2x1) feeds the high ID bits about
35 um north of the AHB group. With the group's two spares on it, its route
grew from 25 um to 61 um. The spare buffer of the read group stands among
those loads, so it now takes the net and drives the two AHB spares. The
next run of electrical and slack on that layout passed (13 of 13 and 36
of 36 items).

Result
------

======================================  =========  =========
figure (stage timing)                   1.1        1.2
======================================  =========  =========
func setup, SS                          +20.1 ps   +20.1 ps
func hold, FF                           +5.7 ps    +5.7 ps
shift setup, SS                         +2795 ps   +2664 ps
load select (beat registers' D), SS     n/a        +51.3 ps
fourth beat's clock gates, SS           n/a        +124.9 ps
STATUS unit gate enable, SS             n/a        +40.7 ps
load select, FF hold                    n/a        +78.5 ps
STATUS unit gate enable, FF hold        n/a        +76.7 ps
spares used                             0          10
pins moved                              0          49
nets changed (10 new)                   0          26
router violations                       0          0
======================================  =========  =========

The STATUS gate enable path, with its 65 ps of clock-gate setup::

  470.0  706.5 v input external delay
   35.0  805.2 ^ _056296_/Y (INVx1_ASAP7_75t_R)
   39.6  844.8 v spare_result_nor2_1/Y (NOR2x1_ASAP7_75t_R)
   39.0  883.8 ^ spare_result_nor2_0/Y (NOR2x1_ASAP7_75t_R)
   46.9  930.7 ^ _055915_/Y (AO21x1_ASAP7_75t_R)
   31.4  962.1 ^ _055916_/Y (OR4x1_ASAP7_75t_R)
  -65.1 1002.8   library setup time
          40.7   slack (MET)

The stage builds the same DEF twice (sha256 946ddb22...). The routing of
the changed nets takes 4 s, with 0 router violations and 0 antenna
violations. The registered forms of the plan were not needed.
