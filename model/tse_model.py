import math
from dataclasses import dataclass, field

import numpy as np

# BLOCK AND MEMORY SIZES
BINS = 2048
HALF = 1024
PAIRS = 1024
SUBBANDS = 32
SUBBAND_PAIRS = 32
BEATS = 256
CAPTURE_WORDS = 128
TABLE_WORDS = 64

POLARIZATIONS = ("X", "Y")
MACROS = ("pa", "pb", "na", "nb")
LANES = ("XI", "XQ", "YI", "YQ")
LEGAL_LANES = (2, 4, 8)
W_MIN = 4
W_MAX = 16
RELEASES = ("1.0", "1.1", "1.2", "1.3")

# TABLE WORD LAYOUT
FIELDS = ("c_re", "c_im", "p_pos", "p_neg", "m_pos", "m_neg")
FIELD_OFFSET = (0, 40, 80, 120, 160, 208)
FIELD_WIDTH = (40, 40, 40, 40, 48, 48)
FIELD_SIGNED = (True, True, False, False, False, False)
FIELD_MASK = tuple((1 << width) - 1 for width in FIELD_WIDTH)

# SOLVER CONSTANTS
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_BITS = 22
SKEW_NORM = 44_662_816
DIV_LIMIT = (1 << 17) - 1

# CORRECTION BEAT LAYOUT
BEAT_FIELD_WIDTH = 18
BEAT_FIELD_MASK = (1 << BEAT_FIELD_WIDTH) - 1

MIRROR_INDEX = (BINS - np.arange(PAIRS)) % BINS


def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"release {release!r}, expected one of {', '.join(RELEASES)}")


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def as_block(block):
    """Return a block as an int64 array [polarization][bin][I, Q].

    A list of 256 tap beats is accepted too and goes through the capture
    memories.
    """
    if isinstance(block, np.ndarray) and block.ndim == 3:
        if block.shape != (2, BINS, 2):
            raise ValueError(f"block shape {block.shape}, expected (2, {BINS}, 2)")
        return block.astype(np.int64)
    if len(block) == BEATS:
        return words_to_block(capture(block))
    array = np.asarray(block, dtype=np.int64)
    if array.shape != (2, BINS, 2):
        raise ValueError(f"block shape {array.shape}, expected (2, {BINS}, 2)")
    return array


# TAP BEATS

def pack_bins(bins):
    """Pack (I, Q) pairs into an integer, bin t at bits [16t+15:16t], I low."""
    value = 0
    for position, (i_part, q_part) in enumerate(bins):
        value |= ((int(q_part) & 0xFF) << 8 | (int(i_part) & 0xFF)) << (16 * position)
    return value


def unpack_bins(value, count):
    """Inverse of pack_bins for count bins."""
    bins = []
    for position in range(count):
        chunk = (value >> (16 * position)) & 0xFFFF
        bins.append((to_signed(chunk & 0xFF, 8), to_signed(chunk >> 8, 8)))
    return bins


def block_to_beats(block):
    """Return the 256 tap_data values (256-bit ints) that carry a block."""
    block = as_block(block)
    beats = []
    for beat in range(BEATS):
        lo = pack_bins(block[0, 8 * beat:8 * beat + 8])
        hi = pack_bins(block[1, 8 * beat:8 * beat + 8])
        beats.append(hi << 128 | lo)
    return beats


def beats_to_block(beats):
    """Return the block that 256 tap beats carry."""
    if len(beats) != BEATS:
        raise ValueError(f"{len(beats)} beats, expected {BEATS}")
    block = np.zeros((2, BINS, 2), dtype=np.int64)
    for beat, value in enumerate(beats):
        for pol in range(2):
            half = (value >> (128 * pol)) & ((1 << 128) - 1)
            block[pol, 8 * beat:8 * beat + 8] = unpack_bins(half, 8)
    return block


# CAPTURE MEMORIES

def capture(beats):
    """Write 256 tap beats into the capture macros.

    Returns {"X": {"pa": [128 words], "pb": ..., "na": ..., "nb": ...}, "Y": ...}
    with 64-bit words as the SRAMs hold them.
    """
    if len(beats) != BEATS:
        raise ValueError(f"{len(beats)} beats, expected {BEATS}")
    words = {pol: {macro: [0] * CAPTURE_WORDS for macro in MACROS} for pol in POLARIZATIONS}
    word_mask = (1 << 64) - 1
    for beat, value in enumerate(beats):
        if beat < CAPTURE_WORDS:
            low_macro, high_macro, address = "pa", "pb", beat
        else:
            low_macro, high_macro, address = "na", "nb", beat - CAPTURE_WORDS
        for index, pol in enumerate(POLARIZATIONS):
            half = value >> (128 * index)
            words[pol][low_macro][address] = half & word_mask
            words[pol][high_macro][address] = (half >> 64) & word_mask
    return words


