import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import tse_model as tm  # noqa: E402


def random_block(seed, low=-128, high=128):
    rng = np.random.default_rng(seed)
    return rng.integers(low, high, size=(2, tm.BINS, 2))


def zero_block():
    return np.zeros((2, tm.BINS, 2), dtype=np.int64)


# MOMENTS

def test_round_power_is_half_up():
    assert [tm.round_power(p) for p in (0, 7, 8, 23, 24, 25)] == [0, 0, 1, 1, 2, 2]
    assert tm.round_power(32768) == 2048


def test_pair_moments_by_hand():
    # (3 - 2j)(5 + 4j) = 23 + 2j, powers 13 and 41, rounded to 1 and 3
    assert tm.pair_moments((3, -2), (5, 4)) == (23, 2, 13, 41, 1, 9)
    assert tm.pair_moments((-128, -128), (-128, -128)) == (0, 32768, 32768, 32768, 2**22, 2**22)


def test_moment_extremes():
    values = np.arange(-128, 128)
    products = np.multiply.outer(values, values)
    low, high = int(products.min()), int(products.max())
    assert (high - low, low - high) == (32640, -32640)    # C_re = ac - bd
    assert (high + high, low + low) == (32768, -32512)     # C_im = ad + bc
    sums = tm.subband_sums(np.full((tm.BINS, 2), -128))
    assert sums[:, 2].max() == 2**20 and sums[:, 4].max() == 2**27


def test_vector_moments_match_scalar():
    block = random_block(3)
    values = tm.moments(block[1])
    for f in (0, 1, 2, 511, 1023):
        assert tuple(values[f]) == tm.pair_moments(block[1, f], block[1, tm.mirror(f)])


def test_mirror_map():
    assert [tm.mirror(f) for f in (0, 1, 2, 1023)] == [0, 2047, 2046, 1025]
    assert 1024 not in tm.MIRROR_INDEX
    assert sorted(tm.MIRROR_INDEX[1:]) == list(range(1025, 2048))


def test_pair_zero_uses_bin_zero_twice():
    block = zero_block()
    block[0, 0] = (3, 4)
    block[0, 1024] = (100, 100)
    sums = tm.subband_sums(block)
    assert tuple(sums[0, 0]) == (-7, 24, 25, 25, 4, 4)
    assert not sums[0, 1:].any() and not sums[1].any()


def test_subband_sums_by_hand():
    block = zero_block()
    block[0, 33] = (1, 2)
    block[0, tm.mirror(33)] = (3, -1)
    block[0, 40] = (2, 0)
    sums = tm.subband_sums(block)
    assert tuple(sums[0, 1]) == (5, 5, 9, 10, 0, 1)


# CAPTURE AND PAIR READER

def test_tap_map_and_capture_layout():
    block = zero_block()
    block[0, 8 * 5 + 2] = (-1, 3)          # X bin 42, beat 5
    block[1, 1024 + 8 * 7 + 6] = (5, -2)   # Y bin 1086, beat 135
    beats = tm.block_to_beats(block)
    assert beats[5] == (0x03FF << 32)
    assert beats[135] == (0xFE05 << (128 + 96))
    words = tm.capture(beats)
    assert words["X"]["pa"][5] == 0x03FF << 32
    assert words["Y"]["nb"][7] == 0xFE05 << 32
    assert tm.macro_bins("nb", 7) == [1084, 1085, 1086, 1087]


def test_capture_round_trip():
    block = random_block(4)
    beats = tm.block_to_beats(block)
    assert np.array_equal(tm.beats_to_block(beats), block)
    assert np.array_equal(tm.words_to_block(tm.capture(beats)), block)


@pytest.mark.parametrize("lanes", [2, 4, 8])
def test_pair_reader_follows_pairing(lanes):
    block = random_block(5)
    cycles = tm.pair_reader(tm.capture(tm.block_to_beats(block))["Y"], lanes)
    assert len(cycles) == 1024 // lanes
    assert all(len(cycle) == lanes for cycle in cycles)
    for c, cycle in enumerate(cycles):
        for j, (f, positive, negative) in enumerate(cycle):
            assert f == lanes * c + j
            assert positive == tuple(block[1, f])
            assert negative == tuple(block[1, tm.mirror(f)])


# TABLE WORDS AND MERGE

def test_table_word_packing():
    word = tm.pack_word((-1, 1, 2, 3, 1, 1))
    assert word & (2**40 - 1) == 2**40 - 1
    assert word >> 40 & (2**40 - 1) == 1
    assert word >> 80 & (2**40 - 1) == 2
    assert word >> 120 & (2**40 - 1) == 3
    assert word >> 160 & (2**48 - 1) == 1
    assert word >> 208 == 1
    assert tm.unpack_word(word) == (-1, 1, 2, 3, 1, 1)
    assert word < 2**256


