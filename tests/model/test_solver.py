import numpy as np
import pytest

from chest_model import output, solver
from chest_model.descriptor import Descriptor


def test_seed_table():
    assert len(solver.RECIPROCAL_SEED) == 128
    for i, seed in enumerate(solver.RECIPROCAL_SEED):
        assert seed == int(np.floor(2.0 ** 26 / (2 ** 16 + 2 ** 9 * i + 2 ** 8) + 0.5))
        assert 512 < seed < 1024


def test_reciprocal_accuracy():
    worst = 0.0
    for d in list(range(1, 4096)) + list(range(4096, 1 << 17, 37)):
        y, p = solver.reciprocal(d)
        assert (1 << 16) <= y < (1 << 17)
        worst = max(worst, abs(y * 2.0 ** (-2 - p) * d * 2.0 ** -15 - 1.0))
    assert worst < 2.0 ** -15


def test_fallback_taps_interpolate():
    for taps in (3, 4, 5):
        for u in range(2 * taps):
            c = solver.fallback_taps(u, taps)
            assert c[:, 1].sum() == 0
            assert c[:, 0].sum() == solver.TAP_ONE
            ramp = np.arange(taps) @ c[:, 0] / solver.TAP_ONE
            assert ramp == pytest.approx(u / 2)


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_written_sets_cover_the_fir(taps):
    for nprb in (1, 2, 5, 6, 11, 17, 53, 105, 106):
        desc = Descriptor(nprb=nprb)
        written = {index for s in range(desc.S) for index, _ in solver.subband_writes(s, desc.S, taps)}
        assert len(written) == 2 * desc.S + 2 * (taps - 1)
        used = {output.tap_set(k, desc.P, desc.w, taps) for k in range(desc.K)}
        assert used <= written
        bins = np.zeros((taps, 32, 2), dtype=np.int64)
        assert solver.solve_beam_layer(desc, bins, None, taps).keys() == written


def random_covariance(rng, taps, pilots):
    """bins of a subband of that many pilots whose channel has a random positive
    definite covariance, so that lag k holds (pilots - k) / pilots of it"""
    power = rng.uniform(1e3, 4e6)
    spread = rng.uniform(0.02, 0.6)
    omega = rng.uniform(-0.5, 0.5)
    k = np.arange(taps)
    r = power * np.exp(-spread * k) * np.exp(1j * omega * k) * np.maximum(pilots - k, 0) / pilots
    r[0] = power
    return [(int(round(z.real)), int(round(z.imag))) for z in r]


def float_taps(bins, pilots, u, cfg, taps):
    r = [complex(*b) for b in bins]
    r0 = r[0].real
    major = max(abs(r[1].real), abs(r[1].imag))
    minor = min(abs(r[1].real), abs(r[1].imag))
    gain = pilots / (pilots - 1) if 1 < pilots < solver.LONG_SUBBAND else 1.0
    q = {0.0: r0 if r[1] == 0 else min(r0, (major + 0.375 * minor) * gain)}
    for k in range(1, taps):
        q[float(k)] = r[k]
    A = np.array([[q[float(i - j)] if i > j else np.conj(q[float(j - i)]) for j in range(taps)]
                  for i in range(taps)])
    A[np.diag_indices(taps)] = r0 * (1 + 2.0 ** -cfg.load_shift)
    for k in range(taps - 1):
        q[k + 0.5] = (q[float(k)] + q[float(k + 1)]) / 2
    if u == 2 * taps - 1:
        return 1.5 * float_taps(bins, pilots, u - 1, cfg, taps) - 0.5 * float_taps(bins, pilots, u - 3, cfg, taps)
    b = np.array([q[i - u / 2] if i >= u / 2 else np.conj(q[u / 2 - i]) for i in range(taps)])
    return np.conj(np.linalg.solve(A, b))


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_fixed_point_follows_floating_point(taps):
    rng = np.random.default_rng(taps)
    cfg = solver.SolverConfig()
    worst = 0.0
    for _ in range(300):
        pilots = int(rng.choice([1, 2, 3, 7, 15, 16, 20]))
        bins = random_covariance(rng, taps, pilots)
        solve = solver.SubbandSolve(bins, pilots, cfg, taps)
        assert not solve.fallback
        for u in range(2 * taps):
            c = solve.taps_for(u)
            fixed = (c[:, 0] + 1j * c[:, 1]) / 2.0 ** 14
            reference = float_taps(bins, pilots, u, cfg, taps)
            if np.abs(reference).max() < 1.9:
                worst = max(worst, np.abs(fixed - reference).max())
    assert worst < 2e-3


def test_pilot_counts():
    for nprb in range(1, 107):
        desc = Descriptor(nprb=nprb)
        counts = solver.pilot_counts(desc)
        assert len(counts) == desc.S
        assert sum(counts) == desc.P
        assert all(c == desc.w for c in counts[:-1]) and 1 <= counts[-1] <= desc.w
    assert solver.pilot_counts(Descriptor(nprb=106))[-1] == 16
    assert solver.pilot_counts(Descriptor(nprb=17))[-1] == 2
    assert solver.pilot_counts(Descriptor(nprb=26))[-1] == 1


def test_gain():
    assert solver.gain(1) == 1 << 14
    assert solver.gain(2) == 1 << 15
    assert solver.gain(3) == 24576
    assert solver.gain(15) == 17554
    assert solver.gain(16) == 1 << 14
    assert solver.gain(20) == 1 << 14
    for n in range(2, solver.LONG_SUBBAND):
        assert abs(solver.gain(n) - 2 ** 14 * n / (n - 1)) <= 0.5


