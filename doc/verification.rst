Verification
============

The top-level testbench ``tse_tb`` (``tb/tse_tb.sv``) checks the estimator
through its ports alone. It drives the tap and the AHB-Lite slave, receives
the correction link, and compares what it reads and receives with vectors that
the reference model (``model/tse_model.py``) wrote beforehand. It instantiates
the design once, as ``dut`` with the default ``LANES`` of 8, and uses no DPI
and writes no file. We wrote it from the specification and the interface
description, without reading the RTL.

Bench structure
---------------

=========================  ==================================================
file                       contents
=========================  ==================================================
``tb/tse_tb.sv``           clocks, resets, the design, and the runs
``tb/tse_tb_tap.sv``       tap driver, which sends blocks from the vectors
                           and can cut one with a compute reset
``tb/tse_tb_ahb.sv``       AHB-Lite master with the register, table and
                           counter checks
``tb/tse_tb_link.sv``      correction link receiver and its checks
``tb/tse_lanes_tb.sv``     bench at ``LANES`` = 2 and 4
``tb/tse_lanes_unit.sv``   one design and its bench components for that bench
=========================  ==================================================

``clk`` takes its period from ``+period_ns`` (0.941 ns by default) and
``hclk`` runs at 2.5 ns with an offset, so the two clocks drift against each
other. The bench drives every input at the falling edge of its clock and
samples every output there. This keeps it free of races with the design's
rising-edge flops in any simulator and on a netlist without delays. The one
exception is ``hwdata``, which follows the rising edge of the address phase
by 0.1 ns, as it would from a real master.

Some checks run in every run, whatever the run's stimulus:

- Every correction beat transferred is compared, in order, with the run's
  expected beats, and beats beyond them are errors.
- While ``cor_valid`` is high and ``cor_ready`` low, ``cor_valid`` and
  ``cor_data`` must hold until the transfer or a compute reset.
- ``cor_valid`` is low in every cycle in which ``rst_n`` is asserted and in the
  first cycle after it, and never unknown after the first reset.
- An OKAY response comes after at most 16 wait cycles, an ERROR response has
  its two cycles, and ``hreadyout``, ``hresp`` and the read data of an OKAY
  read are never unknown after reset. A CTRL write takes exactly one wait
  state, and a CTRL read or an access to an unmapped register none.

Table words are read through offsets 0 to 7 and compared field by field.
Counters and STATUS are compared whole, except where a vector masks a field
that the run leaves free.

Vectors
-------

``tests/cases/gen_vectors.py`` writes every vector file from the model. It
builds a small library of blocks, then for each run mirrors the run's tap
schedule, applies the capture rules of the specification to decide which
slots are captured, and passes those blocks to the model. The library holds
23 blocks:

- six payload blocks with small gain and phase errors, and a decoy for the
  slots that the estimator must drop
- four blocks of diagonal training with injected skew, and four payload
  blocks with injected gain and phase errors, all from the model's generator
- four near full-scale blocks, a one-sided block, two mirrored blocks and a
  silent block for the ``extremes`` run

Each run has four files:

==================  =========================================================
file                entries after the count
==================  =========================================================
``RUN_tap.hex``     block number for each tap slot
``RUN_tables.hex``  per checkpoint: the half, then 64 table words (X, then Y)
``RUN_beats.hex``   correction beats in the order of transfer
``RUN_counts.hex``  per checkpoint: STATUS mask and value, BLOCKS,
                    DROPPED_BLOCKS, WINDOWS, DROPPED_SETS
==================  =========================================================

The blocks are in ``blocks.hex``. The first entry of every file is its count,
and the bench fails a run whose file is missing or short. ``gen_vectors.py
--check`` regenerates the files in a scratch folder and reports any that
differ from the committed ones.

Runs
----

The runs are selected with ``+test=NAME``. Each ends with ``BENCH PASS`` as
its last line, or prints ``BENCH FAIL`` with the count of errors. A watchdog
ends a run after 400 us of simulated time (800 us for ``extremes``), and a
run stops early after 40 errors.

