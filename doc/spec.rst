Transmitter skew and imbalance estimator
========================================

The estimator (level ``tse``, top module ``tse``) watches the frequency-domain
blocks that the equalizer forwards on a 256-bit tap. It pairs every bin f with
its mirror -f, accumulates five moments of each pair into two moment tables,
and when a window of blocks closes it solves for skew, gain and phase
corrections of the XI, XQ, YI and YQ lanes. The corrections go to the transmit
predistorter over a 64-bit valid/ready link. A 32-bit AHB-Lite slave on the
fabric clock configures the block and reads the tables and counters.

This note is the specification. Ports, registers and every place where two
requests meet are in the interface description (``doc/interface.rst``). The
floorplan, clock tree and power grid are in ``doc/physical.rst``.

Block format
------------

A block is 2,048 bins per polarization in FFT order. Bins 0 to 1,023 are the
non-negative half and bins 1,024 to 2,047 the negative half, so bin n stands
for frequency n for n < 1,024 and n - 2,048 otherwise. A bin is a complex value
with 8-bit two's-complement I and Q.

The tap carries eight bins per polarization a beat, so a block is 256 valid
beats. Beat b carries bins 8b to 8b+7. ``tap_sob`` marks beat 0 and is only
read together with ``tap_valid``. There is no backpressure, and a beat with
``tap_valid`` low carries nothing.

Capture
-------

The tap pins are registered once, in the tap register, and the SRAM inputs are
driven from that register. We call the cycle in which the tap register holds
beat 0 of a captured block its cycle 0.

The capture controller is in one of three states:

- armed: waiting for a start-of-block;
- capture: writing valid beats, counted 0 to 255;
- analysis: the pair reader is reading the block.

A start-of-block in the tap register while armed and enabled starts a capture,
and that beat is written in the same cycle. Beat 255 moves the controller to
analysis. The analysis reads take 1,024 / LANES cycles, and the controller is
armed again in the cycle after the last read. With a start-of-block in the tap
register in that cycle, a back-to-back tap therefore yields one captured block
every 256 + 1,024 / LANES cycles, the block period (384 at LANES = 8, the
implemented size). There is no spare cycle in that loop. A tap that sends
whole blocks every 256 cycles offers a start-of-block only on a multiple of
256 cycles, so at LANES = 8 it yields a captured block every 512 cycles.

A start-of-block that arrives during capture abandons the partial block,
counts it as dropped, and restarts the capture with the new beat as beat 0. A
start-of-block during analysis is dropped and counted. The enable bit only
gates arming. A block in capture or analysis when the enable falls is
finished, and no start-of-block is counted while the block is disabled and
armed.

Capture memory
--------------

Each polarization has four 128x64 macros: positive a (``pa``), positive b
(``pb``), negative a (``na``) and negative b (``nb``). A word holds four bins,
bin t of the word at bits [16t+15:16t] with I in the low byte.

============  =========================================
macro         word k holds bins
============  =========================================
pa            8k to 8k+3
pb            8k+4 to 8k+7
na            1,024 + 8k to 1,024 + 8k+3
nb            1,024 + 8k+4 to 1,024 + 8k+7
============  =========================================

Beat b < 128 writes word b of ``pa`` and ``pb`` in both polarizations; beat
128 + k writes word k of ``na`` and ``nb``. Four macros of each polarization
are written a beat, never more.

Pairing and read sequence
-------------------------

Pair f, for f = 0 to 1,023, joins the positive bin f with the negative bin
(2,048 - f) mod 2,048. Bin 0 is its own mirror, so pair 0 uses bin 0 for both
operands. Bin 1,024 has no mirror and is never read into a pair. There are
1,024 pairs a polarization, in 32 subbands of 32 pairs: subband s holds pairs
32s to 32s+31.

In analysis cycle c (0 to 1,024 / LANES - 1), lane j of each polarization
takes pair f = LANES * c + j. The negative half is read in descending word
order, and the mirrors of a positive word straddle two negative words, so the
reader keeps bin 0 of the ``na`` word of the previous read (the word of
address 128 - k when ``pa`` word k is read). For pair 0 that carried bin is bin
0 of ``pa`` word 0.