def test_merge_clear_select_and_wrap():
    old = tm.pack_word((2**39 - 1, -2**39, 2**40 - 1, 5, 2**48 - 1, 7))
    assert tm.merge_word(old, (1, 2, 3, 4, 5, 6), first=True) == tm.pack_word((1, 2, 3, 4, 5, 6))
    merged = tm.merge_word(old, (1, -1, 1, 4, 2, 6), first=False)
    assert tm.unpack_word(merged) == (-2**39, 2**39 - 1, 0, 9, 1, 13)
    with pytest.raises(ValueError):
        tm.merge_word(None, (0,) * 6, first=False)


# SOLVER

def test_solver_constants():
    table = tuple(round(math.atan(2.0**-i) * 2**15 / math.pi) for i in range(16))
    assert table == tm.ATAN_TABLE
    assert sum((64 * s + 31) ** 2 for s in range(32)) == tm.SKEW_NORM


def test_cordic_against_atan2():
    # Small x is never scaled up, so below about 2^14 the angle is coarse.
    rng = np.random.default_rng(6)
    worst = 0
    for _ in range(4000):
        x = int(2 ** rng.uniform(16, 41))
        y = int(rng.integers(-x, x + 1))
        expected = math.atan2(y, x) * 2**15 / math.pi
        worst = max(worst, abs(tm.cordic_angle(x, y) - expected))
    assert worst < 4
    assert tm.cordic_angle(0, 0) == 0
    assert tm.cordic_angle(2**20, 2**20) == pytest.approx(8192, abs=3)
    assert tm.cordic_angle(2**20, -2**20) == pytest.approx(-8192, abs=3)


def test_div_saturation_and_zero():
    assert tm.div(7, 2) == 3 and tm.div(-7, 2) == -3
    assert tm.div(123, 0) == 0 and tm.div(-123, 0) == 0
    assert tm.div(2**40, 1) == 2**17 - 1
    assert tm.div(-2**40, 3) == -(2**17 - 1)
    assert tm.div((2**17 - 1) * 5 + 4, 5) == 2**17 - 1


def test_lane_split():
    for value in list(range(-9, 10)) + [2**17 - 1, -(2**17 - 1), 4096, -4097]:
        i_lane, q_lane = tm.split(value)
        assert q_lane - i_lane == -value
        assert i_lane + q_lane == value & 1
        assert i_lane == value - (value >> 1)
    assert tm.split(-3) == (-1, 2)
    assert tm.split(2**17 - 1) == (65536, -65535)


def test_beat_packing():
    beat = tm.pack_beat(3, 0x1A5, -1, 2, -3)
    expected = 3 << 62 | 0xA5 << 54 | 0x3FFFF << 36 | 2 << 18 | 0x3FFFD
    assert beat == expected
    assert tm.unpack_beat(beat) == {"lane": 3, "seq": 0xA5, "skew": -1, "gain": 2, "phase": -3}
    with pytest.raises(ValueError):
        tm.pack_beat(0, 0, 2**17, 0, 0)


def test_solver_on_empty_half():
    words = [tm.pack_word((0,) * 6)] * 32
    assert tm.estimate(words) == (0, 0, 0)
    beats = tm.solve(words, words, content=1, seq=9)
    assert [tm.unpack_beat(b)["lane"] for b in beats] == [0, 1, 2, 3]
    assert all(b & (2**54 - 1) == 0 and tm.unpack_beat(b)["seq"] == 9 for b in beats)


def test_solver_gain_by_hand():
    # SC_re = -100 and SP = 2**16 over the half gives a gain of exactly 100.
    words = [tm.pack_word((0, 0, 0, 0, 0, 0))] * 32
    words[3] = tm.pack_word((-100, 0, 2**15, 2**15, 0, 0))
    assert tm.estimate(words) == (0, 100, 0)
    beats = tm.solve(words, words, content=0, seq=0)
    assert tm.unpack_beat(beats[0])["gain"] == 50
    assert tm.unpack_beat(beats[1])["gain"] == -50


# WINDOWS

def test_window_close_and_tables():
    blocks = [random_block(10 + n, -40, 40) for n in range(40)]
    results = tm.run_estimator(blocks, w=4, content=0, changes={20: {"w": 5, "content": 1}})
    assert [(r.index, r.half, r.w, r.content) for r in results] == [(0, 0, 4, 0), (1, 1, 4, 0)]

    for result, start in zip(results, (0, 16)):
        sums = sum(tm.subband_sums(block) for block in blocks[start:start + 16])
        for pol in range(2):
            assert result.tables[pol] == [tm.pack_word(row) for row in sums[pol]]
            assert result.estimates[pol] == tm.estimate(result.tables[pol])
        assert result.beats == tm.solve(*result.tables, content=0, seq=result.seq)

    # The change at block 20 waits for the window that starts at block 32.
    estimator = tm.Estimator(w=4)
    estimator.add_blocks(blocks[:20])
    estimator.configure(w=5, content=1)
    assert estimator.add_blocks(blocks[20:32])[0].w == 4
    assert estimator.add_blocks(blocks[32:]) == []
    assert estimator.window_w == 5 and estimator.count == 8


