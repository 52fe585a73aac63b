Integration notes
=================

The estimator is a flat ASAP7 hard macro of 191.70 x 128.52 um with one
supply pair, two asynchronous clocks and ten SRAMs. It was signed off at
941 ps on the layout of adfe717 (run record *Whole sign-off passes*), and
every figure in these notes is from that layout. Where a figure comes from
another run on it, the run is named beside the figure.

Release 1.1 is an ECO on that layout. It keeps the ports, pins, outline,
clock tree and the place of every 1.0 cell, and the figures of these notes
hold for it as well: insertion, skew, port budgets and static drop came out
the same in its sign-off (run record *ECO of release 1.1 and its first
sign-off*). Software tells the releases apart by the ID register at 0x018,
which reads 0x75E0_0101 in 1.1 and zero in 1.0 (``doc/interface.rst``).

Hand-off
--------

``make release`` writes ``build/handoff/tse-1.1`` from the ECO layout, and
``make handoff`` collects the views of the 1.0 layout. Each folder holds the
views of its signed-off layout, with a manifest of sizes, checksums, the
commit and the sign-off run that judged the GDS.

==========================  =================================================
view                        file in the hand-off folder
==========================  =================================================
layout                      ``tse.gds``
abstract                    ``tse.lef``
timing, per corner          ``tse_SS.lib``, ``tse_TT.lib``, ``tse_FF.lib``
netlist                     ``tse.v``
parasitics                  ``tse.spef``
constraints                 ``func.sdc``, ``shift.sdc``
notes                       ``integration.rst``, ``interface.rst``
==========================  =================================================

The constraints are the files of ``constraints/``. The flow's own
``6_final.sdc`` drops the hold exceptions between the clocks after the clock
tree, so that the flow repairs hold on those paths, and is not the block's
constraint set. The timing models hold the tree's own latency, so the chip's
timer sees the insertion below in every clock-to-output and setup arc.

The abstract blocks every layer from M1 to M9 over the whole outline, so
nothing of the chip is routed across the block.

The SRAM views are the kit's abstract fakeram models. The kit has no layout
for them, so they are empty cells in the GDS, and their timing is a typical
view derated by 10%. Every figure that rests on them is an estimate.

Clocks
------

``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous and enter at
mid-south on M5. Both must run whenever their reset is asserted, because
every flop resets synchronously.

We ran ``scripts/clock_report.tcl`` on the routed DEF and extracted
parasitics of adfe717's layout, once at SS and once with ``TSE_CORNER=FF``.
A sink is the clock pin of a flop or an SRAM. There are 11,481 clk sinks
(10 of them SRAMs) and 91 hclk sinks. Arrivals count from the clock edge at
the input of the BUFx4 driver that the constraints put on each clock pin,
which accounts for about 21 ps at SS. Cell and net delays on the clock paths
take the constraints' derates, 1.05 late and 0.95 early.

======  ======  ============  ===========  =========  ==========  =========
clock   corner  derate        earliest     mean       latest      skew
======  ======  ============  ===========  =========  ==========  =========
clk     SS      late (1.05)   196.3 ps     229.6 ps   245.4 ps    49.1 ps
clk     SS      early (0.95)  167.1 ps     193.5 ps   211.1 ps
clk     FF      late (1.05)   112.7 ps     132.5 ps   146.4 ps    33.7 ps
clk     FF      early (0.95)  97.3 ps      112.8 ps   124.4 ps
hclk    SS      late (1.05)   136.0 ps     139.9 ps   141.4 ps    5.4 ps
hclk    SS      early (0.95)  114.3 ps     117.8 ps   120.1 ps
hclk    FF      late (1.05)   78.4 ps      79.9 ps    81.7 ps     3.3 ps
hclk    FF      early (0.95)  65.7 ps      67.6 ps    69.2 ps
======  ======  ============  ===========  =========  ==========  =========

The earliest clk sink is an SRAM clock pin, and the ten SRAM clock pins lie
at 196.3 to 226.0 ps at SS. The latest clk sink stays 104.6 ps under the
specification's 350 ps cap.

The port budgets do not count from the clock pin. They count from the mean
arrival at the flops, midway between early and late, with SRAMs and clock
gates left out. Sign-off's clocks check measured that reference on the same
layout.