=======  ===============================================  =============
LANES    reads in cycle c                                 cycles
=======  ===============================================  =============
2        c = 4k: pa[k], nb[127-k]; c = 4k+2: pb[k],        512
         na[127-k]; odd cycles reuse the words just read
4        c = 2k: pa[k] with nb[127-k]; c = 2k+1: pb[k]     256
         with na[127-k]
8        c = k: pa[k], pb[k], nb[127-k], na[127-k]         128
=======  ===============================================  =============

At LANES = 2 lane j of cycle 4k+1 takes bin 2+j of the positive word read in
cycle 4k, and likewise for 4k+3.

Moments
-------

For pair f let Z(f) = a + jb be the positive bin and Z(-f) = c + jd its mirror.
Each pair lane forms, exactly:

==========  ===========================  ===========================
moment      formula                      range
==========  ===========================  ===========================
C_re        ac - bd                      -32,640 to 32,640
C_im        ad + bc                      -32,512 to 32,768
P_pos       a^2 + b^2                    0 to 32,768
P_neg       c^2 + d^2                    0 to 32,768
M_pos       (round(P_pos))^2             0 to 2^22
M_neg       (round(P_neg))^2             0 to 2^22
==========  ===========================  ===========================

C = C_re + j C_im is Z(f) Z(-f), the correlation of a bin with the conjugate
of its mirror's conjugate, which is the image term that gain and phase errors
leave. round(P) = (P + 8) >> 4 rounds the 16-bit power half up to 12 bits
(at most 2,048).

Each of the twelve moment trees (six moments, two polarizations) adds the
LANES lane outputs of a cycle. Each subband accumulator loads the tree output
in the first cycle of a subband and adds it in the other 32 / LANES - 1
cycles, so a subband sum is exact: C fields fit 22 bits signed, P fields 21
bits and M fields 28 bits.

Moment tables
-------------

Each polarization has one 64x256 table. Word address {half, s} holds subband s
of window half ``half``:

==========  ==========
bits        field
==========  ==========
[39:0]      C_re sum
[79:40]     C_im sum
[119:80]    P_pos sum
[159:120]   P_neg sum
[207:160]   M_pos sum
[255:208]   M_neg sum
==========  ==========

C fields are two's complement, the others unsigned. Sums over at most 2^16
blocks are exact: a cross-correlation or power sum is at most 2^36 in magnitude
and a fourth-order sum at most 2^43.

Merge
-----

For each polarization and subband the merge reads the table word of the
block's half, adds the subband sums field by field and writes the word back.
For the first block of a window the clear select writes the subband sums alone,
so a half is never cleared separately and stale content is never read. Each
field add is one cycle, between the read-data register and the write-data
register, with the clear select and operand isolation in that cycle.

The merge owns fixed slots of its table port. With F = 32 / LANES cycles a
subband, a subband's read is issued in one cycle and its write three cycles
later, once every F cycles for as long as the block's subbands arrive.

Windows
-------

A window is 2^W blocks, with W from the configuration (4 to 16). The window
state is the open half, the count of blocks merged into it, and the W and
content bit latched for the window.

Each block is tagged at its first analysis read with its half (the open half)
and a first-block bit (set when the count is zero). When the first-block bit
is set, W and the content bit are latched from the configuration for the
window. The tag travels down the pipeline with its data to the merge.

The block boundary is the last merge write of a block. There the count
advances, and when it reaches 2^W the window closes: the open half flips, the
count returns to zero, the window sequence number advances, and the solver
starts on the closed half. A write of W or of the content bit takes effect at
the next window's first block. The window in progress keeps its own. With the
enable low, the window stays open with its count and continues once the
estimator is enabled again.

The last merge write of a block comes eleven clk cycles after its last
analysis cycle (c = 1,024 / LANES - 1). The solver starts in the cycle after
the close, so a window's set finishes 1,294 clk cycles after the last analysis
cycle of its last block when every table request is granted within four
cycles.

