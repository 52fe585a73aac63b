Reference model
===============

The reference model (``model/tse_model.py``) computes what the estimator
produces, bit for bit, from the tap beats to the correction beats. It is plain
Python 3.11 with NumPy and follows the specification (``doc/spec.rst``)
step by step: capture, pairing, moments, subband sums, the merge into the
moment tables, windows, the solver and the result buffer. The only timing it
models is that of the result buffer. Everything before it is transaction
level, one captured block at a time.

We run its own tests with::

    python3 -m pytest tests/model -q

Data formats
------------

================  ==========================================================
item              form in the model
================  ==========================================================
block             integer array of shape (2, 2048, 2): polarization (X, Y),
                  bin in FFT order, then I and Q
tap beat          256-bit ``int``, the value of ``tap_data`` in one beat
capture words     ``{"X": {"pa": [...], "pb": ..., "na": ..., "nb": ...}, "Y":
                  ...}``, 128 words of 64 bits per macro
table word        256-bit ``int`` with the field layout of the moment tables
correction beat   64-bit ``int``, the value of ``cor_data``
================  ==========================================================

Wherever a block is taken, a list of its 256 tap beats can stand in for it.
The beats then pass through the capture macros, so the memory layout is
exercised too.

Estimator
---------

``Estimator`` takes captured blocks in order and returns a ``WindowResult``
for every block that closes a window. The configuration is latched when a
window's first block is merged, so a call to ``configure`` during a window
applies from the next window on. ``reset`` behaves like a compute reset: the
window returns to half 0 with a count of zero and the sequence number to zero,
while the tables and the configuration are kept.

.. code-block:: python

    from model import tse_model as tm

    estimator = tm.Estimator(w=6, content=0)
    blocks = tm.make_blocks(64, content=0, epsilon=0.02, phi=0.03, seed=1)
    for result in estimator.add_blocks(blocks):
        print(result.seq, [hex(beat) for beat in result.beats])

=============  ==============================================================
field          meaning
=============  ==============================================================
``index``      windows closed before this one since the last reset
``seq``        window sequence number carried by the beats (index mod 256)
``half``       table half that closed
``w``          W latched for the window
``content``    content bit latched for the window
``tables``     the closed half of each table, (X, Y), 32 words each
``estimates``  raw solver outputs (skew, gain, phase) for X and Y, before the
               content bit blanks fields
``beats``      the four correction beats, XI, XQ, YI and YQ
=============  ==============================================================

``estimator.table(pol)`` returns all 64 words of a table for comparison with
AHB table reads. A word that was never written is ``None``, because the SRAM
content is undefined until then. ``run_estimator(blocks, w, content,
changes)`` runs a whole sequence, with ``changes`` mapping a block number to
the ``configure`` arguments given before that block.

The testbench must decide which blocks are captured (the capture controller's
timing and the enable), and it passes only those blocks to the model.

Functions
---------

The steps are also available one by one, so that a testbench can check a unit
on its own.

============================================  ===================================
function                                      result
============================================  ===================================
``block_to_beats(block)``                     256 tap beats of a block
``beats_to_block(beats)``                     the block that 256 beats carry
``capture(beats)``                            capture macro words
``words_to_block(words)``                     block rebuilt from capture words
``pair_reader(words_pol, lanes)``             per analysis cycle, the lane
                                              operands (f, positive, mirror)
``mirror(f)``                                 mirror bin of pair f
``pair_moments(positive, negative)``          six moments of one pair
``moments(bins)``, ``subband_sums(bins)``     moments of all pairs, subband sums
``pack_word(fields)``, ``unpack_word(word)``  table word from fields and back
``merge_word(word, sums, first)``             merged table word
``cordic_angle(x, y)``                        CORDIC angle, units of pi / 2^15
``div(n, d)``                                 saturating divide
``estimate(words)``                           raw (skew, gain, phase)
``split(value)``                              (I lane, Q lane) corrections
``pack_beat(lane, seq, skew, gain, phase)``   correction beat
``unpack_beat(beat)``                         beat fields, signed
``solve(words_x, words_y, content, seq)``     the four beats of a window
============================================  ===================================

Result buffer
-------------

``ResultBuffer(release)`` is a cycle model. Each call of ``cycle(set_beats,
cor_ready)`` is one clk cycle, with ``set_beats`` the set that the solver
finishes in that cycle or ``None``. Its ``cor_valid`` and ``cor_data`` are the
outputs during the cycle, and the call returns the beat transferred, whether
the set was loaded, and whether it was dropped. A set loaded in cycle t is
offered from cycle t + 1. At releases ``"1.0"`` and ``"1.1"`` (the default) a
set that finishes while any beat is still held, including the cycle in which
the last beat is transferred, is dropped. At ``"1.2"`` a set that finishes in
the cycle of the last beat's transfer is loaded instead.

``run_link(sets, cor_ready, end_cycle, release)`` runs the same model over a list of
(finish cycle, beats) pairs, with ``cor_ready`` as a list indexed by cycle or
a function of the cycle. It returns the transfers as (cycle, beat) pairs and
the numbers of the loaded and dropped sets. The solver's finish cycles come
from the testbench, because the specification bounds the solver's cycle count
but does not fix it.

Registers
---------

``register_read(address, release, ctrl, status, counters)`` returns the word
that an OKAY read of a register address gives at release ``"1.0"``,
``"1.1"`` (the default) or ``"1.2"``. CTRL, STATUS and the counters come from the
arguments, with the bits that the register map leaves out cleared and the
counters taken modulo 2^16. ``id_word(release)`` is the ID register alone,
0x75E0_0101 at release 1.1, 0x75E0_0102 at 1.2 and 0 at 1.0, which had no
such register. Every
other address below 0x1000 reads 0. A table address, a misaligned address or
an unknown release raises ``ValueError``.

.. code-block:: python

    tm.register_read(0x018)                  # 0x75E00101
    tm.register_read(0x018, release="1.0")   # 0
    tm.register_read(0x000, ctrl=0x0603)     # 0x0603

Synthetic blocks
----------------

``make_blocks(count, content, epsilon, phi, tau, seed)`` returns blocks of
shape (count, 2, 2048, 2) as 8-bit integers. Each polarization carries
z = i + j (1 + epsilon) e^(j phi) q(t - tau), with the delay applied as a
linear phase over signed frequency. Content 0 draws independent 4-level
symbols for i and q (16-QAM), and content 1 sets q = i. Each parameter is one
value or an (X, Y) pair. At the default RMS of 25 per component no more than
4 values in a million clip in the test runs.

With content 0 the image term of independent I and Q is random. At the
tested values its spread is about 0.7 / sqrt(blocks) of the image itself, so
we check gain and phase recovery at W = 12, where the spread is near 1%. At
W = 6 the 10% tolerance fails for a third or more of seeds. The gain estimate
also carries a second-order bias. Its expected value is
(g^2 cos 2 phi - 1) / (1 + g^2) for a gain g = 1 + epsilon, about 6% below
epsilon at the tested values. With content 1 the skew follows from the power
ratio of each pair alone, so it is within about 1% from W = 4 on.

=========  =====================================  =========  ===========
content    injected (X, Y)                        W          measured
=========  =====================================  =========  ===========
0          gain 0.02, -0.02                       12         -6.6%, +5.6%
0          phase 0.03, -0.03 radian               12         +1.7%, -2.9%
1          skew 0.05, -0.03 sample                6          +1.3%, +1.7%
=========  =====================================  =========  ===========

The measured column is the raw estimate divided by the injected value, minus
one, for the seeds that the tests use.