======  ==========  ==========  ==========
clock   SS          TT          FF
======  ==========  ==========  ==========
clk     210.8 ps    153.4 ps    122.5 ps
hclk    131.5 ps    95.0 ps     75.3 ps
======  ==========  ==========  ==========

The equalizer and the predistorter time their interfaces against this
reference, so the chip's clock tree must bring their clock to their flops
at the clk pin's edge plus 210.8 ps at SS and plus 122.5 ps at FF. The clk
port registers lie within 13.9 ps of the reference at SS (sign-off's port
skew).

Ports
-----

Each budget is a maximum delay outside the block, against the reference
arrival of the clock named. An input budget is the time after the reference
edge at which the data reaches the pin. An output budget is the time before
the next reference edge that the receiver needs. In the shift mode both
clocks run at 5 ns.

============================================  ====  ======  ===========  ===========  ============
ports                                         dir   clock   func         shift        edge, layer
============================================  ====  ======  ===========  ===========  ============
tap_valid, tap_sob, tap_data[255:0]           in    clk     376 ps       1,500 ps     west, M6
cor_ready                                     in    clk     470 ps       1,500 ps     east, M6
cor_valid, cor_data[63:0]                     out   clk     470 ps       1,500 ps     east, M6
rst_n                                         in    clk     376 ps       held high    south, M5
hresetn                                       in    hclk    1,100 ps     held high    south, M5
hsel, haddr[12:0], htrans[1:0], hwrite,       in    hclk    1,100 ps     1,500 ps     south, M5
hsize[2:0], hready, hwdata[31:0]
hrdata[31:0], hreadyout, hresp                out   hclk    1,100 ps     1,500 ps     south, M5
scan_en                                       in    both    held low     held high    south, M5
scan_in[14:0]                                 in    clk     376 ps       1,500 ps     south, M5
scan_out[14:0]                                out   clk     376 ps       1,500 ps     south, M5
scan_in[15]                                   in    hclk    1,000 ps     1,500 ps     south, M5
scan_out[15]                                  out   hclk    1,000 ps     1,500 ps     south, M5
============================================  ====  ======  ===========  ===========  ============

The 376 ps budgets are 0.4 of the clk period (376.4 ps). At SS a tap bit must
therefore reach its pin within 210.8 + 376.4 = 587.2 ps of the clk edge at
the clock pin, and ``cor_data`` is valid at its pin from 210.8 + 941 - 470 =
681.8 ps after that edge. Every port has a minimum delay of 0, so an input
may change from the reference edge on, and an output does not change
before it.

The constraints drive every input from a BUFx4_ASAP7_75t_R and load every
output with 10 fF, and each port has a buffer at its pin. A weaker driver or
a heavier load is outside what sign-off timed.

Tap bit 0 is the northmost pin on the west edge, with the X bits north of
``tap_valid`` and ``tap_sob`` and the Y bits south of them. The link pins
span 32 um at mid-height on the east edge. On the south edge the AHB group
is centred at a 0.384 um pitch with ``rst_n``, ``clk``, ``hclk`` and
``hresetn`` in its middle, the scan inputs and ``scan_en`` to its west and
the scan outputs to its east. The LEF gives each pin's place.

Resets
------

- ``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are
  active low and synchronous. The chip's reset controller asserts and
  releases each on an edge of its own clock, within the input budget above.
- A reset lasts at least four cycles of its clock (3.8 ns for ``rst_n``,
  10 ns for ``hresetn``), with the clock running.
- Either reset may be asserted alone, at any time and in mid-traffic.
- A compute reset alone empties the pipeline, the solver and the result
  buffer, and sets the window, the sequence number and the counters to zero.
  ``cor_valid`` is low while ``rst_n`` is asserted and in the first cycle
  after it. The clk copy of the configuration and the table contents are
  kept.
- A fabric reset alone returns CTRL to 0x0000_0400 (disabled, W = 4) and
  resets the clk copy of the configuration with it. Capture stops from the
  next re-arm, and the blocks in hand finish.
- The first cycle after each reset is usable. After ``hresetn`` the first
  address phase is taken. After ``rst_n`` a start-of-block is captured if
  the kept configuration is enabled, and ``cor_ready`` is ignored until a
  set is offered.