At the shortest window, 16 blocks of at least 384 cycles (6,144 cycles at
LANES = 8), the solver, which takes 1,282 cycles when every table request is
granted within four cycles, has finished before the next close.

Solver
------

The solver reads the 32 words of each polarization's closed half, X first,
subband 0 first, and computes three estimates for the polarization. All
arithmetic is on integers, and ``>>`` is an arithmetic shift (floor).

For each subband s, with the fields of its word:

1. SC_re += C_re, SC_im += C_im, SP += P_pos + P_neg.
2. x = P_pos + P_neg and y = P_neg - P_pos.
3. A_s = 0 if x = 0. Otherwise let L be the bit length of x, sh = max(0,
   L - 22), X = x >> sh, Y = y >> sh and Z = 0, and run 16 CORDIC vectoring
   iterations, i = 0 to 15: if Y >= 0, (X, Y, Z) becomes (X + (Y >> i),
   Y - (X >> i), Z + T_i), else (X - (Y >> i), Y + (X >> i), Z - T_i).
   A_s is the final Z, an angle in units of pi / 2^15. A small x is never
   shifted up, so below x = 2^14 the angle loses accuracy (about 15 LSB at
   2^12). Only a near-silent subband is that small.
4. S += A_s * (64s + 31).

The arctangent constants are T_i = round(atan(2^-i) * 2^15 / pi): 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

After the 32 subbands, with div(N, D) = 0 for D = 0 and otherwise
sign(N) * min(floor(abs(N) / D), 2^17 - 1):

- skew e_t = div(-4096 * S, 44,662,816), in units of 2^-16 of a sample;
- gain e_g = div(-SC_re * 2^16, SP), in units of 2^-15;
- phase e_p = div(-SC_im * 2^16, SP), in units of 2^-15 radian.

44,662,816 is the sum of (64s + 31)^2 over the 32 subbands, so the skew is a
least-squares slope through the origin of A_s against the subband centre.

The estimates are impairments of the Q lane relative to the I lane: the skew is
the Q lane's delay, the gain its relative amplitude error, and the phase its
quadrature error. Each is split between the two lanes of the polarization. For
an estimate e the I lane gets e - (e >> 1) and the Q lane -(e >> 1), so that
the Q lane's correction minus the I lane's is -e.

What the moments can show depends on the content of the selected blocks, and
the window's content bit tells the solver which content it was:

- Content 0, independent I and Q (payload). Z(f) Z(-f) averages to
  (1 - g^2 e^(2j phi)) P / 2 and the summed powers to (1 + g^2) P, so
  2 SC / SP is close to -(epsilon + j phi) for a gain 1 + epsilon and a phase
  phi. Skew leaves no trace in any moment of independent lanes, so the skew
  field is sent as zero.
- Content 1, diagonal training (the Q lane carries the I lane's symbols). The
  power of bin f is then 2 \|I\|^2 (1 + sin 2 pi f tau) and that of -f
  2 \|I\|^2 (1 - sin 2 pi f tau) for a Q delay tau, so the mirrored power
  imbalance gives the signed skew. Gain and phase errors both turn the diagonal
  by about epsilon + phi and cannot be told apart, so those fields are sent as
  zero.

The equalizer's selection rule is an integration matter. The estimates are
first order: the gain estimate's mean is (g^2 cos 2 phi - 1) / (1 + g^2), not
exactly epsilon, so the predistorter applies each received correction as an
increment and the loop converges. With independent content the gain and phase
estimates spread by about 0.7 / sqrt(blocks) of their value, so gain and phase
windows need W of about 12.

The solver does not read the fourth-order sums. They stay in the tables, where
software reads them with the powers to judge each subband's content (the
ratio M / P^2 tells constant-modulus training from payload).

Result buffer and correction link
---------------------------------

A finished set is four beats, XI, XQ, YI and YQ in that order. ``cor_data``
and ``cor_valid`` hold while ``cor_valid`` is high and ``cor_ready`` is low. A
beat is transferred in a cycle with both high. A set that the result buffer
cannot take is dropped and counted in DROPPED_SETS in the cycle in which it
finishes, so a set is never torn and the solver never waits.

