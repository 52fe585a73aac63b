Interface
=========

This is what the estimator shows at its ports and registers. The behaviour
behind it is in the specification (``doc/spec.rst``).

Ports
-----

Every input is sampled on the rising edge of its clock, and every output
changes only after that edge.

================  =====  ======  ======  =============================================
port              dir    width   clock   meaning
================  =====  ======  ======  =============================================
clk               in     1               compute clock, 941 ps
rst_n             in     1       clk     compute reset, active low, synchronous
tap_valid         in     1       clk     the beat carries eight bins per polarization
tap_sob           in     1       clk     start of block, read with tap_valid
tap_data          in     256     clk     bins, see the tap map
cor_valid         out    1       clk     a correction beat is offered
cor_data          out    64      clk     correction beat, see the beat format
cor_ready         in     1       clk     the predistorter takes the beat
hclk              in     1               fabric clock, 2.5 ns
hresetn           in     1       hclk    fabric reset, active low, synchronous
hsel              in     1       hclk    AHB-Lite slave select
haddr             in     13      hclk    byte address
htrans            in     2       hclk    transfer type
hwrite            in     1       hclk    write
hsize             in     3       hclk    transfer size, only 3'b010 is legal
hready            in     1       hclk    previous transfer done
hwdata            in     32      hclk    write data
hrdata            out    32      hclk    read data
hreadyout         out    1       hclk    transfer done
hresp             out    1       hclk    1 for ERROR
scan_en           in     1               scan shift enable
scan_in           in     16              chain inputs
scan_out          out    16              chain outputs, low in the RTL
================  =====  ======  ======  =============================================

Tap map
-------

``tap_data[127:0]`` is polarization X and ``[255:128]`` polarization Y. Bin
8b+i of beat b sits at bits [16i+15:16i] of its half, I at [16i+7:16i] and Q at
[16i+15:16i+8], both two's complement.

Correction beat
---------------

=========  =====================================
bits       field
=========  =====================================
[63:62]    lane: 0 XI, 1 XQ, 2 YI, 3 YQ
[61:54]    window sequence number, modulo 256
[53:36]    skew correction, signed, 2^-16 sample
[35:18]    gain correction, signed, 2^-15
[17:0]     phase correction, signed, 2^-15 radian
=========  =====================================

A set is four beats in lane order. ``cor_valid`` is low while ``rst_n`` is
asserted and in the first cycle after it.

Register map
------------

