#!/usr/bin/env python3
"""Writes the intake and symbol-sum unit vectors into tests/cases/unit/chest_lane_intake."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model.descriptor import Descriptor  # noqa: E402
from chest_model.intake import LS_LATENCY, ls_estimates, pack, subband_offset  # noqa: E402
from chest_model.phase import symbol_sums  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUT = ROOT / "tests" / "cases" / "unit" / "chest_lane_intake"

# nprb, occ, DMRS symbols, idle cycles between in_start and the first pilot
LAYERS = [
    (106, 1, 3, 1), (1, 0, 1, 1), (1, 1, 3, 4), (2, 1, 2, 1), (5, 0, 3, 2),
    (6, 1, 1, 1), (17, 1, 3, 1), (33, 0, 2, 3), (50, 1, 3, 1), (105, 1, 1, 1),
    (106, 0, 2, 1), (64, 1, 3, 2),
]


def pilots_of(rng, count):
    values = rng.integers(-32768, 32768, size=(count, 2))
    corners = rng.random((count, 2))
    values = np.where(corners < 0.08, -32768, values)
    values = np.where((corners >= 0.08) & (corners < 0.12), 32767, values)
    return values.astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=OUT)
    out = parser.parse_args().out

    rng = np.random.default_rng(7301)
    out.mkdir(parents=True, exist_ok=True)
    layer_lines = []
    sum_lines = []
    pilot_lines = []
    expect_lines = []
    for nprb, occ, count, lead in LAYERS:
        desc = Descriptor(nprb=nprb, occ=occ, dmrs_count=count)
        values = pilots_of(rng, desc.pilot_count)
        words = pack(values)
        h = ls_estimates(desc, words)
        sums = symbol_sums(desc, h)

        layer_lines.append(f"{nprb | (occ << 7) | (count << 8) | (desc.S << 10) | (lead << 16):08x}")
        word = 0
        for m in range(3):
            word |= (int(sums[m, 0]) & ((1 << 26) - 1)) << (52 * m)
            word |= (int(sums[m, 1]) & ((1 << 26) - 1)) << (52 * m + 26)
        sum_lines.append(f"{word:039x}")

        gaps = rng.choice([0, 0, 0, 1, 2, 3], size=desc.pilot_count)
        estimates = pack(h).reshape(-1)
        for n in range(desc.pilot_count):
            symbol, j = divmod(n, desc.P)
            pilot_lines.append(f"{int(words[n]) | (int(gaps[n]) << 32):010x}")
            fields = (int(estimates[n]) | (symbol << 32) | (j << 34) | ((j // desc.w) << 44)
                      | (int(j == 0) << 49) | (int(j == desc.P - 1) << 50)
                      | (int(n == desc.pilot_count - 1) << 51)
                      | (int(subband_offset(desc, j)) << 52))
            expect_lines.append(f"{fields:015x}")

    meta = [len(LAYERS), len(pilot_lines), LS_LATENCY]
    (out / "meta.hex").write_text("".join(f"{v:08x}\n" for v in meta))
    (out / "layers.hex").write_text("".join(line + "\n" for line in layer_lines))
    (out / "sums.hex").write_text("".join(line + "\n" for line in sum_lines))
    (out / "pilots.hex").write_text("".join(line + "\n" for line in pilot_lines))
    (out / "expect.hex").write_text("".join(line + "\n" for line in expect_lines))


if __name__ == "__main__":
    main()