In releases 1.0 and 1.1 the result buffer takes a set only when it is empty.
A set that finishes while the buffer still holds an unsent beat is dropped and
counted. ``cor_valid`` rises in the cycle after the set is loaded: a set
finished in cycle t while the buffer is empty is taken, and ``cor_valid`` is
high from cycle t + 1.

In release 1.2 the buffer takes a set when it is empty, or when the last beat
(YQ) of the set it holds is transferred in the same cycle. A set finished in
cycle t while the buffer is empty is offered from t + 1 as before. A set
finished in the cycle t of that last transfer is loaded at t, ``cor_valid``
stays high, and its XI beat is offered from t + 1. A set that finishes while
an earlier beat is unsent, or while YQ is offered and ``cor_ready`` is low, is
still dropped and counted.

=========  =====================================
bits       field
=========  =====================================
[63:62]    lane: 0 XI, 1 XQ, 2 YI, 3 YQ
[61:54]    window sequence number, modulo 256
[53:36]    skew correction, 2^-16 sample
[35:18]    gain correction, 2^-15
[17:0]     phase correction, 2^-15 radian
=========  =====================================

The window sequence number counts closed windows from zero after a compute
reset, dropped sets included, in every release. A set carries the sequence
number that its window had while open, so the first window after a reset
sends 0.

Clocks and resets
-----------------

``clk`` (941 ps) runs capture, analysis, tables, solver and link. ``hclk``
(2.5 ns) runs the AHB-Lite slave and its registers. The clocks are
asynchronous.

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are
active low and synchronous, asserted and released on an edge of their own
clock and timed as ordinary inputs. A reset lasts at least four cycles of its
clock. Every flop has a synchronous reset or none.

Interface flops (the capture controller, ``cor_valid`` and the result buffer's
control, the AHB slave) are reset by the port directly, so a transfer in the
first cycle after a reset is taken. The rest of a domain uses a registered copy
of its reset, which is also ORed into every clock-gate enable of the domain.

A compute reset (``rst_n`` alone):

- empties the pipeline, stops the solver, empties the result buffer and holds
  ``cor_valid`` low; a set cut short is not resumed;
- returns the window to half 0 with a count of zero and the sequence number
  to zero, and clears the counters; the tables keep their content, which the
  next window's first block overwrites;
- keeps the clk copy of the configuration, so a start-of-block in the first
  cycle after the reset is captured;
- ends the clk side of every handshake. Table and status reads made while clk
  is in reset end with an ERROR response after a bounded wait. A configuration
  write made meanwhile is kept, and the fabric side sends its whole
  configuration again once it sees the compute reset end. The interface
  description (configuration request against a compute reset) bounds when
  the clk copy holds it.

A fabric reset (``hresetn`` alone):

- returns the AHB registers to their reset values (enable low);
- resets the clk copy of the configuration through the synchronized fabric
  reset, whose registered copy also opens that copy's clock gate, so capture
  is disabled from the next re-arm and the blocks in hand finish;
- ends the hclk side of every handshake.

Crossings
---------

Every crossing uses the two-flop synchronizer ``tse_sync``. Each reset is
brought into the other domain. Configuration goes from hclk to clk, and table
and status reads are a request from hclk with a held address and a response
from clk with held data. Both use four-phase levels. The requester changes its
held data only while its request and the acknowledge are both low.

Each handshake is reset on both sides by either domain's reset. After its own
reset, the clk side serves a read request only once it has seen that request
low, so a request left high from before the reset is never served. After a
fabric reset, or once the fabric side sees a compute reset, the fabric side
drops its request and raises a new one only after it has seen the acknowledge
low.

The held data changes only on the edge that raises its request and stays
stable until after the acknowledge is seen. The receiving side samples it no
earlier than two of its own cycles after the request rises, so each held bus
is bounded by one clk period (941 ps) with ``set_max_delay``.

Clock gating
------------

