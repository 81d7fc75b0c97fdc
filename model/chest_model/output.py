import math

import numpy as np

from . import TAPS

# cycles from out_start to the first est_valid at the rotation output
OUT_LATENCY = 17

# cycles from the first pilot-buffer read of a subcarrier to the chip's
# estimate port, with the lane and chip output registers
READ_TO_PORT = 14

# quarter-wave table, entry i holds sin(2 pi i / 1024) in units of 2^-14
SINE_TABLE = tuple(
    int(math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5))
    for i in range(257)
)

# 2^14 / d for the distance d between two DMRS symbols
RECIPROCAL = (0, 16384) + tuple(int(math.floor(16384 / d + 0.5)) for d in range(2, 16))

ONE = 16384


def _geometry(desc):
    nprb = min(max(int(desc.nprb), 1), 106)
    count = int(desc.dmrs_count) or 1
    return nprb, count


def symbol_period(desc):
    return 14 - _geometry(desc)[1]


def taps_done_offset(desc):
    nprb, count = _geometry(desc)
    return 8 + (12 * nprb - 1) * (14 - count)


def done_offset(desc):
    nprb, count = _geometry(desc)
    return 16 + 12 * nprb * (14 - count)


def round14(x):
    return (x + 8192) >> 14


def saturate(x, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top)


def phase(model, symbol):
    a, b, c = (int(v) for v in model)
    c = ((c + 32768) & 0xFFFF) - 32768
    return (a + b * symbol + ((c * symbol * symbol) >> 4)) & 0xFFFF


def phasor(angle):
    """cos and sin of a 16-bit phase, each in units of 2^-14"""
    index = ((int(angle) + 32) >> 6) & 0x3FF
    quadrant = index >> 8
    offset = index & 0xFF
    low = SINE_TABLE[offset]
    high = SINE_TABLE[256 - offset]
    return ((high, low), (-low, high), (-high, -low), (low, -high))[quadrant]


def data_symbols(desc):
    _, count = _geometry(desc)
    taken = {int(desc.pos[m]) & 15 for m in range(count)}
    free = [symbol for symbol in range(16) if symbol not in taken]
    return free[:14 - count]


def interval(desc, symbol):
    """DMRS indices a, b and their weights for one data symbol"""
    _, count = _geometry(desc)
    pos = [int(desc.pos[m]) & 15 for m in range(count)]
    before = sum(1 for m in range(count) if pos[m] < symbol)
    if 0 < before < count:
        a = before - 1
        b = before
        distance = (pos[b] - pos[a]) & 15
        offset = (symbol - pos[a]) & 15
        weight_b = min(offset * RECIPROCAL[distance], ONE)
        return a, b, ONE - weight_b, weight_b
    nearest = 0 if before == 0 else count - 1
    return nearest, nearest, ONE, 0


def window_start(k, pilots, taps=TAPS):
    half = (taps - 1) // 2
    return min(max(k // 2 - half, 0), pilots - taps)


def tap_set(k, pilots, width, taps=TAPS):
    centre = 2 * ((taps - 1) // 2)
    u = k - 2 * window_start(k, pilots, taps)
    if u < centre:
        return 64 + u
    if u > centre + 1:
        return 62 + u
    return 2 * ((k // 2) // width) + (u - centre)


def fir(desc, h, tapsets, taps=TAPS):
    """f[m, k] as int64 (count, K, 2), rounded and saturated to 18 + 18 bits"""
    nprb, count = _geometry(desc)
    pilots = 6 * nprb
    width = -(-pilots // 32)
    carriers = 12 * nprb
    h = np.asarray(h, dtype=np.int64)
    if h.shape != (count, pilots, 2):
        raise ValueError(f"h has shape {h.shape}, expected {(count, pilots, 2)}")

    starts = np.array([window_start(k, pilots, taps) for k in range(carriers)])
    sets = [tap_set(k, pilots, width, taps) for k in range(carriers)]
    missing = sorted(set(sets) - set(tapsets))
    if missing:
        raise KeyError(f"tap sets {missing} are used but not given")
    c = np.stack([np.asarray(tapsets[s], dtype=np.int64).reshape(taps, 2) for s in sets])

    index = starts[:, None] + np.arange(taps)[None, :]
    window = h[:, index, :]
    ci = c[None, :, :, 0]
    cq = c[None, :, :, 1]
    hi = window[..., 0]
    hq = window[..., 1]
    real = (ci * hi - cq * hq).sum(axis=2)
    imag = (ci * hq + cq * hi).sum(axis=2)
    return np.stack([saturate(round14(real), 18), saturate(round14(imag), 18)], axis=-1)


def coefficients(desc, model):
    """per data symbol: a, b, alpha_a, alpha_b (complex, 2^-14) and the rotation phasor"""
    _, count = _geometry(desc)
    derotation = []
    for m in range(count):
        cos, sin = phasor(phase(model, int(desc.pos[m]) & 15))
        derotation.append((cos, -sin))

    rows = []
    for symbol in data_symbols(desc):
        a, b, weight_a, weight_b = interval(desc, symbol)
        alpha_a = tuple(round14(weight_a * x) for x in derotation[a])
        alpha_b = tuple(round14(weight_b * x) for x in derotation[b])
        rows.append((a, b, alpha_a, alpha_b, phasor(phase(model, symbol))))
    return rows


def estimates(desc, h, tapsets, model, taps=TAPS):
    f = fir(desc, h, tapsets, taps)
    columns = []
    for a, b, alpha_a, alpha_b, rotation in coefficients(desc, model):
        fa = f[a]
        fb = f[b]
        real = (alpha_a[0] * fa[:, 0] - alpha_a[1] * fa[:, 1]
                + alpha_b[0] * fb[:, 0] - alpha_b[1] * fb[:, 1])
        imag = (alpha_a[0] * fa[:, 1] + alpha_a[1] * fa[:, 0]
                + alpha_b[0] * fb[:, 1] + alpha_b[1] * fb[:, 0])
        v_real = round14(real)
        v_imag = round14(imag)
        assert np.all(np.abs(v_real) < 1 << 18) and np.all(np.abs(v_imag) < 1 << 18)

        cos, sin = rotation
        e_real = saturate(round14(v_real * cos - v_imag * sin), 16)
        e_imag = saturate(round14(v_real * sin + v_imag * cos), 16)
        columns.append((e_real & 0xFFFF) | ((e_imag & 0xFFFF) << 16))

    return np.stack(columns, axis=1).reshape(-1).astype(np.uint32)
