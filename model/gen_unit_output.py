#!/usr/bin/env python3
"""Writes the output path unit vectors into tests/cases/unit/chest_lane_output."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model import TAPS, output  # noqa: E402
from chest_model.descriptor import Descriptor  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]

# nprb, DMRS symbols, positions, pilot scale, tap scale, model (None for random)
LAYERS = [
    (106, 3, [2, 7, 11], 20000, 12000, None),
    (106, 1, [2, 0, 0], 32768, 32768, None),
    (33, 2, [3, 10, 0], 6000, 16384, None),
    (1, 3, [0, 1, 13], 32768, 20000, None),
    (7, 2, [12, 13, 0], 3000, 8000, (0, 0, 0)),
    (5, 3, [4, 5, 9], 32768, 32768, (65535, 65535, -32768)),
    (2, 1, [13, 0, 0], 1000, 16384, (40000, 3000, 32767)),
    (3, 3, [9, 4, 4], 8000, 8000, None),
]


def tap_sets(rng, taps, scale):
    count = 64 + 2 * (taps - 1)
    return {s: rng.integers(-scale, scale, size=(taps, 2)) for s in range(count)}


def hexline(value, width):
    return f"{value:0{(width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "unit" / "chest_lane_output")
    args = parser.parse_args()
    taps = args.taps

    rng = np.random.default_rng(20240917 + taps)
    args.out.mkdir(parents=True, exist_ok=True)
    layer_lines = []
    ls_lines = []
    tap_lines = []
    est_lines = []

    for nprb, count, pos, pilot_scale, tap_scale, model in LAYERS:
        desc = Descriptor(nprb=nprb, dmrs_count=count, pos=list(pos))
        pilots = 6 * nprb
        h = rng.integers(-pilot_scale, pilot_scale, size=(count, pilots, 2))
        sets = tap_sets(rng, taps, tap_scale)
        if model is None:
            model = (int(rng.integers(0, 65536)), int(rng.integers(0, 65536)), int(rng.integers(-32768, 32768)))
        estimates = output.estimates(desc, h, sets, model, taps)

        for m in range(count):
            for j in range(pilots):
                word = (int(h[m, j, 0]) & 0xFFFF) | ((int(h[m, j, 1]) & 0xFFFF) << 16)
                last = int(j == pilots - 1)
                ls_lines.append(hexline(word | (j << 32) | (m << 42) | (last << 44), 48))

        for s, values in sets.items():
            data = 0
            for i in range(taps):
                data |= ((int(values[i, 0]) & 0xFFFF) | ((int(values[i, 1]) & 0xFFFF) << 16)) << (32 * i)
            tap_lines.append(hexline(data | (s << (32 * taps)), 32 * taps + 8))

        est_lines += [hexline(int(e), 32) for e in estimates]

        a, b, c = model
        packed = (a & 0xFFFF) | ((b & 0xFFFF) << 16) | ((c & 0xFFFF) << 32)
        layer_lines += [hexline(v, 32) for v in (
            desc.pack() & 0xFFFFFFFF,
            count * pilots,
            len(sets),
            len(estimates),
            output.OUT_LATENCY,
            output.taps_done_offset(desc),
            output.done_offset(desc),
            packed & 0xFFFFFFFF,
            packed >> 32,
        )]

    meta = [len(LAYERS), len(ls_lines), len(tap_lines), len(est_lines)]
    (args.out / "meta.hex").write_text("".join(hexline(v, 32) + "\n" for v in meta))
    (args.out / "layers.hex").write_text("\n".join(layer_lines) + "\n")
    (args.out / "ls.hex").write_text("\n".join(ls_lines) + "\n")
    (args.out / "taps.hex").write_text("\n".join(tap_lines) + "\n")
    (args.out / "est.hex").write_text("\n".join(est_lines) + "\n")
    print(f"{len(LAYERS)} beam-layers, {len(ls_lines)} pilots, {len(est_lines)} estimates in {args.out}")


if __name__ == "__main__":
    main()
