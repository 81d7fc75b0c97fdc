import numpy as np
import pytest

from chest_model import TAPS, channel, covariance, intake, output, phase, solver, top
from chest_model.descriptor import Descriptor

SEEDS = range(4)
FLAT = ((0.0, 0.0),)


def db(ratio):
    return 10.0 * np.log10(ratio)


def float_tapsets(desc, bins, cfg, taps):
    """Wiener taps of every set in floating point, straight from the plan's formulas"""
    sets = {}
    S = desc.S
    for s, n in enumerate(solver.pilot_counts(desc)):
        r = [complex(bins[k, s, 0], bins[k, s, 1]) for k in range(taps)]
        r0 = r[0].real
        major = max(abs(r[1].real), abs(r[1].imag))
        minor = min(abs(r[1].real), abs(r[1].imag))
        gain = n / (n - 1) if 1 < n < solver.LONG_SUBBAND else 1.0
        q = {0.0: r0 if r[1] == 0 else min(r0, (major + 0.375 * minor) * gain)}
        for k in range(1, taps):
            q[float(k)] = r[k]
        A = np.array([[q[float(i - j)] if i > j else np.conj(q[float(j - i)]) for j in range(taps)]
                      for i in range(taps)])
        A[np.diag_indices(taps)] = r0 * (1 + 2.0 ** -cfg.load_shift)
        for k in range(taps - 1):
            q[k + 0.5] = (q[float(k)] + q[float(k + 1)]) / 2

        def lag(tau):
            return q[tau] if tau >= 0 else np.conj(q[-tau])

        pivots = []
        if r0 > 0:
            M = A.copy()
            for j in range(taps):
                pivots.append(M[j, j].real)
                M[j + 1:, :] -= np.outer(M[j + 1:, j] / M[j, j], M[j, :])
        bad = r0 <= 0 or min(pivots) < r0 * 2.0 ** -cfg.pivot_shift

        def taps_at(u):
            if u == 2 * taps - 1:
                # last edge from the two last integer positions
                return 1.5 * taps_at(u - 1) - 0.5 * taps_at(u - 3)
            b = np.array([lag(i - u / 2) for i in range(taps)])
            return np.conj(np.linalg.solve(A, b)) * 2.0 ** 14

        for index, u in solver.subband_writes(s, S, taps):
            if bad:
                sets[index] = solver.fallback_taps(u, taps).astype(float)
                continue
            c = taps_at(u)
            sets[index] = np.clip(np.stack([c.real, c.imag], axis=-1), -32768, 32767)
    return sets


def ideal_tapsets(desc, paths, noise_power, level, taps):
    """Wiener taps from the true delay profile and noise power, the same for every subband"""
    delays = np.array([p[0] for p in paths]) * 1e-9
    powers = 10.0 ** (np.array([p[1] for p in paths]) / 10.0)
    powers = powers / powers.sum()
    signal = (level * channel.FULL_SCALE) ** 2

    def correlation(subcarriers):
        return signal * np.sum(powers * np.exp(-2j * np.pi * delays * subcarriers * channel.SUBCARRIER_HZ))

    A = np.array([[correlation(2 * (i - j)) for j in range(taps)] for i in range(taps)])
    A += np.eye(taps) * noise_power
    sets = {}
    for s in range(desc.S):
        for index, u in solver.subband_writes(s, desc.S, taps):
            b = np.array([correlation(2 * i - u) for i in range(taps)])
            c = np.conj(np.linalg.solve(A, b)) * 2.0 ** 14
            sets[index] = np.stack([c.real, c.imag], axis=-1)
    return sets


def fir(desc, h, tapsets, taps):
    """FIR of the pilots of every DMRS symbol with any tap sets, in floating point"""
    hc = h[..., 0] + 1j * h[..., 1]
    out = np.zeros((h.shape[0], desc.K), dtype=complex)
    for k in range(desc.K):
        start = output.window_start(k, desc.P, taps)
        c = tapsets[output.tap_set(k, desc.P, desc.w, taps)]
        out[:, k] = hc[:, start:start + taps] @ (c[:, 0] + 1j * c[:, 1]) / 2.0 ** 14
    return out


