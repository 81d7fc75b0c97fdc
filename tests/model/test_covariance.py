import numpy as np

from chest_model.covariance import BIN_MAX, BIN_MIN, covariance_bins, pack_bin, unpack_bin
from chest_model.descriptor import Descriptor


def reference(desc, h, taps):
    bins = [[[0, 0] for _ in range(32)] for _ in range(taps)]
    saturated = False
    for symbol in range(h.shape[0]):
        for j in range(h.shape[1]):
            for k in range(taps):
                if j % desc.w < k:
                    continue
                a = h[symbol, j]
                b = h[symbol, j - k]
                product = (int(a[0]) * int(b[0]) + int(a[1]) * int(b[1]),
                           int(a[1]) * int(b[0]) - int(a[0]) * int(b[1]))
                s = j // desc.w
                for part in range(2):
                    value = bins[k][s][part] + (product[part] >> 12)
                    if value > BIN_MAX or value < BIN_MIN:
                        saturated = True
                    bins[k][s][part] = min(BIN_MAX, max(BIN_MIN, value))
    return np.array(bins), saturated


def test_matches_loop_reference():
    rng = np.random.default_rng(3)
    for nprb, count, scale in [(1, 1, 2000), (5, 2, 30000), (17, 3, 8000), (106, 3, 32768)]:
        desc = Descriptor(nprb=nprb, dmrs_count=count)
        h = rng.integers(-scale, scale, size=(count, desc.P, 2))
        for taps in (3, 4, 5):
            bins, saturated = covariance_bins(desc, h, taps)
            expected, expected_saturated = reference(desc, h, taps)
            assert np.array_equal(bins, expected)
            assert saturated == expected_saturated


def test_full_scale_saturates_and_recovers():
    desc = Descriptor(nprb=106, dmrs_count=3)
    h = np.full((3, desc.P, 2), -32768)
    h[:, 1::2, :] = 32767
    bins, saturated = covariance_bins(desc, h, 4)
    assert saturated
    assert bins[0, :, 0].max() == BIN_MAX
    expected, _ = reference(desc, h, 4)
    assert np.array_equal(bins, expected)


def test_untouched_bins_are_zero():
    desc = Descriptor(nprb=1, dmrs_count=1)
    h = np.ones((1, desc.P, 2), dtype=np.int64) * 3000
    bins, saturated = covariance_bins(desc, h, 4)
    assert not saturated
    assert not bins[:, desc.S:, :].any()
    assert bins[0, 0, 0] == (2 * 3000 * 3000) >> 12


def test_bin_packing():
    for real, imag in [(0, 0), (BIN_MAX, BIN_MIN), (-1, 1), (12345, -54321)]:
        assert unpack_bin(pack_bin(real, imag)) == (real, imag)
