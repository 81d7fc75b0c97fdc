#!/usr/bin/env python3
"""Writes the phase fit unit vectors into tests/cases/unit/chest_phase_fit."""

import argparse
import itertools
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model.phase import FIT_CYCLES, RECIPROCAL, SUM_DELAY, angle, pack_model, phase_fit  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUT = ROOT / "tests" / "cases" / "unit" / "chest_phase_fit"
SUM_MIN = -(1 << 25)
SUM_MAX = (1 << 25) - 1


def phasor(turns, magnitude):
    return (int(round(magnitude * math.cos(2 * math.pi * turns))),
            int(round(magnitude * math.sin(2 * math.pi * turns))))


def random_sum(rng):
    kind = rng.integers(0, 6)
    if kind == 0:
        return (0, 0)
    if kind == 1:
        return tuple(int(v) for v in rng.choice([SUM_MIN, SUM_MAX, 0, 1, -1], size=2))
    if kind == 2:
        return tuple(int(v) for v in rng.integers(-40, 40, size=2))
    return tuple(int(v) for v in rng.integers(SUM_MIN, SUM_MAX + 1, size=2))


def positions(rng):
    if rng.random() < 0.8:
        return sorted(int(p) for p in rng.choice(14, size=3, replace=False))
    return [int(p) for p in rng.integers(0, 16, size=3)]


def sum_at(rng, target):
    # a sum whose angle is exactly the target
    for _ in range(1000):
        magnitude = rng.uniform(1e6, 3e7)
        turns = (target + rng.uniform(-0.6, 0.6)) / 65536
        value = phasor(turns, magnitude)
        if angle(*value) == target:
            return value
    raise RuntimeError(f"no sum found for angle {target}")


def rounding_ties(rng):
    # slope products that end exactly half way, for each spacing
    for d in range(1, 14):
        steps = [t for t in range(-32768, 32768, 7) if (t * RECIPROCAL[d]) % 4096 == 2048]
        if not steps:
            continue
        step = int(rng.choice(steps))
        first = int(rng.integers(0, 14 - d))
        start = int(rng.integers(0, 65536))
        sums = [sum_at(rng, start), sum_at(rng, (start + step) % 65536), sum_at(rng, start)]
        yield sums, [1, 1, 0], [first, first + d, 15]
        yield sums, [1, 1, 1], [first, first + d, 15]


def cases(rng):
    yield from rounding_ties(rng)

    # random sums, every presence subset
    for _ in range(40):
        sums = [random_sum(rng) for _ in range(3)]
        place = positions(rng)
        for present in itertools.product([0, 1], repeat=3):
            yield sums, list(present), place

    # a true offset, Doppler and drift model, near full scale and small
    for _ in range(60):
        offset = rng.random()
        slope = rng.uniform(-0.05, 0.05)
        curve = rng.uniform(-0.002, 0.002)
        magnitude = float(rng.choice([3e7, 2e5, 900.0]))
        place = positions(rng)
        sums = [phasor(offset + slope * l + curve * l * l, magnitude) for l in place]
        sums = [(max(SUM_MIN, min(SUM_MAX, re)), max(SUM_MIN, min(SUM_MAX, im))) for re, im in sums]
        present = [int(v) for v in rng.integers(0, 2, size=3)]
        yield sums, present, place
        yield sums, [1, 1, 1], place

    # equal phases, and steps of half a turn and more
    for _ in range(20):
        value = random_sum(rng)
        yield [value] * 3, [1, 1, 1], positions(rng)
    for turns in ([0.0, 0.5, 0.0], [0.1, 0.6, 0.1], [0.0, 0.49, 0.98], [0.9, 0.1, 0.3]):
        yield [phasor(t, 1e6) for t in turns], [1, 1, 1], [2, 7, 11]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=OUT)
    out = parser.parse_args().out

    rng = np.random.default_rng(5151)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    mask = (1 << 26) - 1
    for sums, present, place in cases(rng):
        model = phase_fit(sums, present, place)
        word = 0
        for m in range(3):
            word |= (sums[m][0] & mask) << (52 * m)
            word |= (sums[m][1] & mask) << (52 * m + 26)
        word |= (present[0] | (present[1] << 1) | (present[2] << 2)) << 160
        word |= (place[0] | (place[1] << 4) | (place[2] << 8)) << 164
        word |= pack_model(model) << 176
        lines.append(f"{word:056x}")
    (out / "meta.hex").write_text(f"{len(lines):08x}\n{FIT_CYCLES:08x}\n{SUM_DELAY:08x}\n")
    (out / "fits.hex").write_text("".join(line + "\n" for line in lines))
    print(f"{len(lines)} fits")


if __name__ == "__main__":
    main()