def macro_bins(macro, address):
    """Bin numbers held by one capture word, bin 0 of the word first."""
    base = {"pa": 0, "pb": 4, "na": HALF, "nb": HALF + 4}[macro]
    return [base + 8 * address + position for position in range(4)]


def words_to_block(words):
    """Rebuild a block from the capture macros' words."""
    block = np.zeros((2, BINS, 2), dtype=np.int64)
    for index, pol in enumerate(POLARIZATIONS):
        for macro in MACROS:
            for address, word in enumerate(words[pol][macro]):
                block[index, macro_bins(macro, address)] = unpack_bins(word, 4)
    return block


# PAIRING

def mirror(f):
    """Negative-half partner of pair f."""
    return (BINS - f) % BINS


def pair_bins(bins):
    """Split bins [..., 2048, 2] into the positive and mirror operands of the 1,024 pairs."""
    bins = np.asarray(bins, dtype=np.int64)
    return bins[..., :PAIRS, :], bins[..., MIRROR_INDEX, :]


def pair_reader(words, lanes=4):
    """Follow the pair reader through one polarization's capture words.

    words is one polarization's {"pa": [...], "pb": ..., "na": ..., "nb": ...}.
    Returns one list per analysis cycle, with one (f, positive, mirror) tuple
    per lane, each bin as (I, Q).
    """
    if lanes not in LEGAL_LANES:
        raise ValueError(f"LANES = {lanes}, expected one of {LEGAL_LANES}")

    def read(macro, address):
        return unpack_bins(words[macro][address], 4)

    # Bin 0 of pa word 0 stands in for the mirror of pair 0.
    carried = read("pa", 0)[0]
    cycles = []
    for k in range(CAPTURE_WORDS):
        pa, pb = read("pa", k), read("pb", k)
        nb, na = read("nb", 127 - k), read("na", 127 - k)

        # Mirrors of pa[k] are the carried bin and nb bins 3, 2, 1.
        first = [(8 * k, pa[0], carried)]
        first += [(8 * k + j, pa[j], nb[4 - j]) for j in (1, 2, 3)]

        # Mirrors of pb[k] are nb bin 0 and na bins 3, 2, 1.
        second = [(8 * k + 4, pb[0], nb[0])]
        second += [(8 * k + 4 + j, pb[j], na[4 - j]) for j in (1, 2, 3)]
        carried = na[0]

        if lanes == 8:
            cycles.append(first + second)
        elif lanes == 4:
            cycles += [first, second]
        else:
            cycles += [first[:2], first[2:], second[:2], second[2:]]
    return cycles


# MOMENTS

def round_power(power):
    """Round a 16-bit power half up to 12 bits."""
    return (power + 8) >> 4


def pair_moments(positive, negative):
    """Six moments of one pair from its positive bin and its mirror, each (I, Q)."""
    a, b = (int(v) for v in positive)
    c, d = (int(v) for v in negative)
    p_pos = a * a + b * b
    p_neg = c * c + d * d
    return (a * c - b * d, a * d + b * c, p_pos, p_neg,
            round_power(p_pos) ** 2, round_power(p_neg) ** 2)


def moments(bins):
    """Moments of every pair, [..., 1024, 6] in table field order."""
    positive, negative = pair_bins(bins)
    a, b = positive[..., 0], positive[..., 1]
    c, d = negative[..., 0], negative[..., 1]
    p_pos = a * a + b * b
    p_neg = c * c + d * d
    return np.stack([a * c - b * d, a * d + b * c, p_pos, p_neg,
                     round_power(p_pos) ** 2, round_power(p_neg) ** 2], axis=-1)


def subband_sums(bins):
    """Subband sums [..., 32, 6] of bins [..., 2048, 2].

    A block [2, 2048, 2] gives [2, 32, 6], X first.
    """
    values = moments(bins)
    shape = values.shape[:-2] + (SUBBANDS, SUBBAND_PAIRS, len(FIELDS))
    return values.reshape(shape).sum(axis=-2)


