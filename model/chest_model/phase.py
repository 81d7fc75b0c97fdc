import math

import numpy as np

SUM_BITS = 26

# vectoring iterations, angle accumulator in units of 2^-22 turn
CORDIC_ITERATIONS = 18
ANGLE_BITS = 22
CORDIC_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
               for i in range(CORDIC_ITERATIONS)]

# normalized operands have their leading one at this bit
NORM_BIT = 25

# round(65536 / d) for a position difference d (mod 16), 0 for d = 0
RECIPROCAL = [0] + [(65536 + d // 2) // d for d in range(1, 16)]

# cycles from ls_valid of the last pilot to the sums register holding it
SUM_LATENCY = 1

# cycles from grant at the phase fit input to the arrival of symbol 0's sum
# there, the sums of symbols 1 and 2 following one a cycle
SUM_DELAY = 4

# cycles from grant at the phase fit input to the cycle in which fit_wr is high
FIT_CYCLES = 87


def symbol_sums(desc, h):
    h = np.asarray(h, dtype=np.int64)
    sums = np.zeros((3, 2), dtype=np.int64)
    for symbol in range(h.shape[0]):
        sums[symbol] = h[symbol].sum(axis=0)
    return sums


def _wrap16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def angle(real, imag):
    """Angle of a symbol sum as a 16-bit fraction of a turn."""
    x = int(real)
    y = int(imag)
    if x == 0 and y == 0:
        return 0

    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)

    shift = NORM_BIT - (x | abs(y)).bit_length() + 1
    x <<= shift
    y <<= shift

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        assert -(1 << 28) <= x < (1 << 28) and -(1 << 28) <= y < (1 << 28)

    return _round_shift(z, ANGLE_BITS - 16) & 0xFFFF


def phase_fit(sums, present, pos):
    chosen = [m for m in range(3) if present[m]]
    if not chosen:
        return 0, 0, 0

    theta = [angle(sums[m][0], sums[m][1]) for m in chosen]
    place = [int(pos[m]) & 15 for m in chosen]

    # slopes in units of 2^-20 turn per symbol
    slope_first = 0
    curve = 0
    if len(chosen) >= 2:
        step = _wrap16(theta[1] - theta[0])
        slope_first = _round_shift(step * RECIPROCAL[(place[1] - place[0]) & 15], 12)
    if len(chosen) == 3:
        step = _wrap16(theta[2] - theta[1])
        slope_second = _round_shift(step * RECIPROCAL[(place[2] - place[1]) & 15], 12)
        span = (place[2] - place[0]) & 15
        curve = _round_shift((slope_second - slope_first) * RECIPROCAL[span], 16)
        curve = max(-32768, min(32767, curve))

    linear = slope_first - curve * (place[0] + (place[1] if len(chosen) >= 2 else 0))
    b = _round_shift(linear, 4) & 0xFFFF
    a = (theta[0] - b * place[0] - ((curve * place[0] * place[0]) >> 4)) & 0xFFFF
    return a, b, curve


def model_phase(model, symbol):
    a, b, c = model
    return (a + b * symbol + ((c * symbol * symbol) >> 4)) & 0xFFFF


def pack_model(model):
    a, b, c = model
    return (a & 0xFFFF) | ((b & 0xFFFF) << 16) | ((c & 0xFFFF) << 32)