def run(nprb, paths, snr_db, seed, cfg=None, level=0.25, count=3, pos=(2, 7, 11)):
    cfg = cfg or solver.SolverConfig()
    desc = Descriptor(nprb=nprb, dmrs_count=count, pos=list(pos))
    ch = channel.generate(nprb, count, pos, 0, seed=seed, paths=paths, snr_db=snr_db, level=level)
    h = intake.ls_estimates(desc, ch.pilots)
    bins, _ = covariance.covariance_bins(desc, h, TAPS)
    true = ch.h[list(ch.dmrs_positions)]
    ls = h[..., 0] + 1j * h[..., 1]

    fixed = solver.solve_beam_layer(desc, bins, cfg, TAPS)
    filters = {
        "fixed": fixed,
        "float": float_tapsets(desc, bins, cfg, TAPS),
        "ideal": ideal_tapsets(desc, paths, ch.noise_power, level, TAPS),
    }
    errors = {"ls": np.mean(np.abs(ls - true[:, 0::2]) ** 2)}
    for name, sets in filters.items():
        f = fir(desc, h, sets, TAPS)
        errors[name, "even"] = np.mean(np.abs(f[:, 0::2] - true[:, 0::2]) ** 2)
        errors[name, "odd"] = np.mean(np.abs(f[:, 1::2] - true[:, 1::2]) ** 2)

    # the whole estimate path, against the channel of every data symbol
    model = phase.phase_fit(phase.symbol_sums(desc, h), desc.present, desc.pos)
    words = output.estimates(desc, h, fixed, model, TAPS)
    estimate = channel.unpack(words).reshape(desc.K, -1)
    data = ch.h[desc.data_symbols].T
    errors["estimate", "even"] = np.mean(np.abs(estimate[0::2] - data[0::2]) ** 2)
    errors["estimate", "odd"] = np.mean(np.abs(estimate[1::2] - data[1::2]) ** 2)
    counts = solver.pilot_counts(desc)
    fallbacks = sum(solver.SubbandSolve(bins[:, s, :], counts[s], cfg, TAPS).fallback for s in range(desc.S))
    return errors, fallbacks


def averaged(nprb, paths, snr_db, **kwargs):
    runs = [run(nprb, paths, snr_db, seed, **kwargs) for seed in SEEDS]
    keys = runs[0][0].keys()
    errors = {key: np.mean([r[0][key] for r in runs]) for key in keys}
    return errors, sum(r[1] for r in runs)


def report(title, errors, fallbacks):
    ls = errors["ls"]
    print(f"\n{title}: raw LS error {db(ls):.1f} dB re LSB^2, {fallbacks} fallback subbands")
    print("  error relative to the LS error on pilots, dB    even    odd")
    for name in ("fixed", "float", "ideal", "estimate"):
        print(f"  {name:46s} {db(errors[name, 'even'] / ls):6.2f} {db(errors[name, 'odd'] / ls):6.2f}")


@pytest.mark.parametrize("snr_db", [10.0, 20.0, 30.0])
def test_delay_spread(snr_db):
    errors, fallbacks = averaged(106, channel.DEFAULT_PATHS, snr_db)
    report(f"delay spread, {snr_db:.0f} dB SNR", errors, fallbacks)

    # the fixed-point taps filter as well as the same solve in floating point
    for parity in ("even", "odd"):
        assert abs(db(errors["fixed", parity] / errors["float", parity])) < 0.3

    # and never much worse than the ideal Wiener filter plus the raw LS error
    assert errors["fixed", "odd"] < 2.0 * errors["ls"]
    if snr_db <= 10.0:
        assert errors["fixed", "even"] < errors["ls"]


def test_flat_channel_noise_reduction():
    errors, fallbacks = averaged(106, FLAT, 10.0)
    report("flat channel, 10 dB SNR", errors, fallbacks)
    # an average over TAPS pilots gains 10 log10(TAPS) dB at best
    gain = db(TAPS)
    reduction = -db(errors["fixed", "even"] / errors["ls"])
    assert fallbacks == 0
    assert gain - 0.5 < reduction < gain + 1.0
    assert -db(errors["fixed", "odd"] / errors["ls"]) > gain - 0.5
    assert abs(db(errors["fixed", "even"] / errors["float", "even"])) < 0.1


def tone_response(c, omega, t):
    taps = np.asarray(c, dtype=float)
    c = (taps[:, 0] + 1j * taps[:, 1]) / 2.0 ** 14
    return np.sum(c * np.exp(1j * omega * (np.arange(len(c)) - t)))