def test_beats_input_matches_arrays():
    blocks = [random_block(30 + n) for n in range(16)]
    from_arrays = tm.Estimator(w=4).add_blocks(np.stack(blocks))
    from_beats = tm.Estimator(w=4).add_blocks([tm.block_to_beats(b) for b in blocks])
    assert from_arrays[0].beats == from_beats[0].beats
    assert from_arrays[0].tables == from_beats[0].tables


def test_sequence_wraps_and_reset():
    estimator = tm.Estimator(w=4)
    estimator.windows = 255
    zeros = np.zeros((32, 2, tm.BINS, 2), dtype=np.int8)
    results = estimator.add_blocks(zeros)
    assert [(r.index, r.seq) for r in results] == [(255, 255), (256, 0)]
    assert [tm.unpack_beat(b)["seq"] for b in results[1].beats] == [0] * 4
    estimator.reset()
    assert (estimator.half, estimator.count, estimator.seq) == (0, 0, 0)
    assert estimator.word(0, 0) is not None


def test_bad_configuration():
    for w in (3, 17):
        with pytest.raises(ValueError):
            tm.Estimator(w=w)
    with pytest.raises(ValueError):
        tm.Estimator().configure(content=2)


# RECOVERY

# Independent I and Q leave a random image term of about 0.7 / sqrt(blocks)
# of the signal, so W = 6 misses 10% for a third of seeds. W = 12 brings the
# spread near 1% beside the second-order gain bias of about -6%.
def test_gain_and_phase_recovery():
    epsilon, phi = (0.02, -0.02), (0.03, -0.03)
    blocks = tm.make_blocks(2**12, content=0, epsilon=epsilon, phi=phi, seed=1)
    assert tm.clipped_fraction(blocks) < 1e-4
    result = tm.Estimator(w=12, content=0).add_blocks(blocks)[0]
    for pol in range(2):
        skew, gain, phase = result.estimates[pol]
        assert gain / 2**15 == pytest.approx(epsilon[pol], rel=0.1)
        assert phase / 2**15 == pytest.approx(phi[pol], rel=0.1)
        for beat in result.beats[2 * pol:2 * pol + 2]:
            assert tm.unpack_beat(beat)["skew"] == 0


def test_skew_recovery():
    tau = (0.05, -0.03)
    blocks = tm.make_blocks(2**6, content=1, epsilon=0.01, phi=0.02, tau=tau, seed=2)
    assert tm.clipped_fraction(blocks) < 1e-4
    result = tm.Estimator(w=6, content=1).add_blocks(blocks)[0]
    for pol in range(2):
        assert result.estimates[pol][0] / 2**16 == pytest.approx(tau[pol], rel=0.1)
        for beat in result.beats[2 * pol:2 * pol + 2]:
            fields = tm.unpack_beat(beat)
            assert fields["gain"] == 0 and fields["phase"] == 0
        i_lane, q_lane = (tm.unpack_beat(b)["skew"] for b in result.beats[2 * pol:2 * pol + 2])
        assert q_lane - i_lane == -result.estimates[pol][0]


# CORRECTION LINK

def make_set(tag):
    return [tag << 8 | lane for lane in range(4)]


def test_link_same_cycle_drop():
    sets = [(10, make_set(1)), (14, make_set(2)), (15, make_set(3))]
    result = tm.run_link(sets, lambda cycle: True)
    assert result.transfers[:4] == [(11 + n, beat) for n, beat in enumerate(make_set(1))]
    assert result.loaded == [0, 2] and result.dropped == [1]
    assert [cycle for cycle, _ in result.transfers[4:]] == [16, 17, 18, 19]


def test_link_stall_holds_data_and_drops():
    ready = [0] * 300 + [1] * 20
    sets = [(0, make_set(1)), (100, make_set(2)), (200, make_set(3)), (306, make_set(4))]
    result = tm.run_link(sets, ready)
    assert result.dropped == [1, 2] and result.dropped_count == 2
    assert result.transfers == ([(300 + n, b) for n, b in enumerate(make_set(1))]
                                + [(307 + n, b) for n, b in enumerate(make_set(4))])


def test_result_buffer_cycles():
    buffer = tm.ResultBuffer()
    assert not buffer.cor_valid
    assert buffer.cycle(make_set(7), cor_ready=True) == (None, True, False)
    assert buffer.cor_valid and buffer.cor_data == make_set(7)[0]
    assert buffer.cycle(None, cor_ready=False) == (None, False, False)
    assert buffer.cor_data == make_set(7)[0]
    assert buffer.cycle(make_set(8), cor_ready=True) == (make_set(7)[0], False, True)
    buffer.reset()
    assert not buffer.cor_valid and buffer.dropped == 0
