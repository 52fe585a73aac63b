import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import tse_model as tm  # noqa: E402


def random_block(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-128, 128, size=(2, tm.BINS, 2))


def plain(estimator, block, count):
    results = []
    for _ in range(count):
        result = estimator.add_block(block)
        if result is not None:
            results.append(result)
    return results


def same_state(first, second):
    assert (first.half, first.count, first.windows) == (second.half, second.count, second.windows)
    assert (first.window_w, first.window_content) == (second.window_w, second.window_content)
    assert np.array_equal(first.written, second.written)
    assert np.array_equal(first.fields, second.fields)


def same_results(first, second):
    assert len(first) == len(second)
    for one, other in zip(first, second):
        assert (one.index, one.seq, one.half, one.w, one.content) == (other.index, other.seq, other.half, other.w,
                                                                      other.content)
        assert one.tables == other.tables
        assert one.estimates == other.estimates
        assert one.beats == other.beats


# SMALL COUNTS AGAINST SINGLE MERGES

@pytest.mark.parametrize("already", [0, 3, 15])
@pytest.mark.parametrize("count", [0, 1, 2, 13, 16, 17, 33, 50])
def test_repeated_equals_single_merges(already, count):
    lead, block = random_block(1), random_block(2)
    repeated, single = tm.Estimator(w=4), tm.Estimator(w=4)
    for estimator in (repeated, single):
        plain(estimator, lead, already)
    same_results(tm.add_repeated(repeated, block, count), plain(single, block, count))
    same_state(repeated, single)


# A write of W or content between calls applies from the next window
def test_repeated_follows_configuration():
    block = random_block(3)
    repeated, single = tm.Estimator(w=4, content=1), tm.Estimator(w=4, content=1)
    results = [tm.add_repeated(repeated, block, 21), plain(single, block, 21)]
    for estimator in (repeated, single):
        estimator.configure(w=5, content=0)
    results[0] += tm.add_repeated(repeated, block, 60)
    results[1] += plain(single, block, 60)
    same_results(*results)
    same_state(repeated, single)
    assert [result.w for result in results[0]] == [4, 4, 5]


# Fields near their limits wrap as the single merges do
def test_repeated_wraps_fields():
    block = np.full((2, tm.BINS, 2), -128)
    repeated, single = tm.Estimator(w=6), tm.Estimator(w=6)
    for estimator in (repeated, single):
        plain(estimator, block, 1)
        estimator.fields[:] = np.array(tm.FIELD_MASK, dtype=np.int64) - 5
    for count in (40, 40):
        same_results(tm.add_repeated(repeated, block, count), plain(single, block, count))
        same_state(repeated, single)


def test_repeated_rejects_negative_count():
    with pytest.raises(ValueError):
        tm.add_repeated(tm.Estimator(), random_block(4), -1)


# FULL WINDOW

# At W = 16 a block of full-scale bins takes each sum to 2^16 times its
# subband sum, which the fields hold without wrapping
def test_full_window_is_exact():
    block = np.full((2, tm.BINS, 2), -128)
    estimator = tm.Estimator(w=16)
    assert tm.add_repeated(estimator, block, (1 << 16) - 1) == []
    results = tm.add_repeated(estimator, block, 1)
    assert len(results) == 1 and estimator.windows == 1 and estimator.count == 0
    sums = tm.subband_sums(block)
    for pol in range(2):
        for subband, word in enumerate(results[0].tables[pol]):
            assert tm.unpack_word(word) == tuple((1 << 16) * int(value) for value in sums[pol, subband])
    assert tm.unpack_word(results[0].tables[0][0])[4] == 1 << 43
