#!/usr/bin/env python3
"""Write the testbench cases of tests/cases from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model import channel, covariance, intake, solver, timing, top  # noqa: E402
from chest_model.descriptor import Descriptor  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]


class Case:
    def __init__(self, name):
        self.name = name
        self.descs = []
        self.dsc_at = []
        self.pilots = []
        self.pil_gap = []

    def add(self, desc, *, at=0, gap=None, seed=0, **channel_args):
        drawn = channel.for_descriptor(desc, seed=seed, **channel_args)
        words = np.asarray(drawn.pilots, dtype=np.uint32)
        if len(words) != desc.pilot_count:
            raise AssertionError(f"{self.name}: {len(words)} pilots for {desc}")
        self.descs.append(desc)
        self.dsc_at.append(at)
        self.pilots.append(words)
        if gap is None:
            self.pil_gap.append(np.zeros(len(words), dtype=np.int64))
        else:
            self.pil_gap.append(np.asarray(gap(len(words)), dtype=np.int64))

    def fade(self, subband, seed, amplitude=60.0):
        desc = self.descs[-1].clamped()
        rng = np.random.default_rng(seed)
        first = subband * desc.w
        count = min(desc.w, desc.P - first)
        for m in range(desc.symbols):
            noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
            start = m * desc.P + first
            self.pilots[-1][start:start + count] = channel.quantize(amplitude * noise)


def smallest_pivot(desc, words):
    desc = desc.clamped()
    bins, _ = covariance.covariance_bins(desc, intake.ls_estimates(desc, words))
    kept = [solver.solve_subband(bins[:, s, :], n) for s, n in enumerate(solver.pilot_counts(desc))]
    return min((min(k.pivots) for k in kept if not k.fallback), default=None)


def before_last(pilots, idle):
    return lambda n: np.where(np.arange(n) % pilots == pilots - 1, idle, 0)


def workload(count):
    case = Case(f"workload{count}")
    pos = [2, 7, 11]
    for i in range(3 * timing.LANES):
        case.add(Descriptor(106, i % 2, count, pos, tag=i), seed=100 + i,
                 doppler_hz=150.0 * (i % 5 - 2))
    return case


def mixed():
    case = Case("mixed")
    rng = np.random.default_rng(7)

    def gaps(limit, share):
        return lambda n: np.where(rng.random(n) < share, rng.integers(1, limit + 1, n), 0)

    # first round: a large beam-layer on lane 0, one PRB on lane 1
    case.add(Descriptor(106, 0, 3, [2, 7, 11], tag=0x100), seed=1)
    case.add(Descriptor(1, 0, 1, [3, 0, 0], tag=0x101), seed=2)
    case.add(Descriptor(50, 1, 2, [2, 11, 0], dwell=5, tag=0x102), seed=3,
             gap=gaps(3, 0.2), doppler_hz=400.0)
    case.add(Descriptor(17, 0, 3, [2, 7, 11], tag=0x103), seed=4, level=0.95, snr_db=30.0)
    case.add(Descriptor(6, 0, 2, [3, 10, 0], tag=0x104), seed=5, at=3000)
    case.add(Descriptor(2, 1, 3, [1, 6, 12], dwell=7, tag=0x105), seed=6)
    case.add(Descriptor(106, 0, 1, [2, 0, 0], tag=0x106), seed=7, gap=gaps(2, 0.05))
    case.add(Descriptor(11, 1, 3, [0, 5, 13], tag=0x107), seed=8, doppler_hz=-600.0,
             doppler_rate_hz_s=2e5)

    # second round: a one-symbol beam-layer after the three-symbol one on lane 0
    case.add(Descriptor(1, 0, 1, [2, 0, 0], tag=0x108), seed=9)
    case.add(Descriptor(64, 1, 3, [3, 7, 12], tag=0x109), seed=10, level=0.9, snr_db=25.0)
    case.add(Descriptor(33, 0, 1, [6, 0, 0], tag=0x10A), seed=11, at=6000, gap=gaps(4, 0.3))
    case.add(Descriptor(1, 0, 3, [2, 7, 11], tag=0x10B), seed=12, level=0.98)
    case.add(Descriptor(0, 0, 2, [2, 9, 0], tag=0x10C), seed=13)
    case.add(Descriptor(120, 1, 0, [4, 0, 0], tag=0x10D), seed=14)
    case.add(Descriptor(73, 0, 2, [1, 12, 0], tag=0x10E), seed=15, gap=gaps(1, 0.5))
    case.add(Descriptor(5, 1, 3, [2, 7, 11], tag=0x10F), seed=16, at=12000)

    # third round: 17 PRBs end on a subband of two pilots, 26 PRBs on one.
    # lane 0 pauses before the last pilot of each symbol, and the weak pilots
    # of subband 12 round to lags that keep a pivot below 2^8
    case.add(Descriptor(17, 1, 2, [3, 10, 0], tag=0x110), seed=17, gap=before_last(102, 3))
    case.add(Descriptor(26, 0, 1, [7, 0, 0], tag=0x111), seed=18)
    case.fade(12, seed=3033)
    pivot = smallest_pivot(case.descs[-1], case.pilots[-1])
    if pivot is None or pivot >= 256:
        raise AssertionError(f"mixed: the faded subband keeps no pivot below 256 ({pivot})")

    # fourth round: long subbands of 16 pilots before a last one of two, and
    # pilots near full scale that put r(0) of long subbands at the rail
    case.add(Descriptor(83, 0, 3, [2, 7, 11], tag=0x112), seed=19)
    case.add(Descriptor(90, 1, 2, [2, 11, 0], tag=0x113), seed=20, level=0.9, snr_db=25.0)
    return case


def small():
    case = Case("small")
    shapes = [(1, 1, [2, 0, 0]), (2, 3, [2, 7, 11]), (1, 2, [3, 10, 0]), (3, 1, [5, 0, 0]),
              (1, 3, [1, 6, 12]), (2, 2, [2, 11, 0]), (4, 1, [2, 0, 0]), (1, 3, [2, 7, 11])]
    for i, (nprb, count, pos) in enumerate(shapes):
        case.add(Descriptor(nprb, i % 2, count, pos, tag=0x200 + i), seed=200 + i,
                 at=4 * i)
    return case


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for value in values:
            f.write(f"{int(value):0{digits}x}\n")


def write_case(case, folder, verbose=False):
    pilots = np.concatenate(case.pilots)
    pil_gap = np.concatenate(case.pil_gap)
    chip = top.run(case.descs, case.dsc_at, pilots, pil_gap)

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "dsc.hex", [d.pack() for d in case.descs], 16)
    write_hex(folder / "dsc_at.hex", case.dsc_at, 8)
    write_hex(folder / "pil.hex", pilots, 8)
    write_hex(folder / "pil_gap.hex", pil_gap, 2)
    for lane in range(timing.LANES):
        write_hex(folder / f"est{lane}.hex", chip.estimates[lane], 8)
    sched = [(lane << 64) | (first << 32) | length for first, lane, length in chip.runs]
    write_hex(folder / "sched.hex", sched, 24)

    meta = [len(case.descs), len(pilots), len(sched)]
    meta += [len(chip.estimates[lane]) for lane in range(timing.LANES)]
    meta += [chip.beam_layer_cycles, chip.solve_cycles]
    write_hex(folder / "meta.hex", meta, 8)

    if verbose:
        for r in chip.layers:
            t = r.timing
            print(f"  {t.index:3d} lane {t.lane} nprb {t.desc.prbs:3d} symbols {t.desc.symbols} "
                  f"taken {t.taken} grant {t.grant} first estimate {t.first_est} "
                  f"length {t.length} saturated {int(r.saturated)}")
    last = max(first + length for first, _, length in chip.runs)
    print(f"{case.name}: {len(case.descs)} beam-layers, {len(pilots)} pilots, "
          f"last estimate in cycle {last - 1}")
    print(f"FIGURE beam_layer_cycles {chip.beam_layer_cycles}")
    print(f"FIGURE solve_cycles {chip.solve_cycles}")
    return chip


CASES = {
    "workload3": lambda: workload(3),
    "workload1": lambda: workload(1),
    "mixed": mixed,
    "small": small,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.cases:
        write_case(CASES[name](), args.out / name, args.verbose)


if __name__ == "__main__":
    main()