- While clk is in reset, STATUS, counter and table reads end with ERROR
  within 16 hclk cycles, and a CTRL write is kept and sent when clk leaves
  reset. The hclk side sees ``rst_n`` one to three hclk cycles late, so a
  read just after ``rst_n`` ends may still get ERROR.
- Both resets are held high throughout scan test.

Crossings
---------

Six two-flop synchronizers (``tse_sync``) carry every level between the
clocks. The configuration write and the status or table read are four-phase
handshakes, each with a request into clk and an acknowledge into hclk, and
each reset is brought into the other domain. The held configuration, read
address and read response are stable whenever they are sampled, so they need
no synchronizer.

The Liberty gives no metastability constants, so we estimate the mean time
between failures with the usual formula, MTBF = exp(t_r / tau) /
(T0 x f_c x f_d), where f_c is the receiving clock (1,063 MHz or 400 MHz)
and f_d the rate of data edges. Every stage is an SDFHx1_ASAP7_75t_L. At SS
its clock-to-Q on the layout is 61 to 71 ps, its setup 25 to 43 ps, and its
hold near zero. From these we assume:

- tau = 17.5 ps, a quarter of the 70 ps clock-to-Q. The first stage resolves
  through one cross-coupled pair, whose time constant is close to the delay
  of a lightly loaded inverter (8 ps for an INVx1 at SS). We take twice that
  because regeneration slows more than switching does at 0.63 V.
- T0 = 50 ps, twice the 25 ps setup. With the hold near zero, the setup time
  bounds the window in which a data edge can leave the stage undecided.
- t_r is the setup slack from the first to the second stage, which includes
  the 28 ps uncertainty and the 5% derate. ``make integration-figures``
  reads it at SS on the routed layout with its extracted parasitics, and
  prints each synchronizer's MTBF with these assumptions and the rates
  below, taking f_c from the constraints.
- A handshake level toggles twice per round trip. Each of a round trip's four
  edges must pass two flops of its receiving clock, so a round trip takes at
  least 4 x 2.5 + 4 x 0.941 = 13.8 ns, and back-to-back reads toggle a level
  at 145 MHz at most. A reset synchronizer toggles twice per reset, and we
  take 1,000 resets a second.

=========================  ======  =========  =========  ==============
synchronizer               into    f_d        t_r (SS)   MTBF (years)
=========================  ======  =========  =========  ==============
``u_cfg_cdc.u_req_sync``   clk     145 MHz    795 ps     2.2e5
``u_read_cdc.u_req_sync``  clk     145 MHz    798 ps     2.6e5
``u_hrst_sync``            clk     2 kHz      797 ps     1.8e10
``u_cfg_cdc.u_ack_sync``   hclk    145 MHz    2,362 ps   4e44
``u_read_cdc.u_ack_sync``  hclk    145 MHz    2,361 ps   4e44
``u_crst_sync``            hclk    2 kHz      2,076 ps   3e42
=========================  ======  =========  =========  ==============

These figures are estimates. The two requests into clk set the block's
figure, 1.2e5 years together at the highest rate the protocol allows. At
1,000 reads a second it is about 9e9 years. The figure is sensitive to tau.
Each picosecond more divides the clk-side figures by about 13, and at
tau = 20 ps they fall to 1,000 years. SS is the worst corner, because tau is
smaller and t_r larger at FF. Two inverters that repair put on the path of
``u_crst_sync`` take about 270 ps of its t_r.

Scan
----

The flops form 16 chains, each within one clock domain, so no lockup latch
is needed. The scan flush (``scripts/scan_flush.py``) traced and flushed
them on the routed netlist ``6_final.v`` of adfe717's layout, at 200 MHz in
1,658 shift cycles.

=======================================  ======  ======  ====================
chains                                   clock   flops   ``scan_out`` gives
=======================================  ======  ======  ====================
0, 3, 7, 11                              clk     764     the bit shifted in
1, 2, 4 to 6, 8 to 10, 12 to 14          clk     765     the bit inverted
15                                       hclk    91      the bit inverted
=======================================  ======  ======  ====================

The 11,562 flops are all on chains. A load therefore takes 765 shift cycles.

The shift constraints and the flush bench apply this order:

#. Both resets are held high for the whole test.
#. With both clocks stopped, ``scan_en`` goes high. Clock gates then pass
   the clock, and SRAM chip enables are held off, so the SRAMs are neither
   read nor written.