There are two gating levels. A unit gate for each unit (X lanes, Y lanes, trees
and accumulators, merge, solver, result buffer data, status counters, the clk
configuration copy, the read holding register, the AHB registers) sits where a
branch buffer would be. Group gates, inferred in synthesis from register
enables, drive groups of about 32 flops. Every SRAM clock is gated by its chip
enable, and chip enables are held off in scan shift. The gate cell is the ICG,
whose test enable is ``scan_en``.

The interface control flops stay ungated: the tap register and capture
controller, ``cor_valid`` and the result buffer's control, the handshake
levels, the synchronizers and the sources of gate enables. The tap register is
clocked in the cycle a start-of-block arrives after any idle time.

Unit gates of the lanes, trees and merge stay open until the pipeline is empty.

From release 1.3 four more unit gates stand between the clock and group
gates that synthesis infers. They serve the pair reader's data registers, the
read data of both table ports, the window controller's data registers and
the eight capture SRAM gates. Each is enabled by the OR of the enables of
what it serves and the registered compute reset, so every register behind
it takes the same value in every cycle as in 1.2. The control flops of
these units stay on the ungated clock. The tap register stays behind its
eight group gates, which ``tap_load`` enables in the cycle of each beat.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` stand in the RTL, with
``scan_out`` tied low there. Sixteen full-scan chains of SDFH flops are
stitched after the first global placement, each within one clock domain, so no
lockup latch is needed. No chain ends on the first stage of a synchronizer.
In shift mode both clocks run at 200 MHz.

1,200 MHz grade
---------------

The 1,200 MHz grade (level ``tse_1200``) is a second hard macro of release
1.2 for a derivative that runs ``clk`` at 1.2 GHz. It has the ports,
registers, behaviour and ID (0x75E0_0102) of 1.2. Only the clk period and
the budgets that follow it change.

===================================  ============  ============
clock                                1.0 to 1.2    grade
===================================  ============  ============
``clk``, functional                  941 ps        833 ps
``hclk``, functional                 2.5 ns        2.5 ns
both clocks, scan shift              200 MHz       200 MHz
===================================  ============  ============

Each clk interface keeps its share of the period. The budgets count from
the mean clock arrival at the flops, as at 941 ps.

==================================================  ==========  ==========  ==========
ports or paths                                      share of    1.0 to 1.2  grade
                                                    clk period
==================================================  ==========  ==========  ==========
``tap_valid``, ``tap_sob``, ``tap_data``            40%         376 ps      333 ps
``cor_ready``, ``cor_valid``, ``cor_data``          50%         470 ps      417 ps
``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``    40%         376.4 ps    333.2 ps
AHB ports and ``hresetn``                                       1,100 ps    1,100 ps
``scan_in[15]``, ``scan_out[15]``                               1,000 ps    1,000 ps
held buses between the clocks                       100%        941 ps      833 ps
==================================================  ==========  ==========  ==========

A compute reset lasts at least four clk cycles, 3.3 ns in the grade.

Compact derivative
------------------

The compact derivative (level ``tse_compact``) is a third hard macro of
release 1.2, for a package whose slot for the estimator is smaller. It has
the ports, registers, behaviour, clocks, budgets and ID (0x75E0_0102) of
1.2, and every target of ``tse``, in an outline of at most 22,173 um2
(90% of the 1.0 die) of about 3:2. Its ports keep their edges, layers and
order; their positions and the outline are new (integration notes,
Compact derivative).

Release 1.3
-----------

Release 1.3 is the 1.2 function laid out again from synthesis at 941 ps in
the 1.0 outline, with the ports, pins, pin order, registers, behaviour,
clocks and budgets of 1.2, for a lower standard-cell power at quarter load.
Its ID reads 0x75E0_0103. Each of the 16 bits of the release number is
driven by a tie cell of its own (high or low by its value), which synthesis
and layout keep. Beside each bit's load gate, in the same row, stands a
spare tie cell of the other value, so a later release number can be set by
handing a bit's net to its spare in M1, V1 and M2 alone (physical notes,
Release 1.3).
The new unit gates (Clock gating) change no register value, so 1.3 leaves
no internal register unspecified that 1.2 specified.