.. list-table::
   :header-rows: 1
   :widths: 14 52 16 10

   * - run
     - stimulus and checks
     - findings
     - clk cycles
   * - ``workload``
     - W = 4 and content 0 for 17 windows on a tap that stays valid. Every
       other block is cut to its first 128 beats, so it arrives during
       analysis and is dropped, and the next block starts in the cycle the
       controller is armed again. A block is thus captured every block
       period, and the sequence number passes 16. Tables at every window
       close, every correction set (with a pseudo-random ``cor_ready``) and
       the counters against the model. Prints ``FIGURE block_cycles``.
       Gives the activity for full-load power.
     - DR-1
     - 116,302
   * - ``quarter``
     - One block every four block periods for one W = 4 window. STATUS is
       read four times a block (in capture, in analysis, at the end of the
       analysis reads and after the merge), and analysing must stay high
       until the block count has advanced. The third read starts 28 to 7
       cycles before the block boundary, and the run fails unless its
       snapshots fall on both sides of it. Tables, set and counters. Gives
       the activity for quarter-load power.
     - DR-11
     - 35,271
   * - ``idle``
     - Enabled, with no tap activity for 6,000 cycles. The counters stay zero
       and no beat appears. Gives the activity for idle power.
     -
     - 6,209
   * - ``registers``
     - Reset values, unmapped addresses, W = 3, 17 and 31 rejected with ERROR
       and CTRL unchanged, bad size and alignment, writes to read-only
       registers and to the tables, IDLE and BUSY transfers, and a transfer
       with ``hsel`` low. A block while disabled is neither captured nor
       counted. After 4,000 idle cycles, a start-of-block with ``tap_valid``
       low and valid beats with no start-of-block are ignored, and the next
       block is captured whole. A start-of-block 100 beats into a block
       abandons it and counts it. The estimator is then disabled mid-window
       and enabled again with W = 6 and content 1, each by the last of five
       CTRL writes sent back to back, and the open window still closes after
       16 blocks with content 0. Unmapped addresses with one address bit set
       read as zero and do not write CTRL. Pairs of CTRL writes at every
       spacing up to 15 hclk cycles must leave the clk copy at the second.
     - DR-11, DR-13
     - 64,944
   * - ``recovery_skew``
     - One W = 4 window of diagonal training blocks with a Q-lane skew of
       0.05 and -0.03 sample. The set is compared bit for bit with the model,
       with gain and phase fields zero. W and content are written again while
       the first block is analysed, and the window must keep its own.
     - DR-15
     - 17,978
   * - ``recovery_gain``
     - One W = 4 window of payload blocks with gain errors of 0.02 and -0.02
       and phase errors of 0.03 and -0.03 radian. The set is compared bit for
       bit, with the skew field zero. W and content are written again as in
       ``recovery_skew``.
     - DR-15
     - 17,978
   * - ``reset_compute``
     - Windows 0 and 1 close and set 1 is held after two beats. Seven blocks
       into window 2 a content change is crossing and a table read waits when
       a four-cycle ``rst_n`` cuts the block on the tap. The next block
       starts in the first cycle after the reset and must be captured. The
       cut read ends with ERROR or with its own data, and a read of another
       word right after the reset must never return the old word with OKAY.
       The next window must use content 1, and its set starts at lane 0 with
       sequence number 0. Five blocks into the window after it, a second
       compute reset falls in the analysis of a block, with merges in flight,
       and the window after that must start clean. A sweep of 16 more compute
       resets, each a different number of clk cycles after a table read's
       address phase, ends the run.
     - DR-2, DR-3, DR-14, DR-16, DR-17
     - 56,562
   * - ``reset_fabric``
     - ``hresetn`` during a table read seven blocks into window 2, then a
       CTRL write of W = 5 and content 1 in the first hclk cycle after it,
       which must apply whole: window 2 keeps W = 4, and window 3 closes
       after 32 blocks with content 1. A table read after the reset returns
       its own word. A second ``hresetn`` during a STATUS read, followed by a
       CTRL read in its first cycle, must reset the clk copy, so STATUS shows
       the enable low and later blocks are neither captured nor counted. A
       sweep of 24 more fabric resets during table reads, at eight delays
       and three lengths, each followed by a table read in the first hclk
       cycle after it, ends the run.
     - DR-2, DR-3, DR-19
     - 64,623
   * - ``stall``
     - ``cor_ready`` low across the closes of windows 0 and 1, so set 0 is
       held for about 12,000 cycles and set 1 is dropped. After the release,
       sets 0 and 2 arrive whole and in order, and DROPPED_SETS matches the
       model. Then ``rst_n`` during idle with every counter non-zero, after
       which every status register reads its reset value, and one more block
       is captured.
     - DR-4, DR-5
     - 47,880
   * - ``extremes``
     - Two W = 7 windows of near full-scale blocks, at content 0 and 1, which
       reach the high bits of every sum and of the block count. Then six
       W = 4 windows back to back: one-sided blocks with silent subbands at
       content 1, which put the subband angles at their limits and give zero
       angles, three windows of blocks whose negative half mirrors the
       positive half (both signs and turned), which put the gain and phase
       estimates at 2^15 of both signs, leaning training blocks at content 1,
       and silent blocks, whose sums and estimates are zero. Each content change is
       written during the window before it and taken while that window is
       being solved. Then 56 W = 4 windows of payload blocks at full rate,
       after which STATUS shows sequence number 64.
     -
     - 560,319

Sign-off runs all ten at one SRAM fill and two of them again at a second
(below). The twelve runs take 3.9 s together in Verilator at ``LANES`` = 8,
after a build of about 90 s. DR-6 to DR-8, DR-10, DR-12 and DR-18 are
physical or timing findings, covered by runs of the flow and sign-off.

SRAM power-up content
---------------------

The SRAM macros power up with unknown content, and so do their models in
``rtl/models``. Without a plusarg the array is left unset, so the four-state
simulator reads a word that was never written as X. The long runs and the
four-state reset check run this way. Verilator has two states, so each
sign-off run names a fill with ``+sram_fill``:

=============  ================================================
fill           every word before its first write
=============  ================================================
``ones``       all ones
``alternate``  0x5555... at even addresses, 0xAAAA... at odd ones
``zeros``      all zeros
=============  ================================================

All ten runs use ``ones``, and ``workload`` and ``reset_compute`` run again
at ``alternate``. No run uses ``zeros``, because an unwritten word that reads
as zero looks like a cleared one, and a merge that failed to clear the first
block of a window would pass. ``ones`` turns every field of an unwritten
table word into -1 or its largest value, and every unwritten capture bin
into (-1, -1). ``alternate`` gives a second value, which also differs
between neighbouring words. ``workload`` reads every capture word and both
halves of both tables over 17 windows. ``reset_compute`` starts windows
after compute resets that cut a block in capture and another with merges in
flight, the case where a failed clear would leave stale content in a sum.