#. Both clocks shift at 200 MHz. ``scan_in`` changes before a rising edge
   and ``scan_out`` is sampled after it. No chain crosses between the clocks,
   so their phase is free. The bench runs ``hclk`` 1 ns after ``clk``.
#. With both clocks stopped again, ``scan_en`` goes low for capture.

Neither mode times a change of ``scan_en``, because both hold it constant.
Its buffer tree reaches the last of its 11,731 SE pins 1.31 ns after the
pin's own net at SS (``make integration-figures``, which lifts the case
analysis on the routed layout). It
should therefore change with both clocks stopped and at least one shift
period (5 ns) before the next edge.

Capture is a functional cycle with ``scan_en`` low, which the functional
constraints time at 941 ps and 2.5 ns, so a capture pulse at those periods
or longer is covered. Those constraints take hold off the paths between the
clocks, so a capture pulses one clock at a time or leaves the flops that
take data from the other clock unobserved. The project simulates shift
only. Capture has no bench.

In functional use ``scan_en`` is held low and the scan inputs are driven or
tied.

Power
-----

The supply pins are the M9 straps of VDD and VSS. They run north from
y = 1.071 to 127.449 um, 0.48 um wide, alternating between the nets at a
pitch of 1.04 um for each net, 182 straps a net. The first VSS strap starts
at x = 1.34 um and the first VDD strap at x = 1.86 um. M8 below them carries
the same nets in horizontal straps of the same width and pitch, and neither
layer carries signals. Only the pad layer lies above M9 in the kit, so the
chip feeds these straps from bumps over the block, as the drop figures below
assume.

The static drop was measured by sign-off with feed points on the M9 straps
under an assumed bump array. Each rail's bumps stand 40 um apart with 16 um
pads, and every strap under a pad is fed at four points 4 um apart. There are
744 VDD and 732 VSS feed points.

======  ====================================  ======================
rail    bump column centres, x (um)           bump row centres, y (um)
======  ====================================  ======================
VDD     45.85, 85.85, 125.85, 165.85          24.26, 64.26, 104.26
VSS     25.85, 65.85, 105.85, 145.85          24.26, 64.26, 104.26
======  ====================================  ======================

Sign-off judges drop at SS (0.63 V), where 2% is 12.6 mV. The block and the
chip share that limit, because their drops add. Sign-off's power run puts the
block at 62.3 mW at SS, about 99 mA.

======  ===============  =====================
rail    block drop       left to the chip
======  ===============  =====================
VDD     10.1 mV (1.60%)  2.5 mV (0.40%)
VSS     5.6 mV (0.90%)   7.0 mV (1.10%)
======  ===============  =====================

The chip's own drop up to the bumps must stay within the last column. For the
block's 99 mA alone that is 25 mOhm on VDD and 70 mOhm on VSS. Both rails
have their worst point at the southwest capture SRAM (Y pb, near x = 9.4 um,
y = 11.5 to 11.9 um). The figures hold for this bump array only. Another array needs new feed points
(``scripts/power_sources.py`` on the routed DEF) and a new sign-off drop
run. Dynamic drop was not analysed, and the SRAM power rests on the typical
views.

Metal fill
----------

The block carries no metal fill, and the DRC deck that sign-off ran on it
has no density rule. Its metal density was therefore never checked. This
means for integration:

- The chip's fill step must fill the block's area on M1 to M9, working from
  the GDS, because the LEF blocks the whole outline.
- The parasitics and every timing figure here exclude fill. After fill the
  chip re-extracts the block and re-times it. The signed-off margins are
  +26.1 ps of setup at SS and +5.1 ps of hold at FF.
- Fill over the SRAMs waits for their real layouts, which the chip merges in
  place of the empty cells.

Software
--------

- W must lie in 4 to 16. Gain and phase windows need independent I and Q
  content and W of about 12. Skew windows need diagonal training content
  (the Q lane repeats the I lane) and set the content bit.
- A table word is read through offset 0 first, which copies it whole.

1,200 MHz grade
---------------

