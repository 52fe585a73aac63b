import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import tse_model as tm  # noqa: E402

OLD_RULE = ("1.0", "1.1")
FIRST_FINISH = 10
LAST_TRANSFER = FIRST_FINISH + 4      # YQ of the first set, cor_ready always high


def make_set(seq):
    return [tm.pack_beat(lane, seq, 0, 0, 0) for lane in range(4)]


def beats_sent(transfers):
    return [(cycle, tm.unpack_beat(beat)["lane"], tm.unpack_beat(beat)["seq"])
            for cycle, beat in transfers]


def sent_from(first_cycle, seq):
    return [(first_cycle + lane, lane, seq) for lane in range(4)]


def always_ready(cycle):
    return True


def second_set_at(offset, release, ready=always_ready):
    sets = [(FIRST_FINISH, make_set(0)), (LAST_TRANSFER + offset, make_set(1))]
    return tm.run_link(sets, ready, release=release)


def held_after(release, sent):
    buffer = tm.ResultBuffer(release)
    buffer.cycle(make_set(0), cor_ready=True)
    for _ in range(sent):
        buffer.cycle(None, cor_ready=True)
    return buffer


# SET FINISHING AROUND THE LAST TRANSFER

@pytest.mark.parametrize("release", tm.RELEASES)
def test_one_cycle_before_last_transfer_is_dropped(release):
    result = second_set_at(-1, release)
    assert result.loaded == [0] and result.dropped == [1]
    assert result.dropped_count == 1
    assert beats_sent(result.transfers) == sent_from(FIRST_FINISH + 1, 0)


@pytest.mark.parametrize("release", OLD_RULE)
def test_in_last_transfer_cycle_is_dropped_before_1_2(release):
    result = second_set_at(0, release)
    assert result.loaded == [0] and result.dropped == [1]
    assert result.dropped_count == 1
    assert beats_sent(result.transfers) == sent_from(FIRST_FINISH + 1, 0)


def test_in_last_transfer_cycle_is_taken_in_1_2():
    result = second_set_at(0, "1.2")
    assert result.loaded == [0, 1] and result.dropped == []
    assert result.dropped_count == 0
    assert beats_sent(result.transfers) == (sent_from(FIRST_FINISH + 1, 0)
                                            + sent_from(LAST_TRANSFER + 1, 1))


@pytest.mark.parametrize("release", tm.RELEASES)
def test_one_cycle_after_last_transfer_is_loaded(release):
    result = second_set_at(1, release)
    assert result.loaded == [0, 1] and result.dropped == []
    assert beats_sent(result.transfers) == (sent_from(FIRST_FINISH + 1, 0)
                                            + sent_from(LAST_TRANSFER + 2, 1))


# CYCLE BY CYCLE

@pytest.mark.parametrize("release", tm.RELEASES)
def test_buffer_outputs_in_last_transfer_cycle(release):
    first, second = make_set(0), make_set(1)
    buffer = held_after(release, 3)
    assert buffer.cor_valid and buffer.cor_data == first[3]

    transferred, loaded, dropped = buffer.cycle(second, cor_ready=True)
    assert transferred == first[3]
    if release in tm.TAKE_ON_LAST:
        assert (loaded, dropped) == (True, False)
        assert buffer.cor_valid and buffer.cor_data == second[0]
        assert buffer.dropped == 0
    else:
        assert (loaded, dropped) == (False, True)
        assert not buffer.cor_valid
        assert buffer.dropped == 1


# STILL DROPPED IN 1.2

@pytest.mark.parametrize("release", tm.RELEASES)
def test_last_beat_offered_not_taken_is_dropped(release):
    ready = lambda cycle: cycle != LAST_TRANSFER
    result = second_set_at(0, release, ready)
    assert result.loaded == [0] and result.dropped == [1]
    assert result.dropped_count == 1
    sent = sent_from(FIRST_FINISH + 1, 0)
    sent[3] = (LAST_TRANSFER + 1, 3, 0)
    assert beats_sent(result.transfers) == sent