Release 1.0 passes all twelve runs, the ten runs in the four-state simulator
with X content, both long runs, the reset check and the bench at ``LANES``
= 2 and 4. No read of an unwritten word reaches a checked output. The merge
ANDs the read word with zero for a window's first block, which writes all
32 subbands of its half, so later blocks and the solver read only written
words. The pair reader reads a capture block only after all 256 beats of it
were written. A host read of an unwritten table word returns that content
as data, which no control output depends on.

We checked that the fills see a failed clear on a copy of the merge that
adds to the read word in every block, first or not. With the earlier model,
which read an unwritten word as zero, ``quarter``, ``registers``,
``recovery_skew`` and ``recovery_gain`` still passed, because none of them
checks a window that reuses a half. At ``ones``, at ``alternate`` and with
X content, every run but ``idle`` failed:

.. code-block:: text

   ERROR 7315.3 ns cycle 7774: table X half 0 subband 0: C_re ff expected 100 C_im af77f expected af780 ...

Throughput figure
-----------------

At 8 lanes the block period is 256 capture and 128 analysis cycles, 384 in
all. A continuous tap of whole blocks offers a start-of-block only every 256
cycles, so it would capture one block every 512 cycles. In the workload run
the tap therefore cuts every other block to 128 beats, and each captured
block starts in the cycle the controller is armed again. The run reads BLOCKS
at the end.

``block_cycles`` is the span of the tap, from the first start-of-block to the
last beat, divided by the number of captured blocks. A capture loop one
cycle longer than 384 misses every such start-of-block and gives 768, which
we saw once on a copy of the capture controller with a delayed re-arm. The
run fails unless the figure is 384, and the tables and sets confirm which
blocks were captured.

Table reads at a window close
-----------------------------

A table word takes eight AHB reads, about 190 clk cycles, so a whole half
takes about 12,000 cycles. At W = 4 a closed half is overwritten by the
first block two windows on, which starts 17 captures after the closing
block. That is about 6,400 cycles after the close in the workload, with a
block every 384 cycles, and about 8,580 on a continuous tap of whole blocks,
which captures every 512 cycles. At such a close the bench stops starting
reads 650 cycles before the overwrite, and starts each checkpoint at a
different word so that the partial checks cover both tables between them.
The last checkpoint of each run is read whole after the tap has stopped.

Bench at LANES = 2 and 4
------------------------

``tse_lanes_tb`` instantiates the design at ``LANES`` = 2 and 4, each with its
own bench components, and sends both one W = 4 window in which every block
starts in the cycle the controller is armed again (768 and 512 cycles
apart). Tables, set and counters are compared with the same vectors
(``lanes_*.hex``), because the sums do not depend on ``LANES``. Together with
the main bench at 8 lanes this covers DR-9. The sign-off bench cannot
override parameters, so this bench runs from ``make lanes-test``, not from
sign-off. Both halves take 0.1 s.

The vectors take 0.7 MB.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the benches must catch 26 and 14 of them. The draw follows the text of
each expression, so it stays put while the RTL is frozen, and ``--seed``
gives other draws. Besides the default draw we run seeds 11 and 12.

=======  ===========  ===========  ===========================================
draw     all          control      survivor
=======  ===========  ===========  ===========================================
default  30 of 30     19 of 20     content latch of the solver
11       30 of 30     20 of 20
12       30 of 30     19 of 20     word address of the solver
=======  ===========  ===========  ===========================================

Seeds 11 and 12 first left seven survivors. Six of them were in the
configuration crossing and the sequence counter, and four runs gained
checks for them:

- ``registers`` ends with eight CTRL writes that turn the enable on, each
  long after the last handshake and at its own phase of the two clocks. A
  start-of-block eight clk cycles after the write's OKAY must be captured.
  The clk copy takes the write at most 5.3 ns after the OKAY (interface,
  configuration write with no handshake in flight), against 7.5 ns for eight
  cycles. A fabric side that keeps sending while nothing has changed holds a
  write back until the handshake in flight has ended, and misses this.
- ``reset_compute`` ends with eight CTRL writes that turn the enable on
  and end while ``rst_n`` is low, with resets of six to ten clk cycles from
  the write's wait state. Where the request has passed both synchronizer
  stages (one hclk cycle and two clk cycles after the OKAY) before ``rst_n``
  is released, the reset has ended that handshake, so a start-of-block in the
  second cycle after the reset must be ignored and the enable must come
  later. A clk side that serves a request left high across its reset
  captures that block. A trial whose reset ends sooner is not judged, and
  the run fails if no trial is judged. At 0.941 ns all eight are.
- ``reset_fabric`` ends with six fabric resets, each against a
  start-of-block. The clk copy is reset at the fourth clk edge after the
  hclk edge that samples ``hresetn`` low: the registered fabric reset, two
  synchronizer stages, and the registered copy that opens the copy's clock
  gate. A start-of-block that reaches the tap register at the third edge is
  captured and one at the fourth is not. The hclk edge is kept 50 ps from
  every clk edge. A copy gate that is always open resets the copy one edge
  early. Note that this check pins the latency of the crossing, so a change
  to that path needs a change here.
- ``extremes`` goes on with 56 W = 4 windows of payload blocks at full
  rate, so that STATUS shows sequence number 64 at the end and 256 beats
  are compared. The run grows to 560,319 clk cycles, and its watchdog is
  800 us instead of 400 us.

Each of the six was then caught by the new checks, in the rerun of its
seed (run record "Mutant draws with seeds 11 and 12"). The ten runs take
3.1 s together.

Two survivors cannot change an output from a legal start:

