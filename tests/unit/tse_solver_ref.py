#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

FIELD = 40
LIMIT = 2**17 - 1
ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
SKEW_DIVISOR = 44_662_816


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(c_re, c_im, p_pos, p_neg, m_pos=0, m_neg=0):
    mask = (1 << FIELD) - 1
    word = c_re & mask
    word |= (c_im & mask) << 40
    word |= (p_pos & mask) << 80
    word |= (p_neg & mask) << 120
    word |= (m_pos & ((1 << 48) - 1)) << 160
    word |= (m_neg & ((1 << 48) - 1)) << 208
    return word


def unpack(word):
    mask = (1 << FIELD) - 1
    return (signed(word, FIELD), signed(word >> 40, FIELD), (word >> 80) & mask, (word >> 120) & mask)


def angle(x, y):
    if x == 0:
        return 0
    shift = max(0, x.bit_length() - 22)
    x >>= shift
    y >>= shift
    z = 0
    for i, step in enumerate(ARCTANGENT):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z


def div(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = min(abs(numerator) // denominator, LIMIT)
    return -quotient if numerator < 0 else quotient


def estimates(words):
    sc_re = sc_im = sp = s = 0
    for subband, word in enumerate(words):
        c_re, c_im, p_pos, p_neg = unpack(word)
        sc_re += c_re
        sc_im += c_im
        sp += p_pos + p_neg
        s += angle(p_pos + p_neg, p_neg - p_pos) * (64 * subband + 31)
    skew = div(-4096 * s, SKEW_DIVISOR)
    gain = div(-sc_re * 2**16, sp)
    phase = div(-sc_im * 2**16, sp)
    return skew, gain, phase


def result_set(table_x, table_y, half, content, seq):
    beats = 0
    lane = 0
    for table in (table_x, table_y):
        skew, gain, phase = estimates(table[32 * half:32 * half + 32])
        if content:
            gain = phase = 0
        else:
            skew = 0
        for side in range(2):
            fields = []
            for e in (skew, gain, phase):
                fields.append(e - (e >> 1) if side == 0 else -(e >> 1))
            beat = lane << 62 | (seq & 255) << 54
            beat |= (fields[0] & 0x3FFFF) << 36 | (fields[1] & 0x3FFFF) << 18 | (fields[2] & 0x3FFFF)
            beats |= beat << (64 * lane)
            lane += 1
    return beats


def junk(rng):
    return rng.getrandbits(256)


def realistic(rng, subband_power=2**36):
    p_pos = rng.randint(0, subband_power)
    p_neg = rng.randint(0, subband_power)
    bound = math.isqrt(p_pos * p_neg)
    return pack(rng.randint(-bound, bound), rng.randint(-bound, bound), p_pos, p_neg,
                rng.getrandbits(44), rng.getrandbits(44))


def training(tau, base):
    """Subband sums of diagonal training with a Q delay of tau samples."""
    words = []
    for subband in range(32):
        theta = 2 * math.pi * (64 * subband + 31) / 4096 * tau
        words.append(pack(0, 0, round(base * (1 + math.sin(theta))), round(base * (1 - math.sin(theta)))))
    return words


def impaired(epsilon, phi, base):
    """Subband sums of payload with a Q gain error epsilon and phase error phi."""
    return [pack(round(-epsilon * base), round(-phi * base), base, base) for _ in range(32)]


def make_cases(rng):
    cases = []

    def add(words_x, words_y, half, content, seq, note):
        table_x = [junk(rng) for _ in range(64)]
        table_y = [junk(rng) for _ in range(64)]
        table_x[32 * half:32 * half + 32] = words_x
        table_y[32 * half:32 * half + 32] = words_y
        cases.append((table_x, table_y, half, content, seq, note))

    def random_words(maker):
        return [maker() for _ in range(32)]

    add(random_words(lambda: realistic(rng)), random_words(lambda: realistic(rng)), 0, 0, 0, "realistic payload")
    add(random_words(lambda: realistic(rng)), random_words(lambda: realistic(rng)), 1, 1, 1, "realistic training")
    add(training(0.013, 2**33), training(-0.021, 2**20), 0, 1, 0x7F, "training with skew")
    add(impaired(0.03, -0.02, 2**34), impaired(-0.05, 0.01, 2**18), 1, 0, 0x80, "payload with gain and phase")

    zero = [0] * 32
    add(zero, zero, 0, 0, 0xFE, "zero power, content 0")
    add(zero, zero, 1, 1, 0xFF, "zero power, content 1")
    some_zero = [realistic(rng) if s % 3 else pack(rng.randint(-9, 9), 5, 0, 0) for s in range(32)]
    add(some_zero, zero, 0, 1, 0x12, "zero power in some subbands")

    tiny = [pack(2**39 - 1, -(2**39), 1, 0)] + [pack(2**39 - 1, -(2**39), 0, 0)] * 31
    add(tiny, [pack(-(2**39), 2**39 - 1, 0, 1)] * 32, 1, 0, 0x33, "gain and phase saturation")
    exact = [pack(2**17 - 1, -(2**18), 2**15, 2**15)] + [pack(0, 0, 0, 0)] * 31
    add(exact, [pack(2**17, 2**17 - 1, 2**15, 2**15)] + [0] * 31, 0, 0, 0x44, "quotient at the limit")

    full = [pack(-(2**39), 2**39 - 1, 2**40 - 1, 2**40 - 1)] * 32
    add(full, [pack(2**39 - 1, -(2**39), 2**40 - 1, 0)] * 32, 1, 0, 0x55, "full-range fields, content 0")
    add(full, [pack(0, 0, 0, 2**40 - 1)] * 32, 0, 1, 0x56, "full-range fields, content 1")

    small = [pack(-s, s, rng.randint(0, 2**21), rng.randint(0, 2**22 - 1)) for s in range(32)]
    edge = [pack(0, 0, 2**22 - 1 - s, s) if s % 2 else pack(0, 0, s, 2**22 - s) for s in range(32)]
    add(small, edge, 1, 1, 0x66, "shift 0 and 1, negative imbalance")
    negative = [pack(-rng.getrandbits(30), -rng.getrandbits(30), rng.getrandbits(35), rng.getrandbits(20)) for _ in range(32)]
    add(negative, negative, 0, 1, 0x77, "negative imbalance and cross-correlation")
    add(negative, negative, 0, 0, 0x78, "negative cross-correlation, content 0")

    for index in range(4):
        any_x = [junk(rng) for _ in range(32)]
        any_y = [junk(rng) for _ in range(32)]
        add(any_x, any_y, index & 1, index >> 1, 0xA0 + index, "random fields")
    return cases


def sanity(cases):
    """The spec's estimates land near the impairments that built them."""
    training_case = next(c for c in cases if c[5] == "training with skew")
    skew_x = estimates(training_case[0][0:32])[0]
    assert abs(skew_x - 0.013 * 2**16) < 0.02 * 0.013 * 2**16, skew_x
    payload = next(c for c in cases if c[5] == "payload with gain and phase")
    _, gain, phase = estimates(payload[0][32:64])
    assert abs(gain - 0.03 * 2**15) <= 1 and abs(phase + 0.02 * 2**15) <= 1, (gain, phase)


def compare_with_model(cases):
    """The same sets from the project's reference model."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
    from model import tse_model

    for table_x, table_y, half, content, seq, note in cases:
        beats = tse_model.solve(table_x[32 * half:32 * half + 32], table_y[32 * half:32 * half + 32], content, seq)
        if sum(beat << (64 * lane) for lane, beat in enumerate(beats)) != result_set(table_x, table_y, half, content, seq):
            sys.exit(f"reference model differs on case '{note}'")


def main():
    arguments = [word for word in sys.argv[1:] if word != "--model"]
    out = Path(arguments[0] if arguments else ".")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2041)
    cases = make_cases(rng)
    sanity(cases)
    if "--model" in sys.argv:
        compare_with_model(cases)
    # Case count, then per case its header, 128 table words and set_beats
    lines = [f"{len(cases):x}"]
    for table_x, table_y, half, content, seq, _ in cases:
        lines.append(f"{half:x} {content:x} {seq:02x}")
        lines += [f"{word:064x}" for word in table_x + table_y]
        lines.append(f"{result_set(table_x, table_y, half, content, seq):064x}")
    (out / "solver_cases.hex").write_text("\n".join(lines) + "\n")
    for index, case in enumerate(cases):
        print(f"case {index}: {case[5]}")


if __name__ == "__main__":
    main()