@pytest.mark.parametrize("release", tm.RELEASES)
@pytest.mark.parametrize("sent", [0, 1, 2])
@pytest.mark.parametrize("ready", [False, True])
def test_earlier_beat_unsent_is_dropped(release, sent, ready):
    first = make_set(0)
    buffer = held_after(release, sent)
    transferred, loaded, dropped = buffer.cycle(make_set(1), cor_ready=ready)
    assert transferred == (first[sent] if ready else None)
    assert (loaded, dropped) == (False, True)
    assert buffer.dropped == 1
    assert buffer.held == first[sent + ready:]


# STALLS LINED UP

@pytest.mark.parametrize("release", tm.RELEASES)
@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_coincidence_after_stall(release, offset):
    # XQ waits three cycles, so YQ leaves at 17
    ready = [1] * 12 + [0] * 3 + [1] * 20
    last = 17
    sets = [(FIRST_FINISH, make_set(0)), (last + offset, make_set(1))]
    result = tm.run_link(sets, ready, release=release)
    sent = [(11, 0, 0), (15, 1, 0), (16, 2, 0), (17, 3, 0)]
    if offset == 1 or (offset == 0 and release in tm.TAKE_ON_LAST):
        assert result.loaded == [0, 1] and result.dropped_count == 0
        assert beats_sent(result.transfers) == sent + sent_from(last + offset + 1, 1)
    else:
        assert result.loaded == [0] and result.dropped_count == 1
        assert beats_sent(result.transfers) == sent


# DROPPED SETS AND SEQUENCE NUMBERS

@pytest.mark.parametrize("release", tm.RELEASES)
def test_sequence_numbers_count_dropped_sets(release):
    # Window 1 finishes with XQ unsent, window 2 as the YQ of window 0 leaves
    finish = [10, 12, 14, 18]
    sets = [(cycle, make_set(seq)) for seq, cycle in enumerate(finish)]
    result = tm.run_link(sets, always_ready, release=release)
    if release in tm.TAKE_ON_LAST:
        assert result.loaded == [0, 2, 3] and result.dropped == [1]
        assert beats_sent(result.transfers) == sent_from(11, 0) + sent_from(15, 2) + sent_from(19, 3)
    else:
        assert result.loaded == [0, 3] and result.dropped == [1, 2]
        assert beats_sent(result.transfers) == sent_from(11, 0) + sent_from(19, 3)

    received = sorted({seq for _, _, seq in beats_sent(result.transfers)})
    assert len(finish) - len(received) == result.dropped_count


def test_back_to_back_sets_keep_cor_valid_high():
    sets = [(10 + 4 * number, make_set(number)) for number in range(5)]
    result = tm.run_link(sets, always_ready, release="1.2")
    assert result.dropped_count == 0
    assert [cycle for cycle, _ in result.transfers] == list(range(11, 31))


# RELEASE SELECTION

def test_default_rule_is_1_1():
    sets = [(FIRST_FINISH, make_set(0)), (LAST_TRANSFER, make_set(1))]
    assert tm.run_link(sets, always_ready) == tm.run_link(sets, always_ready, release="1.1")
    assert tm.ResultBuffer().release == "1.1"


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        tm.ResultBuffer("1.4")
    with pytest.raises(ValueError):
        tm.run_link([(0, make_set(0))], always_ready, release="2.0")


# ID REGISTER

@pytest.mark.parametrize("release, word", [("1.0", 0), ("1.1", 0x75E0_0101), ("1.2", 0x75E0_0102)])
def test_id_word_per_release(release, word):
    assert tm.id_word(release) == word
    assert tm.register_read(tm.ID_ADDRESS, release=release) == word


def test_id_fields_of_1_2():
    word = tm.register_read(0x018, release="1.2")
    assert (word >> 16, (word >> 8) & 0xFF, word & 0xFF) == (0x75E0, 1, 2)
    assert tm.register_read(0x018) == 0x75E0_0101
