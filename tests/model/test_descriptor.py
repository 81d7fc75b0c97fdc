import pytest

from chest_model.descriptor import Descriptor


def test_pack_round_trip():
    desc = Descriptor(nprb=73, occ=1, dmrs_count=2, pos=[1, 12, 0], dwell=5, tag=0xBEEF)
    word = desc.pack()
    assert word == 73 | 1 << 7 | 2 << 8 | 1 << 10 | 12 << 14 | 5 << 22 | 0xBEEF << 32
    assert Descriptor.unpack(word) == desc


def test_reserved_bits_are_ignored():
    word = Descriptor(nprb=5).pack() | 0x7F << 25 | 0xFFFF << 48
    assert Descriptor.unpack(word) == Descriptor(nprb=5)


@pytest.mark.parametrize("nprb, count, prbs, symbols", [
    (0, 0, 1, 1), (1, 1, 1, 1), (106, 3, 106, 3), (107, 2, 106, 2), (127, 3, 106, 3)])
def test_clamping(nprb, count, prbs, symbols):
    desc = Descriptor(nprb=nprb, dmrs_count=count)
    assert (desc.prbs, desc.symbols) == (prbs, symbols)
    assert desc.clamped().pack() & 0x3FF == prbs | symbols << 8


@pytest.mark.parametrize("nprb, w, S", [(1, 1, 6), (5, 1, 30), (6, 2, 18), (11, 3, 22),
                                        (53, 10, 32), (106, 20, 32)])
def test_subbands(nprb, w, S):
    desc = Descriptor(nprb=nprb)
    assert (desc.P, desc.w, desc.S) == (6 * nprb, w, S)
    assert 6 <= desc.S <= 32


def test_estimate_counts():
    assert Descriptor(106, 0, 3).n_estimates == 13992
    assert Descriptor(106, 0, 1, [2, 0, 0]).n_estimates == 16536
    assert Descriptor(106, 0, 3).data_symbols == [0, 1, 3, 4, 5, 6, 8, 9, 10, 12, 13]
    assert Descriptor(2, 0, 2, [3, 10, 0]).present == [True, True, False]