def test_q0_rule():
    # a short subband scales lag 1 for q(0) only, rounding half up
    bins = [(1 << 20, 0), (500000, -300000), (200000, 100)]
    short = solver.SubbandSolve(bins, 3, None, 3)
    assert short.n[1] == (500000 >> 5, -300000 >> 5)
    assert short.gained == (((500000 * 24576 + 8192) >> 14) >> 5, ((-300000 * 24576 + 8192) >> 14) >> 5)
    assert short.q0 == min(short.n[0][0], solver.magnitude(*short.gained))

    # a long subband keeps q(0) = min(r(0), m(r(1)))
    for pilots in (16, 20):
        long = solver.SubbandSolve(bins, pilots, None, 3)
        assert long.n == short.n
        assert long.gained == long.n[1]
        assert long.q0 == min(long.n[0][0], solver.magnitude(*long.n[1])) == 19140

    # lag 1 at the rail doubles past 23 bits and saturates in normalization
    rail = [(1 << 10, 0), (-(1 << 22), (1 << 22) - 1), (0, 0)]
    wide = solver.SubbandSolve(rail, 2, None, 3)
    assert wide.gained == (-(1 << 17), (1 << 17) - 1)
    assert wide.q0 == wide.n[0][0]


def test_weak_two_pilot_subband():
    """lag 1 of -2 doubles to -4 and normalizes to -2^17 in both parts, whose
    magnitude must stay positive"""
    bins = [(1, 0), (-2, -2), (0, 0), (0, 0)]
    solve = solver.SubbandSolve(bins, 2)
    assert solve.n[0][0] == 1 << 15
    assert solve.gained == (-(1 << 17), -(1 << 17))
    assert solver.magnitude(*solve.gained) == (1 << 17) + (3 << 14)
    assert solve.q0 == 1 << 15
    # with abs(n(1)) far above r(0) the pivots fail, and the interpolation taps are written
    assert solve.fallback


def test_magnitude_bounds():
    worst_low, worst_high = 1.0, 1.0
    for angle in np.linspace(0.0, 2 * np.pi, 2001):
        re, im = int(round(1e5 * np.cos(angle))), int(round(1e5 * np.sin(angle)))
        ratio = solver.magnitude(re, im) / np.hypot(re, im)
        worst_low, worst_high = min(worst_low, ratio), max(worst_high, ratio)
    assert 0.97 < worst_low and worst_high < 1.068


def test_configuration():
    bins = [(1 << 20, 0), (900000, 1000), (700000, -2000), (400000, 500)]
    solve = solver.SubbandSolve(bins, 8, solver.SolverConfig(load_shift=3, pivot_shift=8))
    assert solve.n[0][0] == 1 << 15
    assert solve.diagonal == (1 << 15) + (1 << 12)
    assert solve.threshold == 1 << 7
    assert not solve.fallback

    # a matrix that is not positive definite falls back
    bad = [(1 << 20, 0), (1 << 20, 0), (0, 0), (0, 0)]
    assert solver.SubbandSolve(bad, 8, solver.SolverConfig(load_shift=15, pivot_shift=8)).fallback
    assert solver.SubbandSolve([(0, 0)] * 4, 20).fallback
    assert solver.SubbandSolve([(-5, 0), (1, 1), (0, 0), (0, 0)], 2).fallback

    # lags at r(0) leave A positive definite through the loading, at any pilot count
    for pilots in (8, 16, 20):
        assert not solver.SubbandSolve([(1 << 20, 0), (1 << 20, 0), (1 << 20, 0)], pilots).fallback


def test_normalization_saturates():
    solve = solver.SubbandSolve([(3, 0), ((1 << 22) - 1, -(1 << 22)), (0, 0), (0, 0)], 20)
    assert solve.lead == 1
    assert solve.n[0] == (3 << 14, 0)
    assert solve.n[1] == ((1 << 17) - 1, -(1 << 17))


@pytest.mark.parametrize("taps", [3, 4])
def test_solve_fits_its_slot(taps):
    assert solver.slot_cycles(taps) == 80
    for S in range(6, 33):
        for s in range(S):
            assert solver.subband_cycles(s, S, taps) <= 80
            offsets = solver.write_offsets(s, S, taps)
            assert offsets[0] > solver.read_offset(s, taps)
            assert offsets[-1] < solver.read_offset(s, taps) - 1 + solver.slot_cycles(taps)
            assert offsets[-1] - solver.slot_cycles(taps) * s <= solver.slot_cycles(taps) - 2
        assert solver.service_cycles(S, taps) == 80 * S - 1


def test_timing_constants():
    assert solver.init_offset(3) == 10
    assert solver.compute_cycles(3) == 40
    assert solver.first_write_offset(3) == 75
    assert solver.solve_max(32, 3) == 78
    assert solver.compute_cycles(4) == 59
    assert solver.first_write_offset(4) == 73
    assert solver.solve_max(32, 4) == 78
    assert solver.last_read_offset(32) == 80 * 31 + 1
    assert solver.slot_cycles(5) == 134
    assert solver.first_write_offset(5) == 127
    assert solver.solve_max(32, 5) == 132


def test_grant_order():
    nsb = [32, 6, 6, 20]
    # lanes 3 and 1 ask together, lane 0 earlier and lane 2 while lane 0 is served
    grants = solver.grant_schedule([(10, 0), (50, 3), (50, 1), (60, 2)], nsb)
    assert grants[0] == 13
    assert grants[2] == 13 + 80 * 32
    assert grants[1] == grants[2] + 80 * 6
    assert grants[3] == grants[1] + 80 * 6
    # an idle solver grants three cycles after the request
    assert solver.grant_schedule([(100, 5)], [6], free_from=0) == [103]
