import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import tse_model as tm  # noqa: E402

UNMAPPED = [0x01C, 0x020, 0x024, 0x038, 0x058, 0x098, 0x118, 0x218, 0x418, 0x818, 0x7FC, 0xFFC]


# ID REGISTER

def test_id_word_by_release():
    assert tm.id_word("1.1") == 0x75E0_0101
    assert tm.id_word("1.0") == 0
    assert tm.register_read(0x018) == 0x75E0_0101
    assert tm.register_read(0x018, release="1.1") == 0x75E0_0101
    assert tm.register_read(0x018, release="1.0") == 0


def test_id_fields():
    word = tm.register_read(0x018, release="1.1")
    assert (word >> 16, (word >> 8) & 0xFF, word & 0xFF) == (0x75E0, 1, 1)


def test_unknown_release_is_refused():
    for release in ("1.4", "2.0", "1", ""):
        with pytest.raises(ValueError):
            tm.id_word(release)
        with pytest.raises(ValueError):
            tm.register_read(0x000, release=release)


# OTHER REGISTERS

@pytest.mark.parametrize("release", tm.RELEASES)
def test_unmapped_addresses_read_zero(release):
    for address in UNMAPPED:
        assert tm.register_read(address, release=release, ctrl=0x1F03, status=0xFFFF_FFFF,
                                counters=(1, 2, 3, 4)) == 0


@pytest.mark.parametrize("release", tm.RELEASES)
def test_mapped_registers_keep_their_contents(release):
    assert tm.register_read(0x000, release=release) == 0x0000_0400
    assert tm.register_read(0x000, release=release, ctrl=0xFFFF_FFFF) == 0x0000_1F03
    assert tm.register_read(0x004, release=release, status=0x0123_45E7) == 0x0123_45E7
    counters = (0x1_0002, 3, 0xFFFF, 0x2_0000)
    read = [tm.register_read(address, release=release, counters=counters) for address in (0x008, 0x00C, 0x010, 0x014)]
    assert read == [2, 3, 0xFFFF, 0]


def test_non_register_accesses_are_refused():
    for address in (0x002, 0x019, 0x1000, 0x1FFC, -4):
        with pytest.raises(ValueError):
            tm.register_read(address)