- ``rtl/tse_solver.sv:172``, the solver's content latch loaded when
  ``start`` is low instead of high. The latch then copies the closed
  window's content bit in every cycle but the start. That bit is written at
  the close, one cycle before the start, and changes only at the next
  close, long after the solver has finished.
- ``rtl/tse_solver.sv:217``, the word address loaded when ``next_word`` is
  low instead of high. The address then follows {half, subband + 1} in
  every cycle but that of the request. The table port reads it only while a
  solver request waits. Within a polarization the subband count moves nine
  cycles after a request, which is granted well before that, so the address
  is the one the RTL writes. At the first request of a polarization the
  count is 31 after a finished solve, which wraps to word 0. Only in the
  first solve after a compute reset is it 0, and then the address turns to
  word 1 one cycle after the start. That first request is granted in its
  first cycle, because only a merge slot can hold the solver off, and the
  next block's merge reads start more than 256 cycles after the closing
  block's last read, while the start follows that read by about a dozen
  cycles.

Running
-------

We regenerate the vectors after a change of the model or of a run's
schedule::

    python3 tests/cases/gen_vectors.py
    python3 tests/cases/gen_vectors.py --check

A run in Verilator, from the project root::

    verilator --binary --timing -Wno-fatal --top-module tse_tb -Mdir build/bench/obj \
        rtl/models/*.sv rtl/*.sv tb/tse_tb_ahb.sv tb/tse_tb_tap.sv tb/tse_tb_link.sv tb/tse_tb.sv
    build/bench/obj/Vtse_tb +test=workload +sram_fill=ones +period_ns=0.941

The same files run in the four-state simulator (``tools/README.rst``) with
the same results. ``make lanes-test`` builds and runs ``tse_lanes_tb`` from
``tb/tse_tb_ahb.sv``, ``tb/tse_tb_tap.sv``, ``tb/tse_tb_link.sv``,
``tb/tse_lanes_unit.sv`` and ``tb/tse_lanes_tb.sv`` in the same way.

What is not checked
-------------------

- The ``stall`` vectors place each solver finish 1,000 cycles after its
  close, not at the 1,282 cycles that the specification gives. The run
  depends only on the order of the finishes and the release of
  ``cor_ready``. The bench releases it once DROPPED_SETS shows set 1
  dropped, and at least 3,000 cycles before set 2 can finish.
- A read cut by a compute reset may end with ERROR or with correct data, and
  the bench accepts either. The sweeps show both outcomes.
- No run times these figures of the interface and the specification: no wait
  state before the ERROR of a table write or of a bad size or alignment, no
  wait state on a write to STATUS or a counter, the 23.5 ns and 17.8 ns bounds
  on when the clk copy holds a write made behind a handshake in flight or
  across a compute reset, and the eleven and 1,294 cycles from a block's last
  analysis cycle to its last merge write and to its window's set. The bench
  only bounds every response by its wait limit and waits for the rest.
- The divider's saturation at 2^17 - 1 cannot be reached. A cross-correlation
  sum is at most half the summed powers, so the gain and phase estimates stay
  within 2^15, and each subband angle is within pi / 4, so the skew estimate
  stays below about 24,700.
- Table checkpoints at a close on a back-to-back W = 4 tap are partial, as
  described above, and so is the one before the second reset of
  ``reset_compute``. The last checkpoint of each run is read whole.
- The main bench runs the sequence number to 64 and the counters to a few
  hundred. Their wraps at 256 and 2^16 are checked by the long runs below,
  outside sign-off's bench.

Release 1.1
-----------

Release 1.1 keeps the RTL and bench of 1.0 in ``rtl/`` and ``tb/``. Its
changes are patches in ``eco/``, which ``make eco-source`` applies to a copy
of the whole checkout in ``build/eco/src``. The ECO configuration
(``signoff/tse_eco.toml``) runs the bench, coverage, mutants and gate-level
runs from that copy, and ``make eco-targets`` and ``make eco-long-runs`` run
the own scripts and long runs there.

=============================  ============================================
patch                          change
=============================  ============================================
``id_register.patch``          the ID register in the AHB slave
``tb_id_register.patch``       ``registers`` reads ID after reset, after
                               writes of all ones and of zero (both OKAY
                               with no wait) and after traffic, and checks
                               14 unmapped addresses from 0x01C to 0xFFC;
                               ``workload`` reads ID after traffic
``reset_check_id.patch``       the four-state reset check reads ID after
                               reset
=============================  ============================================

Each ID read prints a line such as ``ID 0x75e00101 after reset`` to the log.
The patched bench fails on the 1.0 RTL at the first ID read (run record
*Bench of the identification register*). On the patched copy, coverage is
99.66% of lines and 98.66% of branches, and the mutants were caught 30 of 30
and 19 of 20 in the recorded ECO run. No drawn mutant falls in the new
logic.

Not checked in release 1.1:

- ``hrdata`` during a write to ID, which AHB leaves undefined. A change that
  loaded the ID word on a write would pass.
- An ID read in the first hclk cycle after a fabric reset.
- In one run of the mutants on a copy of the checkout, mutant 18 (the
  scan enable stuck low in a capture SRAM's read enable) survived instead of
  being set aside by rule. The cause is the configuration of that run, which
  did not hold ``scan_en`` at 0 under ``[[inserted]]``. Every configuration
  of the project holds it, and with it mutant 18 is set aside wherever the
  checkout or copy stands (``runs/24_mutant_18.rst``).

Release 1.2
-----------

Release 1.2 adds the patches in ``metal/`` to those of 1.1, and ``make
metal-source`` applies both to a copy in ``build/metal/src``. The 1.2
configuration (``signoff/tse_metal.toml``) runs the bench, coverage,
mutants and gate-level runs from that copy, and ``make metal-targets`` and
``make metal-long-runs`` run the own scripts and long runs there.

==============================  ===========================================
patch                           change
==============================  ===========================================
``result_take.patch``           the result buffer takes a set in the cycle
                                of the last beat's transfer
``id_release_1_2.patch``        ID reads 0x75E0_0102
``tb_result_take.patch``        ``extremes`` lines up ``cor_ready`` around
                                six set finishes, every ID read expects
                                0x75E0_0102, ``reset_fabric`` reads ID in
                                the first hclk cycle after two fabric
                                resets, and the result buffer's unit bench
                                follows the 1.2 rule
``reset_check_id.patch``        the four-state reset check expects
                                0x75E0_0102
==============================  ===========================================

The bench has twelve runs, the most that sign-off takes, so the cases went
into ``extremes``. A set's finish cycle t is not a port signal. The bench
takes it from ``cor_valid`` rising in t + 1 for two sets that finish into
an empty buffer, 6,144 cycles apart, and predicts later ones. Each case
checks the offered beat by lane and sequence number in every cycle from
t - 5 to t + 5, every transferred beat against the vectors, and
DROPPED_SETS over AHB before and after:

==========================================  ==========================
last beat of the held set                   set finishing in t
==========================================  ==========================
transferred one cycle before t              taken, XI in t + 1
transferred in t                            taken, XI in t + 1
transferred one cycle after t               dropped
offered but not taken in t                  dropped
transferred in t, new set then held         taken, XI from t + 1
transferred in the finish cycle of that     taken, XI in t + 1
set
==========================================  ==========================

The unit bench of the result buffer checks the same cycles exactly, with
``set_dropped`` in t. On the 1.1 copy the patched bench fails (``extremes``:
no XI in t + 1 in the coincidence case, and every ID read), and so do the
unit bench and the reset check (run record *Release 1.2 bench on the 1.1
design*). Sign-off's gate-level runs take every bench run, the cases
included, on the 1.2 routed netlist. The routed netlist is also proved
equivalent to the 1.2 RTL (sign-off's equiv and rtl).

The own scripts tell a used spare from an unused one by its connections:
a spare with an input off its tie net, or an output with loads, counts as
a design cell (``scripts/spares.tcl``, ``scripts/scan_flush.py``). On the
1.2 layout they count the 10 used spares as design cells and 115 as
spares.

Not checked in release 1.2:

- The cases assume that the solver takes the same number of cycles for
  every window. A design that breaks this fails the cases rather than
  passing them.
- Which sets the cases drop is the bench's own reading of the rule; the
  committed vectors were made with ``cor_ready`` always high, and the final
  DROPPED_SETS check adds the two sets that the cases drop.
- Beats offered but not transferred are checked by lane and sequence
  number only.
- ``hrdata`` during a write to ID, as in 1.1.
- A copy's bench reads the vectors of the checkout's ``tests/cases``, not
  its own. No patch changes a vector file.

1,200 MHz grade
---------------

The grade has the 1.2 RTL and bench, applied by ``make grade-source`` to a
copy in ``build/grade/src``, whose design file gives clk 0.833 ns. Sign-off
of ``tse_1200`` runs the twelve bench runs of 1.2 with the same plusargs,
and adds ``+period_ns=0.833`` last, so every bench run, the coverage, the
mutants and the gate-level runs on the grade's routed netlist are at
833 ps. In the recorded run the bench passed 16 of 16 items, coverage was
99.7% of lines and 98.7% of branches, mutants 30 of 30 and 19 of 20, and
gate-level runs 24 of 24. At 833 ps hclk (2,500 ps) is three clk periods
and 1 ps, so the bench's crossing and reset cases meet nearly one phase
between the clocks. The 941 ps runs of ``tse_metal`` cover the other
phases on the same RTL. No grade patch was made, so no bench run at both
periods was needed on the grade's copy.

``make grade-targets`` runs the own scripts on the grade's copy and
layout at 833 ps: the scan flush, the reset check, the power ratios (the
script takes ``--period-ps 833`` and fails unless the constraints give clk
that period, and the power top runs the bench at it), the clock report and
the floorplan check. Sign-off's six faults are planted on the grade's
build and each fails its script there. The long runs stay at 941 ps,
because they are zero-delay runs of the same RTL and the long bench sets
its own clock (``make grade-long-runs``).

The power-ratio script leaves out of its activity rule the outputs that
connect to no net (the unused sum or carry of 58 FAx1 cells in the grade),
as it leaves out spare outputs. A pin on a net without activity still
fails it. The period check was seen to fail on the grade's power log read
at 941 ps (``the constraints give clk a period of 833.000000 ps, not
941``) and without the period line (``the power analysis gives no period
for clk``).

Compact derivative
------------------

The derivative has the 1.2 RTL and bench, applied by ``make
compact-source`` to a copy in ``build/compact/src``, whose design file
keeps clk at 0.941 ns. Sign-off of ``tse_compact`` runs exactly the bench
runs of 1.2 from that copy. In the recorded run the bench passed 16 of 16
items, coverage was 99.7% of lines and 98.7% of branches, mutants 30 of 30
and 19 of 20, and gate-level runs 24 of 24 on the derivative's routed
netlist (run record *Sign-off of the compact derivative*).

``make compact-targets`` runs the own scripts on the derivative's copy and
layout at 941 ps: the scan flush, the reset check, the power ratios, the
clock report and the floorplan check, which reads the derivative's own
flow settings for its core and its utilization range (64.8% to 75%).
Sign-off's six faults are planted on the derivative's build and each fails
its script there. ``make compact-long-runs`` runs the long runs on its
copy.

The floorplan check reports each column's density on its placeable rows
and fails when the street's is 60% or more. That item was seen to fail on
the derivative's first trial placement (``FAIL lane street density on its
placeable rows 63.0% is under 60%``), and the check, given the 1.0
placement with the derivative's settings, failed on the core (``FAIL core
{1.080 1.080 190.620 127.440} is CORE_AREA of the flow settings``) and on
the utilization range (``FAIL placed utilization 60.5% ... lies between the
starting 64.8% and 75%``).

Long runs
---------

The runs of the main bench never close a window of 2^16 blocks, and they
stop long before the sequence number wraps at 256 or a status counter at
2^16. Two long runs cover those cases in ``tse_long_tb``
(``tb/tse_long_tb.sv``), outside the sign-off bench. ``make long-runs`` (``scripts/long.mk``) runs
both at once in the simulator, one thread each, under a time limit of
1,200 s. Each run ends with ``LONG PASS`` or ``LONG FAIL``, and the target
fails on any error line, a missing ``LONG PASS``, a non-zero exit or the
time limit.

The bench instantiates the design with the default ``LANES`` of 8 and the
AHB-Lite and link components of the main bench, which do the table, counter
and beat checks as described above. It follows a plan from
``tests/cases/long_RUN_plan.hex``, one step a line: send N whole blocks,
each in the cycle the controller is armed again, send a burst of N
start-of-blocks, write CTRL, set how many beats ``cor_ready`` takes, wait
for the pipeline and solver to go quiet, and check the counters, a table
half or the beats received. The tap repeats one block from
``long_blocks.hex``, driven once a cycle instead of from a task per beat.

``tests/cases/gen_long.py`` writes the plans with their expected tables,
counters and beats. It follows each plan with the model, with the result
buffer for the link and with the capture rules of the specification for
BLOCKS and DROPPED_BLOCKS. A window of 2^16 single merges is too slow in the
model, so ``add_repeated`` merges a repeated block in one multiply and add
per window. ``tests/model/test_repeated.py`` shows that it equals that many
single merges, across window closes, configuration changes and fields that
wrap. The generator takes about 75 s, mostly in the solver of the 65,811
closed windows.

.. list-table::
   :header-rows: 1
   :widths: 12 64 14

   * - run
     - stimulus and checks
     - clk cycles
   * - ``window``
     - Two W = 16 windows of a corner block, at content 0 and then 1. Every
       bin is -128 or 127, with the positive bin at (-128, -128) and the
       mirror chosen per subband so that each field grows at its fastest
       rate in some words. After 65,535 blocks the tap pauses, and STATUS
       shows a count of 65,535, BLOCKS reads 0xFFFF and the open half is
       compared whole. After the last block BLOCKS reads 0, and the closed
       half and the set are compared with the model. The second window
       checks the skew path on the same sums. A burst of 65,536
       start-of-blocks then takes DROPPED_BLOCKS to 0xFFFF, and a burst of
       3 takes it to 1.
     - 50,432,516
   * - ``wrap``
     - 65,811 W = 4 windows of one payload block with gain and phase
       errors, back to back. ``cor_ready`` takes the first 1,088 beats
       (sets 0 to 271, sequence numbers 0 to 255 and 0 to 15) with a
       pseudo-random pattern, then holds set 272 for about 400 million
       cycles, so every later set is dropped. The tap pauses after 255 and
       257 windows, after 65,535 and 65,537 (WINDOWS at 0xFFFF and 1) and
       after 65,808 and 65,810 (DROPPED_SETS at 0xFFFF and 1). At each pause
       STATUS, with its sequence number, and all four counters are compared
       exactly. ``cor_ready`` then returns, set 272 arrives, and one more
       window sends set 65,810 with sequence number 18.
     - 404,373,632

The corner block takes the sums of a W = 16 window to these values, which
the closed tables of both windows contain:

=============  ========================  ==================================
field          largest pair term         sum over 2^21 pair terms
=============  ========================  ==================================
C_re           32,640 and -32,640        68,451,041,280 and -68,451,041,280
C_im           32,768 and -32,512        2^36 and -68,182,605,824
P_pos, P_neg   32,768                    2^36
M_pos, M_neg   2^22                      2^43
=============  ========================  ==================================

Run time
~~~~~~~~

``make long-runs`` took 15 to 17 s of wall time in four passes, with the
window run at 3 to 17 s and the wrap run at 8 to 17 s. On a heavily loaded
machine the wrap run took up to 44 s. With two simulator threads for each
run, the wrap run took anywhere from 14 s to 222 s, so the target gives each
run one thread. The same bench builds in Verilator, where both runs pass
with the same cycle counts, the window run in 85 s and the wrap run in
654 s.

Failing on bad input
~~~~~~~~~~~~~~~~~~~~

``make long-runs LONG_CORRUPT=1`` flips one expected word in each run
(``+corrupt_table=2`` and ``+corrupt_beat=1024``). Both runs failed and so
did the target:

.. code-block:: text

   ERROR 47387445.3 ns cycle 50358603: table X half 1 subband 0: M_pos 80000000000 expected 0
   window: FAIL in 3 s
   ERROR 1498242.3 ns cycle 1592181 link: beat 1024 is 0000000005ebfdfd (lane 0 seq 0 ...), expected 0040000005ebfdfd (lane 0 seq 1 ...)
   wrap: FAIL in 40 s

Each run was also given copies of the RTL with one planted fault, which are
not kept:

=========================================  ======  ============================================
fault                                      run     result
=========================================  ======  ============================================
DROPPED_BLOCKS stops at 0xFFFF             window  fails, DROPPED_BLOCKS 65535 where 1 is due
sequence number stops at 255               wrap    fails, 64 beats with sequence number 255
DROPPED_SETS stops at 0xFFFF               wrap    fails at the last three count checkpoints
M_pos add cut to 43 bits                   window  fails in 65 table words
C_im add cut to 37 bits, sign-extended     window  fails in 32 table words and 4 beats
C_re add cut to 36 bits, sign-extended     window  fails in 65 table words
C_re add cut to 37 bits, sign-extended     window  passes
=========================================  ======  ============================================

The last fault cannot be seen: a C_re sum is at most 68,451,041,280 in
magnitude, below 2^36, so 37 signed bits hold it for every W up to 16.

What the long runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each run repeats one block, so the estimates of the window run are those
  of a test pattern. They are still compared bit for bit with the model.
- Counters and STATUS are read with the tap paused, so no read meets an
  increment at a wrap.
- The runs use ``LANES`` = 8 and a 941 ps clk only.
- ``make long-runs`` is not part of CI's ``make test``.

We regenerate and compare the files after a change of the model or a plan::

    python3 tests/cases/gen_long.py
    python3 tests/cases/gen_long.py --check

Own scripts
-----------

Five scripts of our own cover the targets that sign-off does not measure.
Each has a make target without file prerequisites, so it judges whatever
the flow folder holds and never starts the flow. ``make signoff`` runs all
five through ``make targets`` with ``TARGET_STAGE=6_final`` and the routed
parasitics. The figures below come from those targets on the signed-off
layout in ``build/flow``.

Each script was also seen to fail on one planted fault. The faults are the
``[[fault]]`` entries of ``signoff/tse.toml``, and their builds are in
``tests/faults/``. The faults check plants each one in a copy of the project
and its build. It runs the target on a clean copy first, where the target
must pass without printing the expected message, and then on the broken
copy, where it must exit non-zero and print that message.
``signoff run signoff/tse.toml --only faults`` caught all six faults in
8 minutes at ``-j 4`` (483 s). Each build takes under 2 s, except the buffer
chain, which takes about 7 s.

Scan flush
~~~~~~~~~~

``make scan-flush`` runs ``scripts/scan_flush.py`` on ``TARGET_NETLIST``
(``6_final.v`` at sign-off). The script first traces each of the 16 chains
from its ``scan_in`` to its ``scan_out`` through buffers and inverters (the
kit's clock inverters too, which repair also puts on data nets), and
finds the clock port of every flop on the way. It then simulates the netlist
in four states with ``scan_en`` high and both clocks at 200 MHz. Each chain
is fed its own pseudo-random pattern, and its length and inversion are taken
from the first known bit at its output. The script passes when:

- every chain ends at its own ``scan_out``, chains 0 to 14 hold only clk
  flops and chain 15 only hclk flops, and every scan flop is on a chain;
- the simulated length and inversion of each chain equal the traced ones;
- every bit after the first known one comes out right.

Spare scan flops (instances named ``spare_*``) are counted apart and left
out of these rules while CLK, D, SE and SI are tied to a tie cell or a
constant and QN drives nothing. A spare that fails this counts as a design
flop, so a clocked flop that only carries the name must still be on a chain.

On the signed-off layout the 16 chains hold 11,562 flops, 764 or 765 on
each clk chain and 91 on the hclk chain. They flush in 1,658 shift cycles,
and the target takes 5 s.

Fault ``scan_chain_cut`` ties low the SI pin of the first flop in the
netlist that is fed straight from another flop
(``g_pol[0].g_lane[0].u_lane.aa_q[0]``, on chain 6). The trace stops there
and leaves 765 flops off their chain. The simulation measures chain 6 as 314
flops long and prints ``chain 6: 671 bits shifted out wrong``.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make reset-check`` runs ``scripts/reset_check.py``, which simulates the
RTL at ``LANES`` = 8 under ``tests/reset_check/tse_reset_tb.sv`` with every
flop and SRAM word unknown at the start. It runs on the RTL, so
``TARGET_STAGE`` does not apply. Both resets are held for four cycles of
their own clocks. The bench then checks that ``cor_valid`` is low in each of
400 clk cycles and that ``hreadyout`` and ``hresp`` are known in every hclk
cycle. It reads CTRL, STATUS and the four counters, and checks that some
control output was unknown before the reset. The script passes when the bench reports no error
and ``RESET CHECK PASS``.

The check passes. It watched 400 clk and 148 hclk cycles with no control
output wrong. CTRL read 0x400, STATUS 0x2 and the counters zero. The target
takes under a second.

Fault ``cor_valid_reset`` is a patch (``tests/faults/cor_valid_reset.patch``)
that takes ``valid_q`` of the result buffer out of the port reset.
``cor_valid`` then stays unknown in all 400 clk cycles, STATUS reads
``000000X2``, and the script prints ``a control output was wrong in 400 clk
and 0 hclk cycles``.

Power ratios
~~~~~~~~~~~~

``make power-ratios`` runs ``scripts/power_ratios.py`` on ``TARGET_NETLIST``,
``TARGET_DEF`` and ``TARGET_SPEF``. The script refuses a netlist and a DEF
that hold different cells, taps and fill aside. It simulates the netlist
under ``tests/power/tse_power_top.sv`` for the ``workload``, ``quarter`` and
``idle`` runs, with the flops started from a random state, and records the
activity over a window of each. The power analysis then takes the DEF, the
parasitics and that activity at SS. Standard-cell power excludes the SRAMs
and includes the clock port nets. The script passes when:

- idle and quarter-load cell power are within the specification's shares of
  full load;
- each window captured the blocks that its load calls for (32, 16 and none)
  and the idle window saw no block and no AHB transfer;
- every pin of the layout has activity from the simulation.

The target takes about 4.5 minutes, most of it in the power analysis
(about 260 s on an idle machine). Each simulation and the analysis stop
after 900 s, which fails the target.

========  ===========  ========  =============  ===============  ==============
load      bench run    blocks    cells (mW)     SRAMs (mW)       share of full
========  ===========  ========  =============  ===============  ==============
full      workload     32        13.63          17.54
quarter   quarter      16        4.52           5.35             33.2%
idle      idle         0         1.62           1.29             11.9%
========  ===========  ========  =============  ===============  ==============

The full window is 12,288 clk cycles, the quarter window 64 block periods
(24,576 cycles) and the idle window 4,096 cycles.

Fault ``lane_gate_open`` ties the enable of ``u_lanes_x_gate`` in the routed
netlist to the output of a tie-high cell, so the 3,440 X lane flops behind
it are clocked at idle. Idle cell power rises to 6.87 mW and quarter load to
9.05 mW, and the script prints ``idle is 40.8% of full load, over 15%`` and
the quarter miss at 53.8%.

Clock report
~~~~~~~~~~~~

``make clock-check`` runs ``scripts/clock_report.tcl`` on ``TARGET_DEF`` with
``TARGET_SPEF``, and writes the whole log to ``build/targets``. It measures
insertion and skew of both clocks, the share of flops behind clock gates and
the SLVT share of cells at SS. It exits non-zero on any of the misses
listed in Physical design, section "Measured insertion and skew". The target
takes about 60 s. It needs a layout with a clock tree and fails on the
default ``TARGET_STAGE`` of ``3_place``, so ``make targets`` is run with
``TARGET_STAGE=6_final``, as ``make signoff`` does. ``make clock-report``
runs the same script as a flow target that depends on the routed DEF.

Spare cells (``spare_*``) are counted apart and left out of the sinks, the
count of unclocked pins, the gated share and the SLVT share. A cell counts as
a spare only while every input is on a tie cell or a supply net and its
outputs drive nothing, a tie cell aside. Any other cell of that name is a
design cell, so a spare flop whose CLK is not tied is still reported as
reached by neither clock.

================================  ==============================
figure                            signed-off layout
================================  ==============================
clk latest, mean, earliest sink   245.4, 229.6, 196.3 ps
clk skew                          49.1 ps over 11,481 sinks
SRAM clock pins                   196.3 to 226.0 ps
hclk latest sink, skew            141.4 ps, 5.4 ps over 91 sinks
flops behind clock gates          11,481 of 11,562 (99.3%)
SLVT cells                        2,427 of 55,075 (4.4%)
================================  ==============================

Two faults catch it, one on the clock tree and one on gating:

- ``sram_clock_chain`` runs ``tests/faults/sram_clock_chain.tcl`` in OpenROAD
  on the routed DEF. It puts four BUFx4 in front of the clock pin of
  ``g_capture_sram[2]`` and writes the DEF back. That pin is then reached at
  361.2 ps, and the report prints ``MISS: clk insertion 361.2 ps over 350 ps``
  and ``MISS: clk skew 164.9 ps over 80 ps``.
- ``lane_gate_bypassed`` replaces ``u_lanes_x_gate`` in the routed DEF with a
  BUFx12f that drives the same tree, and takes the enable and scan enable
  pins off their nets. The report counts 8,041 gated flops and prints
  ``MISS: gated flops 69.5% under 90%``.

The buffer chain fault keeps the routed parasitics, which know nothing of
the four new nets, so those nets carry pin loads alone. The SRAM clock
arrives a little earlier than it would with wires, which only makes the
fault milder.

Floorplan check
~~~~~~~~~~~~~~~

``make floorplan-check-placed`` runs ``scripts/check_floorplan.tcl`` on
``TARGET_PLACED`` (the placed DEF, ``3_place.def``) with the flow settings.
It holds the placed design and the settings to the outline, utilization,
macro orientation and keep-outs, lane street density, pin sides, routing and
supply layers and scan chains, 45 checks in all, and fails if any of them
does. CI runs the same script as ``make floorplan-check`` after placement.
On the signed-off layout all 45 pass in about 60 s:

- the die is 191.7 um by 128.5 um (1.492), and the core equals the
  ``CORE_AREA`` setting;
- placed utilization is 60.5% and the lane street density 49.9%;
- every one of the 11,562 scan flops is on a chain, and ``scan_en`` has 3
  loads at its pin.

Spare flops are counted apart by the rule of the clock report and left out
of the checks that every scan flop is on a chain and every flop is a scan
flop. Spare cells still count in utilization and street density, because
they take area.

For release 1.1 the check judges the ECO placement before fill
(``build/eco/results/eco_placed.def``, ``make eco-floorplan-check-placed``).
The chain trace follows buffers, hold cells and inverters, because repair
on the routed layout put inverter pairs on some chains, where a trace
through buffers alone broke 6,100 flops off their chains.

Fault ``table_turned`` turns ``g_pol[0].u_table.u_macro`` from R0 to R180 in
the placed DEF. The check prints ``FAIL macro g_pol\[0\].u_table.u_macro is
R0 or MY (R180)`` and no other failure.
