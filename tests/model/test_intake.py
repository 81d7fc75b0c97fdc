import numpy as np
import pytest

from chest_model.descriptor import Descriptor
from chest_model.intake import ls_estimates, pack


def words(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values[..., 0] & 0xFFFF) | ((values[..., 1] & 0xFFFF) << 16)).astype(np.uint32)


def test_plain_pilots_pass_through():
    rng = np.random.default_rng(1)
    desc = Descriptor(nprb=3, occ=0, dmrs_count=2)
    values = rng.integers(-32768, 32768, size=(2 * desc.P, 2))
    h = ls_estimates(desc, words(values))
    assert h.shape == (2, desc.P, 2)
    assert np.array_equal(h.reshape(-1, 2), values)


def test_cover_code_negates_odd_pilots_with_saturation():
    desc = Descriptor(nprb=1, occ=1, dmrs_count=1)
    values = np.array([[-32768, 5], [-32768, 32767], [1, -1], [-2, 3], [0, 0], [100, -32768]])
    h = ls_estimates(desc, words(values))[0]
    assert h[0].tolist() == [-32768, 5]
    assert h[1].tolist() == [32767, -32767]
    assert h[2].tolist() == [1, -1]
    assert h[3].tolist() == [2, -3]
    assert h[5].tolist() == [-100, 32767]


def test_index_restarts_every_symbol():
    desc = Descriptor(nprb=1, occ=1, dmrs_count=3)
    values = np.tile([[7, 9]], (3 * desc.P, 1))
    h = ls_estimates(desc, words(values))
    for symbol in range(3):
        assert h[symbol, 0].tolist() == [7, 9]
        assert h[symbol, 1].tolist() == [-7, -9]


def test_pilot_count_is_checked():
    desc = Descriptor(nprb=2, dmrs_count=1)
    with pytest.raises(ValueError):
        ls_estimates(desc, np.zeros(desc.P + 1, dtype=np.uint32))


def test_pack_round_trip():
    values = np.array([[-1, 2], [32767, -32768]])
    assert pack(values).tolist() == [0x0002FFFF, 0x80007FFF]
