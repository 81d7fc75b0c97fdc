from dataclasses import dataclass

import numpy as np

SUBCARRIER_HZ = 15e3
SYMBOL_S = 1e-3 / 14
FULL_SCALE = 32768

# a short delay spread, delays in ns and powers in dB
DEFAULT_PATHS = ((0.0, 0.0), (110.0, -3.0), (285.0, -8.0), (520.0, -15.0))

# two paths 1 us apart, the second at 0.9 of the first's amplitude
TWO_PATHS = ((0.0, 0.0), (1000.0, 20.0 * np.log10(0.9)))


def exponential_paths(rms_ns, count=24):
    """an exponential power-delay profile of that rms delay spread, cut at 6 rms"""
    step = 6.0 * rms_ns / count
    return tuple((i * step, -10.0 * np.log10(np.e) * i * step / rms_ns) for i in range(count))


@dataclass
class Channel:
    """One beam-layer: the true channel and the pilots that the estimator receives.

    h holds the channel of every slot symbol (0 to 13) and subcarrier (0 to K - 1)
    in units of one pilot LSB, pilots the 32-bit pilot words in arrival order,
    noise_power the complex noise power per pilot in LSB^2.
    """

    h: np.ndarray
    pilots: np.ndarray
    noise_power: float
    dmrs_positions: tuple
    occ: int

    def true_pilots(self):
        """true channel at the pilot subcarriers, complex (symbols, P)"""
        return self.h[list(self.dmrs_positions), 0::2]


def generate(nprb, dmrs_count=3, pos=(2, 7, 11), occ=0, *, seed=0, paths=DEFAULT_PATHS,
             snr_db=20.0, level=0.25, doppler_hz=0.0, doppler_rate_hz_s=0.0,
             path_doppler_hz=0.0, phase_offset=None, subcarrier_hz=SUBCARRIER_HZ):
    """Draw one beam-layer.

    nprb, dmrs_count, pos and occ are the descriptor fields (already clamped).
    paths lists (delay ns, power dB); each path gets a complex Gaussian gain.
    level is the rms channel amplitude as a fraction of full scale.
    doppler_hz and doppler_rate_hz_s rotate every path together from symbol to
    symbol (the residual Doppler that the phase model tracks); path_doppler_hz
    adds an independent Doppler of up to that value to each path.
    snr_db is the pilot signal-to-noise ratio.
    """
    rng = np.random.default_rng(seed)
    K = 12 * nprb
    k = np.arange(K)
    t = np.arange(14) * SYMBOL_S

    delays = np.array([p[0] for p in paths]) * 1e-9
    powers = 10.0 ** (np.array([p[1] for p in paths]) / 10.0)
    powers = powers / powers.sum()
    gains = np.sqrt(powers / 2) * (rng.standard_normal(len(paths)) + 1j * rng.standard_normal(len(paths)))
    spread = rng.uniform(-1.0, 1.0, len(paths)) * path_doppler_hz

    response = np.exp(-2j * np.pi * np.outer(delays, k) * subcarrier_hz)
    rotation = np.exp(2j * np.pi * np.outer(t, spread))
    h = (rotation * gains[None, :]) @ response

    start = rng.uniform(0.0, 2 * np.pi) if phase_offset is None else phase_offset
    common = start + 2 * np.pi * (doppler_hz * t + 0.5 * doppler_rate_hz_s * t * t)
    h = h * np.exp(1j * common)[:, None]

    # scale the average power to the requested level
    amplitude = level * FULL_SCALE
    h = h * amplitude / np.sqrt(np.mean(np.abs(h) ** 2))

    noise_power = amplitude ** 2 * 10.0 ** (-snr_db / 10.0)
    positions = tuple(int(p) for p in pos[:dmrs_count])
    P = 6 * nprb
    cover = np.where((np.arange(P) % 2 == 1) & bool(occ), -1.0, 1.0)
    words = []
    for m in positions:
        noise = np.sqrt(noise_power / 2) * (rng.standard_normal(P) + 1j * rng.standard_normal(P))
        received = h[m, 0::2] * cover + noise
        words.append(quantize(received))
    return Channel(h=h, pilots=np.concatenate(words), noise_power=noise_power,
                   dmrs_positions=positions, occ=int(bool(occ)))


def for_descriptor(desc, *, seed=0, **kwargs):
    """generate() for a descriptor object with nprb, occ, dmrs_count and pos"""
    nprb = min(max(int(desc.nprb), 1), 106)
    count = int(desc.dmrs_count) or 1
    return generate(nprb, count, tuple(desc.pos), int(desc.occ), seed=seed, **kwargs)


def quantize(values):
    """complex samples to 32-bit words, rounded and saturated, I in the low half"""
    re = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(np.int64)
    im = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(np.int64)
    return ((re & 0xFFFF) | ((im & 0xFFFF) << 16)).astype(np.uint32)


def unpack(words):
    """32-bit words to complex values"""
    words = np.asarray(words, dtype=np.uint32).astype(np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 32768, re - 65536, re)
    im = np.where(im >= 32768, im - 65536, im)
    return re + 1j * im