``haddr`` is 13 bits. The lower 4 KB holds registers and the upper 4 KB the two
moment tables. Every access must be a 32-bit word access (``hsize`` =
3'b010, ``haddr[1:0]`` = 0). The responses to legal and illegal accesses are
given under Transfers.

=========  ==============  ======  ============================================
address    name            access  contents
=========  ==============  ======  ============================================
0x000      CTRL            RW      [0] enable, [1] content, [12:8] W
0x004      STATUS          RO      see below
0x008      BLOCKS          RO      [15:0] blocks captured, counted at beat 255
0x00C      DROPPED_BLOCKS  RO      [15:0] dropped or abandoned blocks
0x010      WINDOWS         RO      [15:0] closed windows
0x014      DROPPED_SETS    RO      [15:0] dropped correction sets
0x018      ID              RO      [31:16] block code, [15:0] release
0x01C-FFC  (none)          RO      reads as 0
0x1000     TABLE           RO      haddr[11] table (0 X, 1 Y), haddr[10:5]
 -0x1FFC                           word {half, subband}, haddr[4:2] offset
=========  ==============  ======  ============================================

Bits that the map does not list read as 0. CTRL resets to 0x0000_0400
(disabled, content 0, W = 4). A CTRL write of W outside 4 to 16 leaves the
whole register unchanged. Content 0 marks independent I and Q, content 1
diagonal training. Writes to the read-only registers, to unmapped register
addresses and to the table region change nothing.

STATUS, read from the clk domain:

=========  =================================================
bits       field
=========  =================================================
[0]        enable, as the clk copy holds it
[1]        armed
[2]        capturing
[3]        analysing (reads or pipeline in flight)
[4]        solver busy
[5]        result buffer holds a set
[6]        open half
[15:8]     window sequence number of the open window
[31:16]    blocks merged into the open window
=========  =================================================

The counters count from zero after a compute reset and wrap at 2^16. STATUS
and the counters are snapshots taken in the clk cycle that serves the read.

ID is a constant that names the block and its release:

=========  =================================================
bits       field
=========  =================================================
[7:0]      release minor number
[15:8]     release major number
[31:16]    block code, 0x75E0
=========  =================================================

The word read at 0x018 in each release:

=======  ============
release  ID read
=======  ============
1.0      0x0000_0000
1.1      0x75E0_0101
1.2      0x75E0_0102
1.3      0x75E0_0103
=======  ============

The 1,200 MHz grade and the compact derivative of 1.2 read 0x75E0_0102 as
well. From 1.3 on, each bit of the release number comes from a tie cell of
its own, so that a later release can change it in metal alone.

Release 1.0 had no ID register and reads 0 at 0x018, like every unmapped
register address. Software can therefore tell 1.0 from a later release by a
block code of 0.

A table word is 256 bits (``doc/spec.rst``, moment tables). Offset 0 reads bits
[31:0] from the SRAM and copies the whole word into a holding register. Offsets
1 to 7 return bits [32k+31:32k] of that copy, whatever table and word their
address names, so a field is never torn by a merge. The copy is undefined until
the first offset-0 read after power-up. Neither reset changes the copy, but an
offset-0 read that ends with ERROR or is cut by a fabric reset may have
replaced it with the word that it names.

Transfers
---------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE
and BUSY transfers get OKAY with no wait. ERROR takes two cycles, the first
with ``hreadyout`` low, as AHB-Lite requires.

================================  ==============================================
access                            response
================================  ==============================================
CTRL or ID read                   OKAY, no wait
CTRL write                        OKAY after one wait state, or ERROR after it
                                  for a bad W
write to STATUS, a counter or ID  OKAY, no wait
unmapped register                 OKAY, no wait
STATUS, counter or table read     waits for the clk domain, at most 16 hclk
                                  cycles, then OKAY with data, or ERROR while
                                  the clk domain is in reset
table write                       ERROR, no wait state before it
any other size or alignment       ERROR, no wait state before it
================================  ==============================================

Where requests meet
-------------------

Table port. Each table has one port, shared by the merge, the solver and AHB
reads. The merge owns fixed slots (a read, and a write three cycles later,
every 32 / LANES cycles while a block's subbands arrive). The solver takes
any other cycle it asks for, and an AHB read the next cycle that neither
wants. The solver asks for at most one word in 16 cycles, so an AHB read waits
at most four clk cycles for the port.

AHB read against a merge of the same word. The read returns the word as it
was before or after that merge write, never a mix, and which one is free.
Offsets 1 to 7 return the copy and never see a later merge.

Configuration write against a handshake in flight. The held data does not
change while a request is outstanding. A write made meanwhile updates CTRL at
once and is sent after the acknowledge. Several such writes are sent as one,
with the last value. The clk copy takes it at most six hclk and nine clk
cycles (23.5 ns) after its OKAY.

Configuration write in the first hclk cycle after a fabric reset. The address
phase is taken, CTRL is written, and the new value is sent whole.

Configuration write with no handshake in flight. The fabric side raises its
request one hclk cycle after the edge that ends the OKAY, and the clk copy
takes the new value at the third clk edge after the request rises, at most
5.3 ns after the OKAY at these clocks. A start-of-block 8 clk cycles after
the OKAY sees the new value. Every CTRL write, and the end of a compute reset,
sends the configuration once.

Configuration request against a compute reset. A request that has passed
both synchronizer stages before ``rst_n`` is released belongs to the
handshake that the reset ended, because the clk side serves a request only
after seeing it low since its reset. A start-of-block in the first clk cycle
after the reset therefore sees the kept configuration. A request that rises
before the fabric side sees the reset and crosses as the reset ends is served
at once, so from the second clk cycle after the reset a start-of-block can see
a write made just before or during the reset. The fabric side resends the
whole configuration once it sees the reset end, and the clk copy holds CTRL
at most six hclk and three clk cycles (17.8 ns) after the first clk edge that
samples ``rst_n`` high.

Fabric reset against a start-of-block. The clk copy of the configuration is
reset at the fourth clk edge after the hclk edge that samples ``hresetn`` low
(the registered fabric reset, two synchronizer stages and the registered
copy that opens the copy's clock gate). A start-of-block that reaches the tap
register at the third such edge is captured, and one at the fourth is not.

Start-of-block in the cycle the controller is re-armed. It is captured.

Start-of-block in the first clk cycle after a compute reset. It is captured if
the clk copy of the configuration is enabled, because a compute reset keeps
that copy.

A set finishing in the cycle the last beat of the previous set is
transferred. In releases 1.0 and 1.1 the buffer is not yet empty, so the set is
dropped and counted. Release 1.2 loads the set, keeps ``cor_valid`` high and
offers its XI beat from the next cycle. A set finishing while that last beat
is offered and ``cor_ready`` is low is dropped and counted in every release.

STATUS or counter read against an increment in the same cycle. The snapshot may
hold either value.

W written while a window is open. The window keeps the W it started with, and
the new value applies from the next window's first block.

Reset of the clk domain alone. See the specification (clocks and resets). A
table or status read in flight ends with ERROR, or with OKAY and correct data
if the clk side had already answered it. A read made while the fabric side
sees the clk domain in reset ends with ERROR. The fabric side's view of
``rst_n`` lags it by one to three hclk cycles, so a read made just after
``rst_n`` ends may still get ERROR.

Reset of the hclk domain alone. The AHB slave ends any transfer, CTRL returns
to its reset value, and the clk copy of the configuration is reset to it too.
A read request in flight is dropped on both sides, and the next request is
served only after the clk side has seen the old one low.

Access in the first cycle after each reset. After ``hresetn`` the address
phase in the first cycle is taken. After ``rst_n`` a start-of-block is
captured, ``cor_valid`` is low, and ``cor_ready`` is ignored until a set is
offered.

1,200 MHz grade
---------------

The 1,200 MHz grade is release 1.2 laid out again for ``clk`` at 833 ps. It
has the ports, registers, ID and behaviour of 1.2. The times above that are
given in nanoseconds are for 941 ps. Only the clk period and the port
budgets that follow it differ:

======================================  ======  ===========  ===========
ports                                   clock   1.0 to 1.2   grade
======================================  ======  ===========  ===========
clk                                             941 ps       833 ps
hclk                                            2.5 ns       2.5 ns
tap_valid, tap_sob, tap_data            clk     376 ps       333 ps
cor_ready, cor_valid, cor_data          clk     470 ps       417 ps
rst_n, scan_in[14:0], scan_out[14:0]    clk     376 ps       333 ps
AHB ports, hresetn                      hclk    1,100 ps     1,100 ps
======================================  ======  ===========  ===========

Both clocks still run at 200 MHz in scan shift.

Compact derivative
------------------

The compact derivative is release 1.2 laid out again at 941 ps in a
smaller outline. Its ports, registers, ID, behaviour, clocks and budgets
are those of 1.2 in every section above. Only the pin positions and the
outline differ (integration notes, Compact derivative).

Integration rules
-----------------

- Both resets are asserted and released synchronously to their own clock, meet
  the stated input delays, and last at least four cycles of that clock.
- ``tap_sob`` marks beat 0 of a block, with ``tap_valid``. The equalizer
  selects blocks of one content kind for a window and sets the content bit to
  match (independent I and Q for gain and phase, diagonal training for skew).
- ``scan_en`` is low in functional mode. Both clocks run at 200 MHz in scan
  shift.
- Supplies are one pair, VDD and VSS, on the M9 straps.