def rank_one_solves(pilots, trials=200):
    """a single tone in a subband of that many pilots, whose lag k sums
    pilots - k products of the pilots' power"""
    rng = np.random.default_rng(7)
    for _ in range(trials):
        power = int(rng.integers(200, (1 << 22) - 1))
        omega = rng.uniform(-0.6, 0.6)
        share = [max(pilots - k, 0) / pilots for k in range(TAPS)]
        bins = [(int(power * share[k] * np.cos(omega * k)), int(power * share[k] * np.sin(omega * k)))
                for k in range(TAPS)]
        yield omega, solver.SubbandSolve(bins, pilots, None, TAPS)


def tone_errors(pilots):
    worst = np.zeros(2 * TAPS)
    for omega, solve in rank_one_solves(pilots):
        assert not solve.fallback
        for u in range(2 * TAPS):
            worst[u] = max(worst[u], abs(tone_response(solve.taps_for(u), omega, u / 2) - 1.0))
    print(f"\nrank-one bins, {pilots} pilots: worst tone response error by position u {np.round(worst, 3)}")
    return worst


@pytest.mark.parametrize("pilots", [2, 3, 8, 15])
def test_rank_one_bins(pilots):
    """a single tone passes every set up to the last edge set in a short subband"""
    worst = tone_errors(pilots)
    # half positions lose cos(omega / 2) through the interpolated lags
    assert worst[:-1].max() < 0.06
    assert worst[-1] < 0.2


@pytest.mark.parametrize("pilots", [16, 20])
def test_rank_one_bins_long_subband(pilots):
    """a long subband takes q(0) from r(1) without the gain, so a tone loses
    about 1/n of its level, and 1.5/n at the last edge"""
    worst = tone_errors(pilots)
    assert worst[:-1].max() < 0.06 + 1.0 / pilots
    assert worst[-1] < 0.2 + 1.5 / pilots


