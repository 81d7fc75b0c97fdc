from dataclasses import dataclass

import numpy as np

from . import TAPS
from .covariance import BIN_MAX, BIN_MIN

# word formats, every value in units of 2^-15 of the normalized r(0)
FRACTION = 15
MATRIX_BITS = 18
VECTOR_BITS = 20
TAP_BITS = 16
BIN_BITS = 23

# 1 in units of 2^-14
TAP_ONE = 1 << 14

# q(0) gain, 16 bits unsigned in units of 2^-14
GAIN_FRACTION = 14
GAIN_ONE = 1 << GAIN_FRACTION

# subbands of this many pilots and more take q(0) from r(1) without the gain
LONG_SUBBAND = 16

# reciprocal seed, entry i = round(2^26 / (2^16 + 2^9 i + 2^8))
SEED_BITS = 7
RECIPROCAL_SEED = tuple(
    ((1 << 27) // ((1 << 16) + (i << 9) + (1 << 8)) + 1) >> 1 for i in range(1 << SEED_BITS)
)

# cycle timing in core clock cycles. The solver's strobes reach the lane pins
# unregistered, the lane outputs reach the solver through one top register.
# Lag 0 of a subband reaches the solver COV_LATENCY cycles after its read and
# each further lag one cycle later.
GRANT_LATENCY = 3
GRANT_GAP = 1
READ_OFFSET = 1
COV_LATENCY = 4
SCALE_LATENCY = 1
FMA_LATENCY = 4
RECIPROCAL_LATENCY = 3


@dataclass
class SolverConfig:
    load_shift: int = 6
    pivot_shift: int = 8


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def centre(taps):
    """u0, the window position of a subcarrier on a pilot"""
    return 2 * ((taps - 1) // 2)


def solved_positions(taps):
    """integer target positions t that the solver solves, in right-hand-side order"""
    top = (taps - 1) // 2
    return [top - r for r in range(top + 1)]


def subband_writes(s, S, taps=TAPS):
    """(set, u) of each tap set written for subband s, in write order"""
    u0 = centre(taps)
    writes = [(2 * s, u0), (2 * s + 1, u0 + 1)]
    if s == 0:
        writes += [(64 + u, u) for u in range(u0)]
    if s == S - 1:
        writes += [(62 + u, u) for u in range(u0 + 2, 2 * taps)]
    return writes


def fallback_taps(u, taps=TAPS):
    c = np.zeros((taps, 2), dtype=np.int64)
    if u % 2 == 0:
        c[u // 2, 0] = TAP_ONE
    elif u < 2 * taps - 1:
        c[u // 2, 0] = TAP_ONE // 2
        c[u // 2 + 1, 0] = TAP_ONE // 2
    else:
        c[taps - 2, 0] = -TAP_ONE // 2
        c[taps - 1, 0] = 3 * TAP_ONE // 2
    return c


def reciprocal(d):
    """1 / d for a pivot d in units of 2^-15: mantissa y and exponent p, 1/d = y 2^(-2-p)"""
    if d <= 0:
        p = 0
        m = 1 << 16
    else:
        p = d.bit_length() - 1
        m = d << (16 - p)
    y0 = RECIPROCAL_SEED[(m >> 9) & ((1 << SEED_BITS) - 1)]
    delta = (1 << 26) - m * y0
    y = (y0 << 7) + ((y0 * delta) >> 19)
    y = max(1 << 16, min((1 << 17) - 1, y))
    return y, p


def pilot_counts(desc):
    """pilots of one symbol in each subband"""
    S, w = int(desc.S), int(desc.w)
    return [w] * (S - 1) + [int(desc.P) - w * (S - 1)]


def gain(pilots):
    """round(2^14 n / (n - 1)) in a subband of 2 to LONG_SUBBAND - 1 pilots, else 1"""
    if pilots < 2 or pilots >= LONG_SUBBAND:
        return GAIN_ONE
    return ((pilots << (GAIN_FRACTION + 1)) + pilots - 1) // (2 * (pilots - 1))


def scale(value, factor):
    return (value * factor + (1 << (GAIN_FRACTION - 1))) >> GAIN_FRACTION


def magnitude(re, im):
    big = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return big + ((3 * small) >> 3)


def fms(c, a, b, shift, bits, conj_a=False, conj_b=False, real=False):
    """round((c << shift) - a b, shift), saturated, for complex (re, im) integers"""
    ar, ai = a
    br, bi = b
    if conj_a:
        re = ar * br + ai * bi
        im = ar * bi - ai * br
    elif conj_b:
        re = ar * br + ai * bi
        im = ai * br - ar * bi
    else:
        re = ar * br - ai * bi
        im = ar * bi + ai * br
    out_re = saturate(round_shift((c[0] << shift) - re, shift), bits)
    out_im = 0 if real else saturate(round_shift((c[1] << shift) - im, shift), bits)
    return out_re, out_im


class SubbandSolve:
    """fixed-point solve of one subband, kept whole for inspection"""

    def __init__(self, bins, pilots, cfg=None, taps=TAPS):
        cfg = cfg or SolverConfig()
        self.taps = taps
        T = taps
        bins = [(int(bins[k][0]), int(bins[k][1])) for k in range(T)]
        r0 = bins[0][0]
        self.empty = r0 <= 0

        # a bin that saturated no longer matches the other lags, and the
        # matrix can be nearly singular without failing the pivot test
        self.railed = any(part in (BIN_MAX, BIN_MIN) for bin in bins for part in bin)

        # lag 1 scaled for q(0) by the pilot count
        self.pilots = pilots
        self.gain = gain(pilots)
        gained = (scale(bins[1][0], self.gain), scale(bins[1][1], self.gain))

        # normalization
        lead = r0.bit_length() - 1 if r0 > 0 else 0
        self.lead = lead

        def normalize(v):
            v = v << (FRACTION - lead) if lead <= FRACTION else v >> (lead - FRACTION)
            return saturate(v, MATRIX_BITS)

        n = [(normalize(re), normalize(im)) for re, im in bins]
        self.n = n
        self.gained = (normalize(gained[0]), normalize(gained[1]))
        r0n = n[0][0]
        self.diagonal = r0n + (r0n >> cfg.load_shift)
        self.threshold = r0n >> cfg.pivot_shift

        # signal covariance q. A subband without lag-1 products keeps r(0),
        # since min() would otherwise zero every tap.
        if bins[1] == (0, 0):
            q0 = r0n
        else:
            q0 = min(r0n, magnitude(*self.gained))

        def q(k):
            if k == 0:
                return (q0, 0)
            v = n[abs(k)]
            if k < 0:
                return (v[0], saturate(-v[1], MATRIX_BITS))
            return v

        self.q0 = q0
        positions = solved_positions(T)
        R = len(positions)
        self.positions = positions

        M = {}
        for i in range(T):
            M[i, i] = (self.diagonal, 0)
            for k in range(i):
                M[i, k] = n[i - k]
        B = {(i, r): q(i - positions[r]) for i in range(T) for r in range(R)}

        # factorization A = L D L^H, right-looking
        L = {}
        inverse = {}
        self.pivots = []
        fail = False
        for j in range(T):
            d = M[j, j][0]
            self.pivots.append(d)
            if d < self.threshold:
                fail = True
            y, p = reciprocal(d)
            inverse[j] = (y, p)
            for i in range(j + 1, T):
                L[i, j] = fms((0, 0), M[i, j], (-y, 0), 2 + p, MATRIX_BITS)
            for k in range(j + 1, T):
                for i in range(k, T):
                    M[i, k] = fms(M[i, k], L[i, j], M[k, j], FRACTION, MATRIX_BITS,
                                  conj_b=True, real=(i == k))
        self.fallback = self.empty or self.railed or fail
        self.L = L
        self.inverse = inverse

        # forward substitution and scaling by 1 / d
        for j in range(T):
            for i in range(j + 1, T):
                for r in range(R):
                    B[i, r] = fms(B[i, r], L[i, j], B[j, r], FRACTION, VECTOR_BITS)
            y, p = inverse[j]
            for r in range(R):
                B[j, r] = fms((0, 0), (-y, 0), B[j, r], 2 + p, VECTOR_BITS)

        # backward substitution
        for k in range(T - 1, 0, -1):
            for i in range(k - 1, -1, -1):
                for r in range(R):
                    B[i, r] = fms(B[i, r], L[k, i], B[k, r], FRACTION, VECTOR_BITS, conj_a=True)
        self.x = {positions[r]: [B[i, r] for i in range(T)] for r in range(R)}

    def source(self, t):
        """c(t) for an integer t as a list of (re, im), before the final rounding"""
        T = self.taps
        if t in self.x:
            return [(re, -im) for re, im in self.x[t]]
        mirror = self.x[T - 1 - t]
        return [mirror[T - 1 - i] for i in range(T)]

    def taps_for(self, u):
        T = self.taps
        if self.fallback:
            return fallback_taps(u, T)
        low = self.source(u // 2)
        c = np.zeros((T, 2), dtype=np.int64)
        if u == 2 * T - 1:
            # last edge: c(T - 1) + (c(T - 1) - c(T - 2)) / 2
            before = self.source(T - 2)
            for i in range(T):
                for part in range(2):
                    c[i, part] = saturate((3 * low[i][part] - before[i][part] + 2) >> 2, TAP_BITS)
            return c
        high = self.source((u + 1) // 2)
        for i in range(T):
            for part in range(2):
                c[i, part] = saturate((low[i][part] + high[i][part] + 2) >> 2, TAP_BITS)
        return c


def solve_subband(bins, pilots, cfg=None, taps=TAPS):
    return SubbandSolve(bins, pilots, cfg, taps)


def solve_beam_layer(desc, bins, cfg=None, taps=TAPS):
    """{set: int64 (taps, 2)} for every tap set that the solver writes for the beam-layer"""
    cfg = cfg or SolverConfig()
    bins = np.asarray(bins, dtype=np.int64)
    S = int(desc.S)
    counts = pilot_counts(desc)
    sets = {}
    for s in range(S):
        solve = SubbandSolve(bins[:, s, :], counts[s], cfg, taps)
        for index, u in subband_writes(s, S, taps):
            sets[index] = solve.taps_for(u)
    return sets


def slot_cycles(taps=TAPS):
    """cycles per subband, from one read to the next"""
    return 80 if taps <= 4 else 134


def init_offset(taps=TAPS):
    """slot cycle before the first solve cycle: every lag captured, scaled and normalized"""
    return READ_OFFSET + COV_LATENCY + taps + SCALE_LATENCY + 1


def _programs(taps):
    T = taps
    R = len(solved_positions(T))
    factor = []
    for j in range(T):
        for i in range(j + 1, T):
            factor.append((("L", i, j), [("M", i, j), ("I", j)], None))
        for k in range(j + 1, T):
            for i in range(k, T):
                sources = [("L", i, j), ("M", k, j), ("M", i, k)]
                final = k if i == k and j == k - 1 else None
                factor.append((("M", i, k), sources, final))
    substitute = []
    for j in range(T):
        for i in range(j + 1, T):
            for r in range(R):
                substitute.append((("B", i, r), [("L", i, j), ("B", j, r), ("B", i, r)], None))
        for r in range(R):
            substitute.append((("B", j, r), [("B", j, r), ("I", j)], None))
    for k in range(T - 1, 0, -1):
        for i in range(k - 1, -1, -1):
            for r in range(R):
                substitute.append((("B", i, r), [("L", k, i), ("B", k, r), ("B", i, r)], None))
    return factor, substitute


def compute_cycles(taps=TAPS):
    """cycles from the first solve cycle until the last result can be read

    The factorization and the substitution each issue in order to one shared
    multiply unit, an operation as soon as its operands are written (the
    scoreboard of the hardware), and the factorization first when both can.
    """
    T = taps
    R = len(solved_positions(T))
    factor, substitute = _programs(T)
    ready = {}
    for i in range(T):
        for k in range(i + 1):
            ready["M", i, k] = 0
        for r in range(R):
            ready["B", i, r] = 0
    final = {0: 0}
    pc = {"factor": 0, "substitute": 0}
    pivot = 0
    cycle = 0
    last = 0
    while pc["factor"] < len(factor) or pc["substitute"] < len(substitute) or pivot < T:
        if pivot < T and final.get(pivot, 1 << 30) <= cycle:
            ready["I", pivot] = cycle + RECIPROCAL_LATENCY
            pivot += 1
        for name, program in (("factor", factor), ("substitute", substitute)):
            if pc[name] < len(program):
                target, sources, diagonal = program[pc[name]]
                if all(ready.get(x, 1 << 30) <= cycle for x in sources):
                    ready[target] = cycle + FMA_LATENCY
                    last = max(last, cycle + FMA_LATENCY)
                    if diagonal is not None:
                        final[diagonal] = cycle + FMA_LATENCY
                    pc[name] += 1
                    break
        cycle += 1
    return last


def max_writes(taps=TAPS):
    """tap sets written by the subband with the most edge sets"""
    u0 = centre(taps)
    return 2 + max(u0, 2 * taps - 2 - u0)


def first_write_offset(taps=TAPS):
    """slot cycle of the first tap write of a subband (the read is in slot cycle 1)

    The writes end in slot cycle SLOT - 2 for the subband with the most edge
    sets, or start right after the solve if that is later.
    """
    solved = init_offset(taps) + 1 + compute_cycles(taps) + 1
    return max(slot_cycles(taps) - 1 - max_writes(taps), solved)


def subband_cycles(s, S, taps=TAPS):
    """cycles of subband s, from its read to its last tap write, both counted"""
    return first_write_offset(taps) + len(subband_writes(s, S, taps)) - READ_OFFSET


def solve_max(S, taps=TAPS):
    return max(subband_cycles(s, S, taps) for s in range(S))


def service_cycles(S, taps=TAPS):
    """cycles from slv_grant to slv_done; the next grant can follow GRANT_GAP later"""
    return slot_cycles(taps) * S - 1


def read_offset(s, taps=TAPS):
    """cycle of slv_rd for subband s, relative to slv_grant"""
    return slot_cycles(taps) * s + READ_OFFSET


def last_read_offset(S, taps=TAPS):
    return read_offset(S - 1, taps)


def write_offsets(s, S, taps=TAPS):
    """cycles of the slv_wr strobes of subband s, relative to slv_grant"""
    first = slot_cycles(taps) * s + first_write_offset(taps)
    return [first + n for n in range(len(subband_writes(s, S, taps)))]


def grant_schedule(requests, nsb, taps=TAPS, free_from=0):
    """slv_grant cycles for requests given as (cycle at which lane_req rises at
    the lane pin, lane), with nsb[index] subbands each; lanes are served in the
    order of their requests, lowest lane first among requests of one cycle"""
    order = sorted(range(len(requests)), key=lambda n: (requests[n][0], requests[n][1]))
    grants = [None] * len(requests)
    free = free_from
    for n in order:
        grants[n] = max(requests[n][0] + GRANT_LATENCY, free)
        free = grants[n] + service_cycles(nsb[n], taps) + GRANT_GAP
    return grants
