import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import tse_model as tm  # noqa: E402

ID_1_3 = 0x75E0_0103
MAPPED = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014]
UNMAPPED = [0x01C, 0x020, 0x038, 0x058, 0x098, 0x118, 0x218, 0x418, 0x818, 0xFFC]
FIRST_FINISH = 10
LAST_TRANSFER = FIRST_FINISH + 4


def make_set(seq):
    return [tm.pack_beat(lane, seq, 0, 0, 0) for lane in range(4)]


def always_ready(cycle):
    return True


# ID REGISTER

def test_id_word_of_1_3():
    assert "1.3" in tm.RELEASES
    assert tm.id_word("1.3") == ID_1_3
    assert tm.register_read(tm.ID_ADDRESS, release="1.3") == ID_1_3


def test_id_fields_of_1_3():
    word = tm.register_read(0x018, release="1.3")
    assert (word >> 16, (word >> 8) & 0xFF, word & 0xFF) == (0x75E0, 1, 3)


# The release number comes from one tie cell a bit, TIEHI where it is 1
def test_release_number_bits_of_1_3():
    number = tm.id_word("1.3") & 0xFFFF
    assert [bit for bit in range(16) if number >> bit & 1] == [0, 1, 8]


def test_id_moves_only_in_release_number():
    assert tm.id_word("1.3") ^ tm.id_word("1.2") == 0x0000_0001
    assert tm.id_word("1.3") >> 16 == tm.BLOCK_CODE


# OTHER REGISTERS AS IN 1.2

@pytest.mark.parametrize("address", MAPPED + UNMAPPED)
def test_other_reads_as_in_1_2(address):
    state = dict(ctrl=0x0000_1F03, status=0x0123_45E7, counters=(0x1_2345, 7, 0xFFFF, 3))
    assert tm.register_read(address, release="1.3", **state) == tm.register_read(address, release="1.2", **state)


def test_unmapped_read_zero_in_1_3():
    for address in UNMAPPED:
        assert tm.register_read(address, release="1.3", ctrl=0x1F03, status=0xFFFF_FFFF,
                                counters=(0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)) == 0


# RESULT BUFFER AS IN 1.2

def test_1_3_takes_set_in_last_transfer_cycle():
    assert tm.ResultBuffer("1.3").take_on_last
    sets = [(FIRST_FINISH, make_set(0)), (LAST_TRANSFER, make_set(1))]
    result = tm.run_link(sets, always_ready, release="1.3")
    assert result.loaded == [0, 1] and result.dropped_count == 0
    assert [cycle for cycle, _ in result.transfers] == list(range(FIRST_FINISH + 1, LAST_TRANSFER + 5))


@pytest.mark.parametrize("offset", [-2, -1, 0, 1, 2])
@pytest.mark.parametrize("stall", [0, 1, 3])
def test_link_as_in_1_2(offset, stall):
    ready = [1] * 12 + [0] * stall + [1] * 30
    sets = [(FIRST_FINISH, make_set(0)), (LAST_TRANSFER + stall + offset, make_set(1)),
            (LAST_TRANSFER + stall + offset + 6, make_set(2))]
    assert tm.run_link(sets, ready, release="1.3") == tm.run_link(sets, ready, release="1.2")


def test_next_release_is_refused():
    with pytest.raises(ValueError):
        tm.id_word("1.4")
    with pytest.raises(ValueError):
        tm.ResultBuffer("1.4")