def interpolation_taps(u, taps):
    """taps of window position u in a subband that the solver leaves unsolved"""
    one = 1 << 14
    c = np.zeros((taps, 2), dtype=np.int64)
    if u == 2 * taps - 1:
        c[taps - 2, 0] = -one // 2
        c[taps - 1, 0] = 3 * one // 2
    elif u % 2 == 0:
        c[u // 2, 0] = one
    else:
        c[u // 2, 0] = one // 2
        c[u // 2 + 1, 0] = one // 2
    return c


def marked_bins(pilots, taps, high, low):
    """bins of strong tones with parts set to high or low"""
    level = (1 << 22) - 2

    # every subset of lags, each lag of the subset taking the real or the
    # imaginary part at either end over four variants
    tone = [level * max(pilots - k, 0) / pilots * np.exp(0.1j * k) for k in range(taps)]
    for subset in range(1, 1 << taps):
        for variant in range(4):
            bins = [[int(z.real), int(z.imag)] for z in tone]
            for k in range(taps):
                if subset >> k & 1:
                    part, end = divmod((k + variant) % 4, 2)
                    bins[k][part] = low if end else high
            yield bins

    # one part alone, in a flat tone whose lag k already lies near that end,
    # so that the pivot test passes
    for k in range(taps):
        for part in range(2):
            for end in range(2):
                turn = 0.1 if k == 0 else (part * 0.5 + end) * np.pi / k
                bins = [[int(level * np.cos(turn * i)), int(level * np.sin(turn * i))] for i in range(taps)]
                bins[k][part] = low if end else high
                yield bins


@pytest.mark.parametrize("taps", sorted({TAPS, 4, 5}))
def test_saturated_bins(taps):
    """a part of any bin at either end of the 23-bit range gives the
    interpolation taps, and one LSB inside the range does not"""
    high = (1 << 22) - 1
    low = -(1 << 22)
    for pilots in (1, 2, 8, 15, 16, 20):
        solved = 0
        for bins in marked_bins(pilots, taps, high, low):
            solve = solver.SubbandSolve(bins, pilots, None, taps)
            assert solve.fallback, (pilots, bins, solve.pivots)
            for u in range(2 * taps):
                assert np.array_equal(solve.taps_for(u), interpolation_taps(u, taps)), (pilots, bins, u)

        for bins in marked_bins(pilots, taps, high - 1, low + 1):
            solve = solver.SubbandSolve(bins, pilots, None, taps)
            unsolved = bins[0][0] <= 0 or min(solve.pivots) < solve.threshold
            assert solve.fallback == unsolved, (pilots, bins, solve.pivots)
            if unsolved:
                for u in range(2 * taps):
                    assert np.array_equal(solve.taps_for(u), interpolation_taps(u, taps))
            else:
                solved += 1
                assert any(not np.array_equal(solve.taps_for(u), interpolation_taps(u, taps))
                           for u in range(2 * taps))
        print(f"\n{taps} taps, {pilots} pilots: {solved} subbands one LSB inside the range solved")

        # at least every single part in a flat tone, but for a negative r(0)
        assert solved >= 4 * taps - 1


def test_empty_subband_gives_interpolation():
    solve = solver.SubbandSolve([(0, 0)] * TAPS, 20, None, TAPS)
    assert solve.fallback
    for u in range(2 * TAPS):
        assert abs(tone_response(solve.taps_for(u), 0.0, u / 2) - 1.0) < 1e-9


def tone_nmse(desc, amplitude, turns_per_symbol):
    """NMSE of the estimates over every data resource element of a clean
    one-path channel, and the lags whose bins reach either end of the range"""
    desc = desc.clamped()
    positions = desc.pos[:desc.symbols]

    def response(subcarriers, symbols):
        turns = 0.282 - 0.365 * subcarriers[:, None] / 4096 + turns_per_symbol * np.asarray(symbols)[None, :]
        return amplitude * np.exp(2j * np.pi * turns)

    pilots = channel.quantize(response(np.arange(0, desc.K, 2), positions).T.ravel())
    words, _, _, _ = top.beam_layer(desc, pilots)
    estimate = channel.unpack(words).reshape(desc.K, -1)
    truth = response(np.arange(desc.K), desc.data_symbols)
    nmse = db(np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2))

    bins, _ = covariance.covariance_bins(desc, intake.ls_estimates(desc, pilots), TAPS)
    ends = (bins[:, :desc.S] == covariance.BIN_MAX) | (bins[:, :desc.S] == covariance.BIN_MIN)
    return nmse, tuple(k for k in range(TAPS) if ends[k].any())


REPORTED = Descriptor.unpack(0x2DCB53)
ONE_SYMBOL = Descriptor(nprb=106, dmrs_count=1, pos=[2, 0, 0])
TWO_SYMBOLS = Descriptor(nprb=106, dmrs_count=2, pos=[2, 11, 0])
TWO_SYMBOLS_50 = Descriptor(nprb=50, dmrs_count=2, pos=[2, 11, 0])
EIGHT_PILOT_SUBBANDS = Descriptor(nprb=40)

# descriptor, pilot amplitude and the lags of the design whose bins reach the
# rail in some subband. The extra shapes sit at levels where the solver before
# the rule for saturated bins gave -3 to -14 dB.
TONE_LEVELS = [
    (REPORTED, 12000.0, ()),
    (REPORTED, 14000.0, ()),
    (REPORTED, 16000.0, ()),
    (REPORTED, 19000.0, (0,)),
    (REPORTED, 19400.0, (0,)),
    (REPORTED, 19436.3, (0,)),
    (REPORTED, 19500.0, (0,)),
    (REPORTED, 19800.0, (0, 1)),
    (REPORTED, 21000.0, (0, 1, 2)),
    (REPORTED, 32767.0, (0, 1, 2)),
    (ONE_SYMBOL, 30020.0, (0,)),
    (ONE_SYMBOL, 30220.0, (0, 1)),
    (TWO_SYMBOLS, 21220.0, (0,)),
    (TWO_SYMBOLS, 21360.0, (0, 1)),
    (TWO_SYMBOLS_50, 30540.0, (0,)),
    (TWO_SYMBOLS_50, 32040.0, (0, 1)),
    (EIGHT_PILOT_SUBBANDS, 28120.0, (0,)),
    (EIGHT_PILOT_SUBBANDS, 30220.0, (0, 1)),
]


@pytest.mark.parametrize("desc, amplitude, railed", TONE_LEVELS,
                         ids=[f"{d.prbs}prb-{d.symbols}dmrs-{a:g}" for d, a, _ in TONE_LEVELS])
def test_clean_channel_at_every_pilot_level(desc, amplitude, railed):
    """a noise-free one-path channel is followed at every pilot level, with
    and without saturated bins"""
    # a single DMRS symbol gives a constant phase model, so that channel holds still in time
    turns_per_symbol = 0.022 if desc.symbols > 1 else 0.0
    nmse, ends = tone_nmse(desc, amplitude, turns_per_symbol)
    print(f"\n{desc.prbs} PRB, {desc.symbols} DMRS symbols, amplitude {amplitude:g}: "
          f"lags at the rail {list(ends)}, NMSE {nmse:.1f} dB")
    assert [k in ends for k in range(min(TAPS, 3))] == [k in railed for k in range(min(TAPS, 3))]
    assert nmse <= -30.0


def edge_levels(nprb):
    """mean |estimate| / |channel| of every subcarrier on a flat channel at 40 dB SNR"""
    desc = Descriptor(nprb=nprb)
    ratios = []
    for seed in SEEDS:
        ch = channel.generate(nprb, 3, (2, 7, 11), 0, seed=seed, paths=FLAT, snr_db=40.0, level=0.5)
        h = intake.ls_estimates(desc, ch.pilots)
        bins, _ = covariance.covariance_bins(desc, h, TAPS)
        tapsets = solver.solve_beam_layer(desc, bins, None, TAPS)
        model = phase.phase_fit(phase.symbol_sums(desc, h), desc.present, desc.pos)
        estimate = channel.unpack(output.estimates(desc, h, tapsets, model, TAPS)).reshape(desc.K, -1)
        ratios.append(np.mean(np.abs(estimate) / np.abs(ch.h[desc.data_symbols].T), axis=1))
    return np.mean(ratios, axis=0)


@pytest.mark.xfail(strict=True, reason="subbands of 16 pilots and more take q(0) from r(1) without the gain, "
                                       "which is low by (n - 1)/n, and the extrapolated last edge set carries "
                                       "1.5 times that loss (0.946 at K - 1)")
def test_wide_allocation_edges_keep_level():
    level = edge_levels(106)
    print(f"\n106 PRB, flat channel: level at subcarriers 0, 1, K-2, K-1 {np.round(level[[0, 1, -2, -1]], 3)}")
    assert np.all(np.abs(level - 1.0) < 0.05)


def test_one_prb_edges_not_halved():
    level = edge_levels(1)
    print(f"\n1 PRB, flat channel: level by subcarrier {np.round(level, 3)}")
    assert np.all(np.abs(level - 1.0) < 0.1)


def test_small_allocation_keeps_level():
    level = edge_levels(6)
    print(f"\n6 PRB, flat channel: level by subcarrier, lowest {level.min():.3f}, mean {level.mean():.3f}")
    assert np.all(np.abs(level - 1.0) < 0.1)


def test_short_last_subband_keeps_level():
    level = edge_levels(17)
    print(f"\n17 PRB, flat channel: level at the last four subcarriers {np.round(level[-4:], 3)}")
    assert np.all(np.abs(level - 1.0) < 0.1)


@pytest.mark.parametrize("nprb", [2, 7, 10, 11, 22, 26, 33, 81, 83, 99])
def test_every_subband_size_keeps_level(nprb):
    """subbands of 1 to 20 pilots, long ones with a short last subband among them"""
    level = edge_levels(nprb)
    counts = sorted(set(solver.pilot_counts(Descriptor(nprb=nprb))))
    print(f"\n{nprb} PRB, pilots a subband {counts}: lowest level {level.min():.3f}, highest {level.max():.3f}")
    assert np.all(np.abs(level - 1.0) < 0.05)


@pytest.mark.parametrize("snr_db", [
    20.0,
    pytest.param(30.0, marks=pytest.mark.xfail(strict=True, reason="the level loss of long subbands limits the odd "
                                                                     "positions to about 1.4 dB at 30 dB")),
])
def test_wide_allocation_at_high_snr(snr_db):
    """long subbands keep their noise reduction at high SNR"""
    for paths in (FLAT, channel.DEFAULT_PATHS):
        errors, fallbacks = averaged(106, paths, snr_db)
        report(f"{len(paths)} paths, {snr_db:.0f} dB SNR", errors, fallbacks)
        assert fallbacks == 0
        assert -db(errors["fixed", "even"] / errors["ls"]) > 4.0
        assert -db(errors["fixed", "odd"] / errors["ls"]) > 3.0


def test_one_symbol_small_allocation():
    """a beam-layer of one DMRS symbol keeps its level and gains on pilots"""
    for nprb in (6, 17, 106):
        errors, fallbacks = averaged(nprb, FLAT, 20.0, count=1, pos=(2, 0, 0))
        report(f"{nprb} PRB, one DMRS symbol, flat channel, 20 dB SNR", errors, fallbacks)
        assert -db(errors["fixed", "even"] / errors["ls"]) > 0.0
        assert -db(errors["fixed", "odd"] / errors["ls"]) > 2.0


def pilot_words(gains_and_delays, nprb, amplitude):
    """noise-free pilots of one DMRS symbol from paths of fixed gain and delay (s)"""
    k = np.arange(0, 12 * nprb, 2)
    H = sum(g * np.exp(-2j * np.pi * k * channel.SUBCARRIER_HZ * d) for g, d in gains_and_delays)
    return channel.quantize(amplitude * H)


def test_two_paths_one_microsecond_apart():
    """subband edges in the fade of a two-path channel keep a positive definite A"""
    desc = Descriptor(nprb=106, dmrs_count=1, pos=[2, 0, 0])
    words = pilot_words([(1.0, 0.0), (0.9, 1e-6)], 106, 8192)
    h = intake.ls_estimates(desc, words)
    counts = solver.pilot_counts(desc)
    for taps in (3, 4, 5):
        bins, _ = covariance.covariance_bins(desc, h, taps)
        assert bins[:3, 1].tolist() == [[816663, 0], [787367, -68849], [746099, -131650]]
        solves = [solver.SubbandSolve(bins[:, s, :], counts[s], None, taps) for s in range(desc.S)]
        print(f"\ntwo paths, TAPS {taps}: subband 1 pivots {solves[1].pivots}, threshold {solves[1].threshold}")
        assert not any(solve.fallback for solve in solves)
        assert min(solves[1].pivots) > 20 * solves[1].threshold


def fallback_count(paths, snr_db, subcarrier_hz, seeds=SEEDS):
    fallbacks = 0
    for seed in seeds:
        desc = Descriptor(nprb=106, dmrs_count=1, pos=[2, 0, 0])
        ch = channel.generate(106, 1, (2, 0, 0), 0, seed=seed, paths=paths, snr_db=snr_db,
                              subcarrier_hz=subcarrier_hz)
        bins, _ = covariance.covariance_bins(desc, intake.ls_estimates(desc, ch.pilots), TAPS)
        counts = solver.pilot_counts(desc)
        fallbacks += sum(solver.SubbandSolve(bins[:, s, :], counts[s], None, TAPS).fallback
                         for s in range(desc.S))
    return fallbacks


DELAY_PROFILES = {
    "100 ns rms": channel.exponential_paths(100.0),
    "300 ns rms": channel.exponential_paths(300.0),
    "1 us rms": channel.exponential_paths(1000.0),
    "two paths 1 us apart": channel.TWO_PATHS,
}


@pytest.mark.parametrize("subcarrier_hz", [15e3, 30e3])
@pytest.mark.parametrize("profile", DELAY_PROFILES)
def test_delay_spread_keeps_every_subband(profile, subcarrier_hz):
    """no subband of a wide allocation falls back in a frequency-selective channel"""
    for snr_db in (20.0, 30.0, 40.0):
        fallbacks = fallback_count(DELAY_PROFILES[profile], snr_db, subcarrier_hz)
        print(f"\n{profile}, {subcarrier_hz / 1e3:.0f} kHz, {snr_db:.0f} dB: {fallbacks} fallback subbands")
        assert fallbacks == 0


def test_two_pilot_subbands_at_low_snr():
    """6 PRBs hold two pilots a subband, where the gain costs 1 to 2 dB against
    the old rule at -5 and 0 dB but the taps still gain on the raw estimate"""
    for snr_db in (-5.0, 0.0):
        errors, fallbacks = averaged(6, FLAT, snr_db, count=1, pos=(2, 0, 0))
        report(f"6 PRB, one DMRS symbol, flat channel, {snr_db:.0f} dB SNR", errors, fallbacks)
        assert fallbacks == 0
        assert -db(errors["fixed", "even"] / errors["ls"]) > 0.5
        assert -db(errors["fixed", "odd"] / errors["ls"]) > 2.0
