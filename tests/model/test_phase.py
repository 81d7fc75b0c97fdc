import itertools
import math

import numpy as np

from chest_model.descriptor import Descriptor
from chest_model.phase import RECIPROCAL, angle, model_phase, phase_fit, symbol_sums


def phasor(turns, magnitude=1_000_000):
    return (int(round(magnitude * math.cos(2 * math.pi * turns))),
            int(round(magnitude * math.sin(2 * math.pi * turns))))


def turn_error(value, reference):
    return (value - reference * 65536 + 32768) % 65536 - 32768


def test_angle_accuracy():
    rng = np.random.default_rng(5)
    for _ in range(20000):
        turns = rng.random()
        magnitude = rng.choice([300.0, 40000.0, 2.0 ** 25 - 1])
        real, imag = phasor(turns, magnitude)
        exact = math.atan2(imag, real) / (2 * math.pi)
        assert abs(turn_error(angle(real, imag), exact)) <= 1.0


def test_angle_extremes():
    assert angle(0, 0) == 0
    assert angle(1, 0) == 0
    assert angle(0, 1) == 16384
    assert angle(-1, 0) == 32768
    assert angle(0, -1) == 49152
    assert angle(-(1 << 25), -(1 << 25)) == 40960
    assert angle((1 << 25) - 1, (1 << 25) - 1) == 8192


def test_reciprocal_table():
    assert RECIPROCAL[0] == 0
    assert RECIPROCAL[1] == 65536
    assert RECIPROCAL[3] == 21845
    assert RECIPROCAL[13] == 5041


def test_no_symbol_gives_zero_model():
    assert phase_fit([(5, 7)] * 3, [False] * 3, [2, 7, 11]) == (0, 0, 0)


def test_equal_phases_give_flat_model():
    rng = np.random.default_rng(7)
    for _ in range(200):
        sum_value = tuple(int(v) for v in rng.integers(-(1 << 25), 1 << 25, size=2))
        positions = sorted(rng.choice(14, size=3, replace=False).tolist())
        for present in itertools.product([False, True], repeat=3):
            a, b, c = phase_fit([sum_value] * 3, present, positions)
            if any(present):
                assert (b, c) == (0, 0)
                assert a == angle(*sum_value)


def test_single_symbol_is_its_phase():
    sums = [phasor(0.1), phasor(0.3), phasor(0.7)]
    for m in range(3):
        present = [i == m for i in range(3)]
        assert phase_fit(sums, present, [2, 7, 11]) == (angle(*sums[m]), 0, 0)


def test_fit_follows_true_model():
    rng = np.random.default_rng(11)
    for _ in range(500):
        offset = rng.random()
        slope = rng.uniform(-0.04, 0.04)
        curve = rng.uniform(-0.0015, 0.0015)
        positions = sorted(rng.choice(14, size=3, replace=False).tolist())
        truth = [offset + slope * l + curve * l * l for l in range(14)]
        sums = [phasor(truth[l]) for l in positions]
        for present in itertools.product([False, True], repeat=3):
            chosen = [m for m in range(3) if present[m]]
            if not chosen:
                continue
            model = phase_fit(sums, present, positions)
            assert -32768 <= model[2] <= 32767
            for m in chosen:
                assert abs(turn_error(model_phase(model, positions[m]), truth[positions[m]])) <= 12
            if len(chosen) == 3:
                for l in range(positions[0], positions[2] + 1):
                    assert abs(turn_error(model_phase(model, l), truth[l])) <= 24


def test_steps_wrap_to_half_a_turn():
    positions = [2, 7, 11]
    sums = [phasor(0.95), phasor(0.05), phasor(0.15)]
    model = phase_fit(sums, [True, True, True], positions)
    for position, turns in zip(positions, [0.95, 1.05, 1.15]):
        assert abs(turn_error(model_phase(model, position), turns)) <= 8


def test_symbol_sums():
    desc = Descriptor(nprb=2, dmrs_count=2)
    h = np.arange(2 * desc.P * 2).reshape(2, desc.P, 2) - 20
    sums = symbol_sums(desc, h)
    assert sums[0].tolist() == h[0].sum(axis=0).tolist()
    assert sums[1].tolist() == h[1].sum(axis=0).tolist()
    assert sums[2].tolist() == [0, 0]
