#!/usr/bin/env python3
"""Writes the covariance unit vectors into tests/cases/unit/chest_lane_covariance/tapsN."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model.covariance import COV_CLEAR_CYCLES, COV_DRAIN, covariance_bins, pack_bin  # noqa: E402
from chest_model.descriptor import Descriptor  # noqa: E402
from chest_model.intake import subband_of, subband_offset  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUT = ROOT / "tests" / "cases" / "unit" / "chest_lane_covariance"

# nprb, DMRS symbols, pilot scale, gap weights for 0/1/2/5 idle cycles, readouts
LAYERS = [
    (106, 3, 9000, (0.6, 0.2, 0.15, 0.05), 1),
    (1, 1, 20000, (0.5, 0.5, 0.0, 0.0), 1),
    (17, 2, 30000, (1.0, 0.0, 0.0, 0.0), 1),
    (106, 3, 32768, (0.7, 0.1, 0.1, 0.1), 1),
    (50, 3, 4000, (0.3, 0.3, 0.4, 0.0), 2),
    (6, 2, 32768, (0.0, 1.0, 0.0, 0.0), 1),
    (33, 1, 12000, (0.0, 0.0, 1.0, 0.0), 1),
]


def pilots_of(rng, desc, scale):
    symbols = sum(desc.present)
    if scale >= 32768:
        # near full scale with slowly turning phase, so the sums run into the rails
        turn = rng.random()
        base = np.round(32000 * np.array([np.cos(2 * np.pi * turn), np.sin(2 * np.pi * turn)])).astype(np.int64)
        h = np.tile(base, (symbols, desc.P, 1))
        flips = rng.random((symbols, desc.P, 1)) < 0.05
        h = np.where(flips, -h - 1, h)
        h = np.clip(h + rng.integers(-500, 500, size=h.shape), -32768, 32767)
    else:
        h = rng.integers(-scale, scale, size=(symbols, desc.P, 2))
    return h.astype(np.int64)


def generate(taps, out):
    rng = np.random.default_rng(20240611)
    out.mkdir(parents=True, exist_ok=True)
    stream = []
    bins_lines = []
    layer_lines = []
    for nprb, count, scale, weights, readouts in LAYERS:
        desc = Descriptor(nprb=nprb, dmrs_count=count)
        h = pilots_of(rng, desc, scale)
        bins, saturated = covariance_bins(desc, h, taps)

        for symbol in range(h.shape[0]):
            for j in range(desc.P):
                gap = int(rng.choice([0, 1, 2, 5], p=weights))
                word = (int(h[symbol, j, 0]) & 0xFFFF) | ((int(h[symbol, j, 1]) & 0xFFFF) << 16)
                fields = (subband_offset(desc, j) << 32) | (subband_of(desc, j) << 40) | (gap << 48)
                stream.append(word | fields)

        for subband in range(32):
            word = 0
            for lag in range(taps):
                word |= pack_bin(bins[lag, subband, 0], bins[lag, subband, 1]) << (46 * lag)
            bins_lines.append(f"{word:0{(46 * taps + 3) // 4}x}")

        # pilots, readouts, saturation, readout order seed
        layer_lines.append(f"{len(h.reshape(-1, 2)):08x}")
        layer_lines.append(f"{readouts:08x}")
        layer_lines.append(f"{int(saturated):08x}")
        order = rng.permutation(32) if nprb % 2 else np.arange(32)
        gaps = rng.integers(0, 3, size=32)
        for subband, gap in zip(order, gaps):
            layer_lines.append(f"{(int(gap) << 8) | int(subband):08x}")
        print(f"taps {taps} layer nprb={nprb} symbols={count} saturated={saturated}")

    meta = [len(LAYERS), len(stream), COV_DRAIN, COV_CLEAR_CYCLES]
    (out / "meta.hex").write_text("".join(f"{v:08x}\n" for v in meta))
    (out / "stream.hex").write_text("".join(f"{v:016x}\n" for v in stream))
    (out / "bins.hex").write_text("".join(line + "\n" for line in bins_lines))
    (out / "layers.hex").write_text("".join(line + "\n" for line in layer_lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=OUT)
    out = parser.parse_args().out
    for taps in (3, 4):
        generate(taps, out / f"taps{taps}")


if __name__ == "__main__":
    main()