The grade is release 1.2 laid out again for ``clk`` at 833 ps (1.2 GHz). It
is pin-compatible with the 1.2 macro. The outline, the pins, the pin order
and the abstract LEF are the same, so it takes the 1.2 macro's place in a
floorplan unchanged. Its GDS, netlist, parasitics and Liberty views are its
own, and the Liberty views are written at the grade's period, so the chip
times the grade with them and not with the views of 1.2. The hand-off
folder is ``build/handoff/tse_1200-1.2``, with the same files as that of
1.2. ``func.sdc`` takes the clk period from ``TSE_CLK_PS`` and gives 941 ps
without it, so the grade's constraints are read with ``TSE_CLK_PS=833``.
Software sees the 1.2 ID and cannot tell the grade from the 1.2 macro.

At 1.2 GHz the predistorter link's wire must fit its 417 ps, where it had
470 ps at 941 ps. Both directions count from the block's reference arrival
of ``clk``:

- The block drives ``cor_valid`` and ``cor_data`` at its pins within
  833 - 417 = 416 ps of the reference edge. They must be valid at the
  predistorter's registers 417 ps before the next edge, so the wire from the
  east pins and those registers' setup share the 417 ps.
- ``cor_ready`` must reach its pin within 417 ps of the reference edge, with
  the predistorter's clock to output and the wire.

The tap, ``rst_n`` and the clk scan ports get 333 ps, and the hclk and shift
budgets do not change (specification, 1,200 MHz grade). A compute reset
lasts at least 3.3 ns.

The clock arrivals, skew, port skew, static drop and margins in the
sections above are those of the 941 ps layouts. The grade's own come from
its sign-off and run records, and the chip's clock tree must meet the
grade's reference arrival, 215.6 ps at SS (127.4 ps at FF), not 210.8 ps.
Two figures change enough to matter to the chip:

- Full-load power rises with the clock to 70.6 mW, and the grade's VDD
  drop is 11.3 mV (1.80%, sign-off of the grade), leaving the chip about
  1.3 mV (0.20%) where it had 2.5 mV. The grade has its own feed points on
  the same assumed bump array.
- The t_r of the two request synchronizers into clk shrinks from 795 and
  798 ps to 698.7 and 698.4 ps on the grade's own layout (``make
  grade-integration-figures``, SS, extracted parasitics). With tau = 17.5
  ps, T0 = 50 ps, f_c = 1,200.5 MHz and the highest rate that the protocol
  allows at 833 ps (a round trip of 4 x 2.5 + 4 x 0.833 = 13.33 ns, so
  150 MHz of level edges), each comes to about 770 years, and both
  together to 380 years. At 1,000 reads a second (2,000 level edges, 75,000
  times fewer) that is about 3e7 years. These remain estimates, for the tau and T0
  assumed above; the resets' figures are 5.6e7 years (``u_hrst_sync``) and
  more.

Compact derivative
------------------

The compact derivative is release 1.2 laid out again at 941 ps in a
smaller outline, for a package whose slot is smaller. It is not
pin-compatible with the 1.2 macro: the ports, their edges, layers and
order are the same, but the outline and the pin positions are new, so the
chip's floorplan takes a new abstract. Its clocks, modes, budgets and
constraints are those of 1.2, and software sees the 1.2 ID. The hand-off
folder is ``build/handoff/tse_compact-1.2``, with the same files as that of
1.2 and a LEF of the new size.

- **Die.** 182.088 x 121.770 um (22,172.9 um2, 3,372 sites by 451 rows),
  the core 1.08 um in from every edge (179.928 x 119.610 um).
- **Pins.** The same edges, layers and order as 1.2, spread by the same
  rules over the new edges:

  ======  =====  =====  =========================  =========  ======================================
  edge    pins   layer  span (um)                  pitch      order
  ======  =====  =====  =========================  =========  ======================================
  west    258    M6     y = 2.000 to 119.760       0.458 um   ``tap_data[0]`` north to 127,
                                                              ``tap_valid``, ``tap_sob``, 128 to 255
  east    66     M6     y = 44.880 to 76.880       0.492 um   ``cor_valid``, ``cor_ready``,
                                                              ``cor_data[*]``
  south   124    M5     x = 61.788 to 112.236      0.384 um   scan inputs, AHB inputs, ``rst_n``,
                                                              ``clk`` (90.684), ``hclk`` (91.068),
                                                              ``hresetn``, AHB outputs, scan outputs
  ======  =====  =====  =========================  =========  ======================================

  The scan groups stand 2 um from the AHB group on either side. The tap X
  bits face the X capture macros (y = 76.99 to 120.43 um) and the Y bits
  the Y macros (y = 1.10 to 44.59 um).