# TABLE WORDS

def pack_word(fields):
    """Pack six field values (C signed) into a 256-bit table word."""
    word = 0
    for value, offset, mask in zip(fields, FIELD_OFFSET, FIELD_MASK):
        word |= (int(value) & mask) << offset
    return word


def unpack_word(word):
    """Six fields of a table word, C fields signed."""
    fields = []
    for offset, width, signed in zip(FIELD_OFFSET, FIELD_WIDTH, FIELD_SIGNED):
        value = (word >> offset) & ((1 << width) - 1)
        fields.append(to_signed(value, width) if signed else value)
    return tuple(fields)


def merge_word(word, sums, first):
    """Merge one subband's sums into a table word.

    With first set (the window's first block) the clear select drops the old
    word. Each field wraps at its own width.
    """
    if first:
        return pack_word(sums)
    if word is None:
        raise ValueError("merge into a word that was never written")
    merged = [old + int(new) for old, new in zip(unpack_word(word), sums)]
    return pack_word(merged)


# SOLVER

def cordic_angle(x, y):
    """Angle of (x, y) in units of pi / 2^15 by 16 vectoring iterations."""
    x, y = int(x), int(y)
    if x < 0:
        raise ValueError("the solver's CORDIC takes x >= 0")
    if x == 0:
        return 0
    shift = max(0, x.bit_length() - CORDIC_BITS)
    big_x, big_y, angle = x >> shift, y >> shift, 0
    for i, step in enumerate(ATAN_TABLE):
        if big_y >= 0:
            big_x, big_y, angle = big_x + (big_y >> i), big_y - (big_x >> i), angle + step
        else:
            big_x, big_y, angle = big_x - (big_y >> i), big_y + (big_x >> i), angle - step
    return angle


