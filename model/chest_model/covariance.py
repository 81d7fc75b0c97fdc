import numpy as np

from . import TAPS
from .intake import subband_of, subband_offset

BIN_BITS = 23
BIN_MAX = (1 << (BIN_BITS - 1)) - 1
BIN_MIN = -(1 << (BIN_BITS - 1))
PRODUCT_SHIFT = 12
SUBBANDS = 32

# cycles from ls_valid of a pilot at the covariance input to the cycle in
# which its bank write is presented (the write completes at the end of it)
COV_DRAIN = 3

# solver readout: cov_rd in cycle t gives cov_rd_data in cycle t + 2, and the
# bin is written to zero in cycle t + 1
COV_READ_LATENCY = 2

# cov_clearing stays high through reset and the first 33 cycles with rst_n
# high, the last of them writing bin 31
COV_CLEAR_CYCLES = 33


def lag_products(h, lag):
    """Products h[j] conj(h[j - lag]) of one symbol, shifted, for j >= lag."""
    h = np.asarray(h, dtype=np.int64)
    now = h[lag:]
    then = h[:len(h) - lag]
    real = now[:, 0] * then[:, 0] + now[:, 1] * then[:, 1]
    imag = now[:, 1] * then[:, 0] - now[:, 0] * then[:, 1]
    return np.stack([real >> PRODUCT_SHIFT, imag >> PRODUCT_SHIFT], axis=-1)


def _accumulate(start, terms):
    value = int(start)
    saturated = False
    for term in terms:
        value += int(term)
        if value > BIN_MAX:
            value = BIN_MAX
            saturated = True
        elif value < BIN_MIN:
            value = BIN_MIN
            saturated = True
    return value, saturated


def covariance_bins(desc, h, taps=TAPS):
    h = np.asarray(h, dtype=np.int64)
    bins = np.zeros((taps, SUBBANDS, 2), dtype=np.int64)
    saturated = False

    # every add of one bin and component, in arrival order. A product is
    # only taken when both pilots lie in the same subband.
    index = np.arange(h.shape[1])
    for lag in range(taps):
        parts = []
        for symbol in range(h.shape[0]):
            if h.shape[1] <= lag:
                continue
            products = lag_products(h[symbol], lag)
            later = index[lag:]
            inside = subband_offset(desc, later) >= lag
            parts.append((subband_of(desc, later[inside]), products[inside]))
        if not parts:
            continue
        subband = np.concatenate([p[0] for p in parts])
        products = np.concatenate([p[1] for p in parts])

        for s in np.unique(subband):
            terms = products[subband == s]
            for part in range(2):
                running = np.cumsum(terms[:, part])
                if running.max() <= BIN_MAX and running.min() >= BIN_MIN:
                    bins[lag, s, part] = running[-1]
                    continue
                value, hit = _accumulate(0, terms[:, part])
                bins[lag, s, part] = value
                saturated = saturated or hit
    return bins, saturated


def pack_bin(real, imag):
    """46-bit bank word, real part in the low 23 bits."""
    mask = (1 << BIN_BITS) - 1
    return (int(real) & mask) | ((int(imag) & mask) << BIN_BITS)


def unpack_bin(word):
    mask = (1 << BIN_BITS) - 1
    real = word & mask
    imag = (word >> BIN_BITS) & mask
    if real > BIN_MAX:
        real -= 1 << BIN_BITS
    if imag > BIN_MAX:
        imag -= 1 << BIN_BITS
    return real, imag