- **Reference arrival.** The port budgets count from the mean arrival of
  each clock at its flops (Clocks above). The chip's tree must bring its
  clock to the equalizer's and predistorter's flops at the derivative's
  reference, which sign-off's clocks check measured on its layout:

  ======  ==========  ==========  ==========
  clock   SS          TT          FF
  ======  ==========  ==========  ==========
  clk     222.5 ps    162.9 ps    130.4 ps
  hclk    145.9 ps    110.2 ps    90.5 ps
  ======  ==========  ==========  ==========

  The clk port registers lie within 13.4 ps of the reference at SS (port
  skew, window 47.1 ps).
- **Bumps and drop.** The assumed bump array keeps its rule (40 um pitch,
  16 um pads wholly on the die, VDD 10 um west and VSS 10 um east of the
  centre), with twelve pads a rail:

  ======  ====================================  ==========================
  rail    bump column centres, x (um)           bump row centres, y (um)
  ======  ====================================  ==========================
  VDD     41.04, 81.04, 121.04, 161.04          20.885, 60.885, 100.885
  VSS     21.04, 61.04, 101.04, 141.04          20.885, 60.885, 100.885
  ======  ====================================  ==========================

  Sign-off puts the derivative at 62.4 mW at SS. Its drop is 9.11 mV
  (1.45%) on VDD, leaving the chip 3.5 mV (0.55%), and 4.67 mV (0.74%) on
  VSS, leaving 7.9 mV (1.26%), with 744 VDD and 732 VSS feed points
  (``signoff/power_sources_compact.toml``). Both worst points lie at the
  west capture macros (X pa for VDD, Y pa for VSS). Another array needs new
  feed points and a new drop run.
- **Synchronizers.** On the derivative's own layout (``make
  compact-integration-figures``) the requests into clk have t_r of 795.8
  and 801.5 ps at SS, 2.3e5 and 3.2e5 years at the highest rate (145 MHz of
  edges), 1.3e5 years together, with the assumptions above.

Release 1.3
-----------

Release 1.3 is the 1.2 function laid out again in the 1.0 outline for less
power at quarter load. It drops into the place of 1.2: the outline, ports,
pins, pin order, bump plan and grid are those of 1.0 and 1.2, and sign-off's
frozen check holds them against the 1.2 DEF. Its clocks, modes, budgets and
constraints are those of 1.2. Software sees ID 0x75E0_0103. The hand-off
folder is ``build/handoff/tse-1.3``, with the files of the 1.2 folder.

- **Power.** The standard-cell power at SS from the power-ratio script is
  13.17 mW at full load, 3.97 mW at quarter load and 0.93 mW at idle,
  against 13.63, 4.52 and 1.62 mW for 1.2. Sign-off's figure for the
  full-load workload, SRAMs included, is 61.9 mW (62.3 mW for 1.2), of
  which the SRAMs' typical-only views give 50.0 mW. These are the figures
  of the layout of d4c22a1.
- **Reference arrival.** The chip's tree must bring each clock to the
  neighbouring blocks' flops at the mean arrival that sign-off's clocks
  check measured on the 1.3 layout. The clk arrival at SS is 0.2 ps later
  than in 1.2 and hclk's is earlier, so a chip that balanced its tree to
  1.2 should move its reference to these:

  ======  ==========  ==========  ==========
  clock   SS          TT          FF
  ======  ==========  ==========  ==========
  clk     211.0 ps    154.3 ps    123.6 ps
  hclk    130.6 ps    93.5 ps     73.8 ps
  ======  ==========  ==========  ==========

  The clk port registers lie within 12.9 ps of the reference at SS (port
  skew, window 47.1 ps).
- **Drop.** With the 1.0 bumps and feed points
  (``signoff/power_sources.toml``), the drop is 10.0 mV (1.59%) on VDD and
  5.65 mV (0.90%) on VSS, both at the Y pb capture macro, as in 1.2.
- **Synchronizers.** Every synchronizer stage is the LVT SDFHx1 of the
  estimate above. On the 1.3 layout the requests into clk have resolution
  times of 798.8 and 794.7 ps at SS, 1.2e5 years together at the highest
  rate, with the assumed tau and T0.
