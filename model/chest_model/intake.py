import numpy as np

# cycles from pil_valid at the intake input (the lane's pilot input register)
# to ls_valid of the same pilot
LS_LATENCY = 1

# in_nsb holds S from this many cycles after pil_valid of the first symbol's
# last pilot, until the next in_start
NSB_LATENCY = 1


def _saturating_negate(values):
    return np.where(values == -32768, 32767, -values)


def ls_estimates(desc, pilots):
    symbols = sum(desc.present)
    count = desc.P * symbols
    words = np.asarray(pilots, dtype=np.uint32)
    if words.size != count:
        raise ValueError(f"expected {count} pilots, got {words.size}")

    i_part = (words & 0xFFFF).astype(np.int64)
    q_part = (words >> 16).astype(np.int64)
    h = np.stack([i_part, q_part], axis=-1)
    h = np.where(h >= 32768, h - 65536, h)
    h = h.reshape(symbols, desc.P, 2)

    if desc.occ:
        h[:, 1::2, :] = _saturating_negate(h[:, 1::2, :])
    return h


def subband_of(desc, index):
    return index // desc.w


def subband_offset(desc, index):
    """position of pilot index within its subband, ls_offset on the LS stream"""
    return index % desc.w


def pack(h):
    # estimate pair back to a 32-bit word, I in the low half
    h = np.asarray(h, dtype=np.int64)
    return ((h[..., 0] & 0xFFFF) | ((h[..., 1] & 0xFFFF) << 16)).astype(np.uint32)
