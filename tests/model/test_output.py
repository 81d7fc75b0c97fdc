import math
import pathlib
import re
import subprocess
import sys

import numpy as np
import pytest

from chest_model import TAPS, output
from chest_model.descriptor import Descriptor
from chest_model.phase import model_phase

RTL = pathlib.Path(__file__).resolve().parents[2] / "rtl"


def interpolation_sets(taps):
    """taps that pass the pilot at the target position through, or average two"""
    centre = 2 * ((taps - 1) // 2)

    def vector(t):
        c = np.zeros((taps, 2), dtype=np.int64)
        if t == int(t):
            c[int(t), 0] = 16384
        elif t < taps - 1:
            c[int(t), 0] = 8192
            c[int(t) + 1, 0] = 8192
        else:
            c[taps - 2, 0] = -8192
            c[taps - 1, 0] = 24576
        return c

    sets = {}
    for s in range(32):
        sets[2 * s] = vector(centre / 2)
        sets[2 * s + 1] = vector((centre + 1) / 2)
    for u in range(centre):
        sets[64 + u] = vector(u / 2)
    for u in range(centre + 2, 2 * taps):
        sets[62 + u] = vector(u / 2)
    return sets


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    return np.where(real >= 32768, real - 65536, real), np.where(imag >= 32768, imag - 65536, imag)


def test_sine_table_matches_rtl():
    text = (RTL / "chest_lane_rotate_sine.sv").read_text()
    values = [int(v) for v in re.findall(r"15'd(\d+)", text)]
    assert values + [16384] == list(output.SINE_TABLE)
    assert len(values) == 256 and values[0] == 0


def test_reciprocal_matches_rtl():
    text = (RTL / "chest_lane_time_interp.sv").read_text()
    cases = dict((int(d), int(v)) for d, v in re.findall(r"4'd(\d+): reciprocal = 15'd(\d+);", text))
    default = int(re.search(r"default: reciprocal = 15'd(\d+);", text).group(1))
    assert [cases.get(d, default) for d in range(16)] == list(output.RECIPROCAL)


def test_phasor_accuracy():
    worst = 0.0
    for angle in range(0, 65536, 7):
        cos, sin = output.phasor(angle)
        exact = 2 * math.pi * angle / 65536
        worst = max(worst, abs(cos - 16384 * math.cos(exact)), abs(sin - 16384 * math.sin(exact)))
    # half a step of 1024 per turn
    assert worst < 16384 * math.pi / 1024 + 1
    for quarter in range(4):
        assert output.phasor(quarter * 16384) == ((16384, 0), (0, 16384), (-16384, 0), (0, -16384))[quarter]


def test_phase_matches_fit():
    rng = np.random.default_rng(3)
    for _ in range(200):
        model = (int(rng.integers(0, 65536)), int(rng.integers(0, 65536)), int(rng.integers(-32768, 32768)))
        for symbol in range(14):
            assert output.phase(model, symbol) == model_phase(model, symbol)


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_tap_sets(taps):
    for nprb in (1, 2, 17, 106):
        pilots = 6 * nprb
        width = -(-pilots // 32)
        used = set()
        for k in range(12 * nprb):
            start = output.window_start(k, pilots, taps)
            assert 0 <= start <= pilots - taps
            chosen = output.tap_set(k, pilots, width, taps)
            used.add(chosen)
            assert 0 <= chosen < 64 + 2 * (taps - 1)
            if chosen < 64:
                assert chosen // 2 == (k // 2) // width
                assert chosen % 2 == k % 2
        assert set(range(64, 64 + 2 * (taps - 1))) <= used


def test_interval_weights():
    desc = Descriptor(nprb=1, dmrs_count=3, pos=[2, 7, 11])
    assert output.data_symbols(desc) == [0, 1, 3, 4, 5, 6, 8, 9, 10, 12, 13]
    rows = [output.interval(desc, symbol) for symbol in output.data_symbols(desc)]
    assert rows[0] == (0, 0, 16384, 0)
    assert rows[-1] == (2, 2, 16384, 0)
    assert rows[2] == (0, 1, 16384 - 3277, 3277)
    assert rows[7] == (1, 2, 8192, 8192)
    for _, _, weight_a, weight_b in rows:
        assert weight_a + weight_b == 16384 and weight_b >= 0


@pytest.mark.parametrize("taps", [3, 4, 5])
@pytest.mark.parametrize("count,pos", [(1, [5, 0, 0]), (2, [3, 10, 0]), (3, [2, 7, 11])])
def test_flat_channel_passes(taps, count, pos):
    desc = Descriptor(nprb=3, dmrs_count=count, pos=pos)
    h = np.zeros((count, desc.P, 2), dtype=np.int64)
    h[..., 0] = 1234
    h[..., 1] = -4321
    words = output.estimates(desc, h, interpolation_sets(taps), (0, 0, 0), taps)
    assert len(words) == desc.n_estimates
    real, imag = unpack(words)
    assert np.all(real == 1234) and np.all(imag == -4321)


def test_rotating_channel_follows_model():
    rng = np.random.default_rng(11)
    for count, pos in ((3, [2, 7, 11]), (2, [3, 10, 0]), (1, [2, 0, 0])):
        desc = Descriptor(nprb=4, dmrs_count=count, pos=pos)
        model = (int(rng.integers(0, 65536)), int(rng.integers(0, 65536)), int(rng.integers(-32768, 32768)))
        if count < 3:
            model = (model[0], model[1] if count == 2 else 0, 0)
        amplitude = 20000 * np.exp(2j * np.pi * rng.random())
        h = np.zeros((count, desc.P, 2), dtype=np.int64)
        for m in range(count):
            value = amplitude * np.exp(2j * np.pi * output.phase(model, pos[m]) / 65536)
            h[m, :, 0] = round(value.real)
            h[m, :, 1] = round(value.imag)
        real, imag = unpack(output.estimates(desc, h, interpolation_sets(TAPS), model))
        got = (real + 1j * imag).reshape(desc.K, -1)
        for i, symbol in enumerate(output.data_symbols(desc)):
            expected = amplitude * np.exp(2j * np.pi * output.phase(model, symbol) / 65536)
            # two table steps of phase error at most, and a few units of rounding
            assert np.max(np.abs(got[:, i] - expected)) < 20000 * 2 * math.pi / 1024 + 4


def test_saturation():
    desc = Descriptor(nprb=1, dmrs_count=2, pos=[0, 13, 0])
    h = np.full((2, 6, 2), -32768, dtype=np.int64)
    count = 64 + 2 * (TAPS - 1)
    sets = {s: np.full((TAPS, 2), -32768, dtype=np.int64) for s in range(count)}
    sets.update({s: np.full((TAPS, 2), 32767, dtype=np.int64) for s in range(0, count, 3)})
    f = output.fir(desc, h, sets)
    assert f.min() == -131072 and f.max() == 131071
    for model in ((0, 0, 0), (8192, 0, 0), (5000, 40000, -32768)):
        parts = np.concatenate(unpack(output.estimates(desc, h, sets, model)))
        assert np.any(parts == 32767) or np.any(parts == -32768)


def test_missing_set():
    desc = Descriptor(nprb=1, dmrs_count=1, pos=[2, 0, 0])
    sets = interpolation_sets(TAPS)
    del sets[66]
    with pytest.raises(KeyError):
        output.estimates(desc, np.zeros((1, 6, 2), dtype=np.int64), sets, (0, 0, 0))


def test_timing_constants():
    for nprb, count in ((1, 1), (1, 3), (106, 1), (106, 3), (33, 2)):
        desc = Descriptor(nprb=nprb, dmrs_count=count)
        period = 14 - count
        assert output.done_offset(desc) - output.OUT_LATENCY + 1 == desc.n_estimates
        assert output.taps_done_offset(desc) == output.OUT_LATENCY - 9 + (desc.K - 1) * period
        assert output.READ_TO_PORT <= 16


def test_unit_vectors_are_current(tmp_path):
    root = pathlib.Path(__file__).resolve().parents[2]
    subprocess.run([sys.executable, str(root / "model" / "gen_unit_output.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = root / "tests" / "cases" / "unit" / "chest_lane_output"
    for name in ("meta.hex", "layers.hex", "ls.hex", "taps.hex", "est.hex"):
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