def div(numerator, denominator):
    """Saturating divide, truncated toward zero, 0 for a zero denominator."""
    numerator, denominator = int(numerator), int(denominator)
    if denominator < 0:
        raise ValueError("the solver's divider takes a denominator >= 0")
    if denominator == 0:
        return 0
    quotient = min(abs(numerator) // denominator, DIV_LIMIT)
    return quotient if numerator >= 0 else -quotient


def estimate(words):
    """Raw (skew, gain, phase) of one polarization from its 32 closed-half words."""
    if len(words) != SUBBANDS:
        raise ValueError(f"{len(words)} words, expected {SUBBANDS}")
    sc_re = sc_im = sp = slope = 0
    for subband, word in enumerate(words):
        c_re, c_im, p_pos, p_neg, _, _ = unpack_word(word)
        sc_re += c_re
        sc_im += c_im
        sp += p_pos + p_neg
        slope += cordic_angle(p_pos + p_neg, p_neg - p_pos) * (64 * subband + 31)
    skew = div(-4096 * slope, SKEW_NORM)
    gain = div(-sc_re * (1 << 16), sp)
    phase = div(-sc_im * (1 << 16), sp)
    return skew, gain, phase


def sent_estimate(words, content):
    """Estimate with the fields that the content bit blanks set to zero."""
    skew, gain, phase = estimate(words)
    if content:
        return skew, 0, 0
    return 0, gain, phase


def split(value):
    """I and Q lane corrections of one estimate."""
    return value - (value >> 1), -(value >> 1)


def pack_beat(lane, seq, skew, gain, phase):
    """One 64-bit correction beat."""
    if lane not in range(4):
        raise ValueError(f"lane {lane}")
    limit = 1 << (BEAT_FIELD_WIDTH - 1)
    for value in (skew, gain, phase):
        if not -limit <= value < limit:
            raise ValueError(f"beat field {value} does not fit {BEAT_FIELD_WIDTH} bits")
    return (lane << 62 | (seq & 0xFF) << 54 | (skew & BEAT_FIELD_MASK) << 36
            | (gain & BEAT_FIELD_MASK) << 18 | (phase & BEAT_FIELD_MASK))


def unpack_beat(beat):
    """Fields of a correction beat as a dict, corrections signed."""
    return {
        "lane": beat >> 62 & 0x3,
        "seq": beat >> 54 & 0xFF,
        "skew": to_signed(beat >> 36, BEAT_FIELD_WIDTH),
        "gain": to_signed(beat >> 18, BEAT_FIELD_WIDTH),
        "phase": to_signed(beat, BEAT_FIELD_WIDTH),
    }


def solve(words_x, words_y, content, seq):
    """The four beats (XI, XQ, YI, YQ) of a closed window."""
    beats = []
    for pol, words in enumerate((words_x, words_y)):
        lanes = zip(*(split(value) for value in sent_estimate(words, content)))
        for side, (skew, gain, phase) in enumerate(lanes):
            beats.append(pack_beat(2 * pol + side, seq, skew, gain, phase))
    return beats


# WINDOWS

@dataclass
class WindowResult:
    index: int              # closed windows before this one since reset
    seq: int                # sequence number in the beats, index mod 256
    half: int
    w: int
    content: int
    tables: tuple           # closed-half words, (X, Y), 32 each
    estimates: tuple        # raw (skew, gain, phase), (X, Y)
    beats: list


class Estimator:
    """Transaction-level estimator from captured blocks to correction sets."""

    def __init__(self, w=4, content=0):
        self.w = W_MIN
        self.content = 0
        self.configure(w, content)
        self.fields = np.zeros((2, TABLE_WORDS, len(FIELDS)), dtype=np.int64)
        self.written = np.zeros((2, TABLE_WORDS), dtype=bool)
        self.reset()

    def configure(self, w=None, content=None):
        """Change W or the content bit. The open window keeps its own."""
        if w is not None:
            if not W_MIN <= w <= W_MAX:
                raise ValueError(f"W = {w} outside {W_MIN} to {W_MAX}")
            self.w = w
        if content is not None:
            if content not in (0, 1):
                raise ValueError(f"content = {content}")
            self.content = content

    def reset(self):
        """Compute reset. The tables keep their content and the configuration stays."""
        self.half = 0
        self.count = 0
        self.windows = 0
        self.window_w = None
        self.window_content = None

    @property
    def seq(self):
        """Sequence number of the open window."""
        return self.windows & 0xFF

    def word(self, pol, address):
        """Table word at address {half, subband}, None if never written."""
        if not self.written[pol, address]:
            return None
        return pack_word(self.fields[pol, address])

    def table(self, pol):
        """All 64 words of one table."""
        return [self.word(pol, address) for address in range(TABLE_WORDS)]

    def add_block(self, block):
        """Merge one captured block. Returns a WindowResult when it closes a window."""
        return self._merge(subband_sums(as_block(block)))

    def add_blocks(self, blocks):
        """Merge many blocks ([n, 2, 2048, 2] or a list). Returns the closed windows."""
        if isinstance(blocks, np.ndarray) and blocks.ndim == 4:
            sums = subband_sums(blocks.astype(np.int64))
        else:
            sums = [subband_sums(as_block(block)) for block in blocks]
        results = [self._merge(block_sums) for block_sums in sums]
        return [result for result in results if result is not None]

    def _merge(self, sums):
        if self.count == 0:
            self.window_w = self.w
            self.window_content = self.content
        rows = slice(self.half * SUBBANDS, (self.half + 1) * SUBBANDS)
        masks = np.array(FIELD_MASK, dtype=np.int64)
        if self.count == 0:
            self.fields[:, rows] = sums & masks
            self.written[:, rows] = True
        else:
            self.fields[:, rows] = (self.fields[:, rows] + sums) & masks
        self.count += 1
        if self.count < 1 << self.window_w:
            return None
        return self._close()

    def _close(self):
        closed = self.half
        rows = range(closed * SUBBANDS, (closed + 1) * SUBBANDS)
        tables = tuple([self.word(pol, address) for address in rows] for pol in range(2))
        result = WindowResult(
            index=self.windows,
            seq=self.seq,
            half=closed,
            w=self.window_w,
            content=self.window_content,
            tables=tables,
            estimates=tuple(estimate(words) for words in tables),
            beats=solve(tables[0], tables[1], self.window_content, self.seq),
        )
        self.half ^= 1
        self.count = 0
        self.windows += 1
        return result


def run_estimator(blocks, w=4, content=0, changes=None):
    """Closed windows of a block sequence.

    changes maps a block number to a dict of configure() arguments, applied
    before that block is merged (so from the next window's first block on).
    """
    estimator = Estimator(w, content)
    changes = changes or {}
    results = []
    for number, block in enumerate(blocks):
        if number in changes:
            estimator.configure(**changes[number])
        result = estimator.add_block(block)
        if result is not None:
            results.append(result)
    return results


# RESULT BUFFER AND CORRECTION LINK

TAKE_ON_LAST = ("1.2", "1.3")   # releases that take a set as the last beat leaves


class ResultBuffer:
    """Cycle model of the four-beat result buffer of a release.

    Releases 1.0 and 1.1 take a set only into an empty buffer. Releases 1.2 and
    1.3 also take it in the cycle in which the last beat of the held set is
    transferred.
    """

    def __init__(self, release="1.1"):
        check_release(release)
        self.release = release
        self.take_on_last = release in TAKE_ON_LAST
        self.reset()

    def reset(self):
        self.held = []
        self.dropped = 0

    @property
    def cor_valid(self):
        return bool(self.held)

    @property
    def cor_data(self):
        return self.held[0] if self.held else None

    def cycle(self, set_beats, cor_ready):
        """Advance one clk cycle.

        set_beats is the finished set in this cycle (set_valid) or None.
        Returns (transferred beat or None, set loaded, set dropped), judged on
        the state at the start of the cycle and on cor_ready in it.
        """
        transferred = self.held[0] if self.held and cor_ready else None
        last_out = transferred is not None and len(self.held) == 1
        loaded = dropped = False
        if set_beats is not None:
            if len(set_beats) != 4:
                raise ValueError("a set is four beats")
            if self.held and not (self.take_on_last and last_out):
                dropped = True
                self.dropped += 1
            else:
                loaded = True
        if transferred is not None:
            self.held = self.held[1:]
        if loaded:
            self.held = list(set_beats)
        return transferred, loaded, dropped


@dataclass
class LinkResult:
    transfers: list = field(default_factory=list)   # (cycle, beat)
    loaded: list = field(default_factory=list)      # set numbers taken
    dropped: list = field(default_factory=list)     # set numbers dropped

    @property
    def dropped_count(self):
        return len(self.dropped)


def run_link(sets, cor_ready, end_cycle=None, release="1.1"):
    """Correction link for sets that the solver finishes at given cycles.

    sets is a list of (finish cycle, four beats) in cycle order. cor_ready is
    a list indexed by cycle or a function of the cycle. The run covers cycles
    0 to end_cycle - 1, by default the length of a cor_ready list, or for a
    function until the last set is loaded and sent. release selects the
    buffer's rule.
    """
    finish = [cycle for cycle, _ in sets]
    if any(later <= earlier for earlier, later in zip(finish, finish[1:])):
        raise ValueError("set finish cycles must rise")
    if callable(cor_ready):
        ready = cor_ready
    else:
        trace = list(cor_ready)
        ready = lambda cycle: cycle < len(trace) and bool(trace[cycle])
        if end_cycle is None:
            end_cycle = len(trace)
    limit = end_cycle if end_cycle is not None else (finish[-1] if finish else 0) + 1_000_000

    if end_cycle is None and not finish:
        return LinkResult()

    buffer = ResultBuffer(release)
    by_cycle = {cycle: number for number, (cycle, _) in enumerate(sets)}
    result = LinkResult()
    cycle = 0
    while cycle < limit:
        number = by_cycle.get(cycle)
        beats = sets[number][1] if number is not None else None
        transferred, loaded, dropped = buffer.cycle(beats, ready(cycle))
        if transferred is not None:
            result.transfers.append((cycle, transferred))
        if loaded:
            result.loaded.append(number)
        if dropped:
            result.dropped.append(number)
        cycle += 1
        if end_cycle is None and cycle > finish[-1] and not buffer.held:
            break
    else:
        if end_cycle is None:
            raise RuntimeError("cor_ready never drained the buffer")
    return result


# AHB REGISTERS

REGISTER_SPACE = 0x1000
CTRL_RESET = 0x0000_0400
CTRL_MASK = 0x0000_1F03         # enable, content, W
COUNTER_MASK = 0xFFFF
ID_ADDRESS = 0x018
BLOCK_CODE = 0x75E0
ID_RELEASES = ("1.1", "1.2", "1.3")  # releases that have the ID register


def id_word(release="1.1"):
    """ID register of a release: block code in [31:16], major and minor in [15:8] and [7:0]."""
    check_release(release)
    if release not in ID_RELEASES:
        return 0
    major, minor = (int(part) for part in release.split("."))
    return BLOCK_CODE << 16 | major << 8 | minor


def register_read(address, release="1.1", ctrl=CTRL_RESET, status=0, counters=(0, 0, 0, 0)):
    """Word that an OKAY read of a register address returns.

    counters are BLOCKS, DROPPED_BLOCKS, WINDOWS and DROPPED_SETS as counted,
    and each reads modulo 2^16. Table addresses and accesses that get ERROR
    are not register reads and raise ValueError.
    """
    check_release(release)
    if not 0 <= address < REGISTER_SPACE:
        raise ValueError(f"address 0x{address:x} outside the register space")
    if address % 4:
        raise ValueError(f"address 0x{address:x} is not word aligned")
    index = address >> 2
    if index == 0:
        return ctrl & CTRL_MASK
    if index == 1:
        return status & 0xFFFF_FFFF
    if 2 <= index <= 5:
        return counters[index - 2] & COUNTER_MASK
    if address == ID_ADDRESS:
        return id_word(release)
    return 0


# SYNTHETIC BLOCKS

def make_blocks(count, content=0, epsilon=0.0, phi=0.0, tau=0.0, seed=0,
                rms=25.0, levels=4, chunk=256):
    """Frequency-domain blocks [count, 2, 2048, 2] (int8) with Q-lane impairments.

    Each polarization carries z = i + j (1 + epsilon) e^(j phi) q(t - tau),
    with epsilon, phi (radian) and tau (samples) given as one value or an
    (X, Y) pair. Content 0 draws independent PAM symbols (levels a lane) for
    i and q, content 1 sets q = i. The delay is applied as a linear phase
    over signed frequency. rms is the target RMS of each bin's I and Q.
    """
    if content not in (0, 1):
        raise ValueError(f"content = {content}")
    rng = np.random.default_rng(seed)
    epsilon, phi, tau = (np.broadcast_to(np.asarray(value, dtype=float), (2,))
                         for value in (epsilon, phi, tau))
    frequency = np.where(np.arange(BINS) < HALF, np.arange(BINS), np.arange(BINS) - BINS)
    rotation = ((1 + epsilon)[:, None] * np.exp(1j * phi)[:, None]
                * np.exp(-2j * np.pi * frequency[None, :] * tau[:, None] / BINS))
    symbol_rms = math.sqrt((levels * levels - 1) / 3)
    scale = rms / math.sqrt(BINS)

    blocks = np.empty((count, 2, BINS, 2), dtype=np.int8)
    for start in range(0, count, chunk):
        size = min(chunk, count - start)
        symbols = 2 * rng.integers(0, levels, size=(size, 2, 2, BINS)) - (levels - 1)
        symbols = symbols / symbol_rms
        i_lane = np.fft.fft(symbols[:, :, 0], axis=-1)
        q_lane = i_lane if content else np.fft.fft(symbols[:, :, 1], axis=-1)
        z = (i_lane + 1j * rotation * q_lane) * scale
        blocks[start:start + size, ..., 0] = np.clip(np.rint(z.real), -128, 127)
        blocks[start:start + size, ..., 1] = np.clip(np.rint(z.imag), -128, 127)
    return blocks


def clipped_fraction(blocks):
    """Share of I and Q values at the 8-bit limits."""
    blocks = np.asarray(blocks)
    return float(np.mean((blocks == 127) | (blocks == -128)))


# REPEATED BLOCKS

def add_repeated(estimator, block, count):
    """Merge one block count times into an Estimator, as count add_block calls would.

    The merges between a window's first block and its last are done as one
    multiply and add of the subband sums, which wraps each field exactly as
    the single merges do. Returns the closed windows.
    """
    if count < 0:
        raise ValueError(f"count = {count}")
    sums = subband_sums(as_block(block))
    masks = np.array(FIELD_MASK, dtype=np.int64)
    results = []
    while count > 0:
        # Merges that leave the open window open
        steps = 0
        if estimator.count > 0:
            steps = min(count, (1 << estimator.window_w) - 1 - estimator.count)
        if steps > 0:
            rows = slice(estimator.half * SUBBANDS, (estimator.half + 1) * SUBBANDS)
            estimator.fields[:, rows] = (estimator.fields[:, rows] + steps * sums) & masks
            estimator.count += steps
            count -= steps
            continue

        # First or last block of a window
        result = estimator._merge(sums)
        count -= 1
        if result is not None:
            results.append(result)
    return results
