#!/usr/bin/env python3
"""Writes the solver unit vectors into tests/cases/unit/chest_solver/tapsN."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from chest_model import channel, covariance, intake, solver  # noqa: E402
from chest_model.covariance import pack_bin  # noqa: E402
from chest_model.descriptor import Descriptor  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
OUT = ROOT / "tests" / "cases" / "unit" / "chest_solver"
BIN_MAX = (1 << 22) - 1
BIN_MIN = -(1 << 22)

# parts one LSB inside the range, which the solver must not take as saturated
INSIDE_MAX = BIN_MAX - 1
INSIDE_MIN = BIN_MIN + 1

# jobs after the first ones take no random delay, so that adding them leaves
# the draws and vectors of the earlier jobs as they were
AFTER_DONE = "after done"

# lane, pin cycle of the request (None: right after the lane's last done,
# AFTER_DONE: the same without the random delay), bins kind, nprb,
# load_shift, pivot_shift
JOBS = [
    (0, 8, "channel", 106, 6, 8),
    (3, 8, "mixed", 50, 6, 8),
    (1, 8, "mixed", 1, 6, 8),
    (7, 40, "empty", 17, 6, 8),
    (2, 41, "rank", 33, 6, 8),
    (5, 100, "saturated", 8, 6, 8),
    (4, 100, "noise", 106, 4, 10),
    (6, 2000, "random", 64, 6, 8),
    (0, None, "small", 25, 6, 8),
    (1, None, "channel", 106, 15, 15),
    (3, None, "mixed", 90, 0, 0),
    (2, None, "channel", 12, 6, 8),
    (6, None, "saturated", 106, 6, 8),
    (5, None, "rank", 83, 6, 8),
    (7, None, "mixed", 98, 6, 8),
    (4, None, "channel", 17, 6, 8),
    (0, None, "weak", 6, 6, 8),
    (2, AFTER_DONE, "railed", 106, 6, 8),
    (5, AFTER_DONE, "inside", 106, 6, 8),
    (1, AFTER_DONE, "railed", 40, 6, 8),
    (6, AFTER_DONE, "inside", 40, 6, 8),
]

# jobs whose descriptor reaches the solver in the middle of the lane's
# previous service, earlier than a lane can take it, so that a pilot count
# read after the grant would change the later subbands of that service
EARLY_DESCRIPTOR = {15}


def bins_channel(rng, desc, taps, level=None):
    snr = float(rng.choice([5.0, 15.0, 30.0]))
    if level is None:
        level = float(rng.choice([0.05, 0.25, 0.6]))
    ch = channel.generate(desc.prbs, desc.symbols, desc.pos, desc.occ, seed=int(rng.integers(1 << 30)),
                          snr_db=snr, level=level)
    h = intake.ls_estimates(desc, ch.pilots)
    bins, _ = covariance.covariance_bins(desc, h, taps)
    return bins


def subband_kind(rng, kind, taps):
    if kind == "empty":
        return np.zeros((taps, 2), dtype=np.int64)
    if kind == "saturated":
        b = np.zeros((taps, 2), dtype=np.int64)
        b[0, 0] = BIN_MAX
        for k in range(1, taps):
            b[k] = rng.choice([BIN_MIN, BIN_MAX, 0], size=2)
        return b
    if kind == "rank":
        power = int(rng.integers(1000, BIN_MAX))
        omega = rng.uniform(-np.pi, np.pi)
        b = np.zeros((taps, 2), dtype=np.int64)
        for k in range(taps):
            b[k] = [int(power * np.cos(omega * k)), int(power * np.sin(omega * k))]
        return b
    if kind == "noise":
        power = int(rng.integers(100, BIN_MAX // 2))
        b = np.zeros((taps, 2), dtype=np.int64)
        b[0, 0] = power
        for k in range(1, taps):
            b[k] = rng.normal(0.0, 0.2 * power, size=2).astype(np.int64)
        return np.clip(b, BIN_MIN, BIN_MAX)
    if kind == "weak":
        # lag 1 of -2 doubles and normalizes to -2^17 in a subband of two pilots
        b = np.zeros((taps, 2), dtype=np.int64)
        b[0, 0] = int(rng.integers(1, 3))
        b[1] = [[-2, -2], [-2, 1], [1, -2], [-2, 0]][int(rng.integers(4))]
        return b
    if kind == "small":
        b = np.zeros((taps, 2), dtype=np.int64)
        b[0, 0] = int(rng.integers(1, 40))
        b[1:] = rng.integers(-1, 2, size=(taps - 1, 2)) * (rng.random((taps - 1, 2)) < 0.3)
        return b
    b = rng.integers(BIN_MIN, BIN_MAX + 1, size=(taps, 2))
    return b


def rail_patterns(taps):
    """the lags at the rail of a strong tone, then one part alone at either end"""
    patterns = [("tone", 1), ("tone", 2)]
    patterns += [("part", k, part, end) for k in range(taps) for part in range(2) for end in range(2)]
    return patterns


def marked_subband(rng, pattern, pilots, taps, top, bottom):
    """bins of a tone with parts at top or bottom, every other part kept between them"""
    b = np.zeros((taps, 2), dtype=np.int64)
    if pattern[0] == "tone":
        # the real parts of the first lags pass top and the next stays below,
        # as a tone accumulated over the subband's pilots does
        railed = pattern[1]
        omega = rng.uniform(-0.02, 0.02)
        share = [max(pilots - k, 0) / pilots for k in range(taps)]
        low = top / (share[railed - 1] * np.cos(omega * (railed - 1)))
        high = top / (share[railed] * np.cos(omega * railed))
        level = rng.uniform(low, high)
        for k in range(taps):
            b[k] = [int(level * share[k] * np.cos(omega * k)), int(level * share[k] * np.sin(omega * k))]
        return np.clip(b, bottom, top)

    # a flat tone whose lag k lies near the chosen end of that part, so that
    # the pivot test alone would keep the subband
    _, k, part, end = pattern
    level = INSIDE_MAX - int(rng.integers(0, 2000))
    turn = rng.uniform(-0.5, 0.5) if k == 0 else (part * 0.5 + end) * np.pi / k
    for i in range(taps):
        b[i] = [int(level * np.cos(turn * i)), int(level * np.sin(turn * i))]
    b = np.clip(b, INSIDE_MIN, INSIDE_MAX)
    b[k, part] = bottom if end else top
    return b


def job_bins(rng, kind, desc, taps):
    if kind == "channel":
        return bins_channel(rng, desc, taps)
    if kind in ("railed", "inside"):
        # every third subband from an ordinary channel, the others through the
        # patterns in turn, at the ends of the range or one LSB inside them
        top, bottom = (BIN_MAX, BIN_MIN) if kind == "railed" else (INSIDE_MAX, INSIDE_MIN)
        bins = bins_channel(rng, desc, taps, level=0.2)
        patterns = rail_patterns(taps)
        counts = solver.pilot_counts(desc)
        marked = [s for s in range(desc.S) if s % 3 != 2]
        for n, s in enumerate(marked):
            pattern = patterns[n % len(patterns)]
            bins[:, s, :] = marked_subband(rng, pattern, counts[s], taps, top, bottom)
        return bins
    bins = np.zeros((taps, 32, 2), dtype=np.int64)
    kinds = ["empty", "saturated", "rank", "noise", "small", "random"]
    for s in range(desc.S):
        pick = kind if kind != "mixed" else kinds[int(rng.integers(len(kinds)))]
        if kind == "mixed" and rng.random() < 0.4:
            bins[:, s, :] = bins_channel(rng, desc, taps)[:, s, :]
        else:
            bins[:, s, :] = subband_kind(rng, pick, taps)
    return bins


def generate(taps, root=OUT):
    rng = np.random.default_rng(1100 + taps)
    out = root / f"taps{taps}"
    out.mkdir(parents=True, exist_ok=True)

    descs = [Descriptor(nprb=nprb) for _, _, _, nprb, _, _ in JOBS]
    lanes = [lane for lane, *_ in JOBS]
    nsb = [d.S for d in descs]

    # a lane asks again a little after the done of its previous job
    requests = []
    previous = {}
    for n, (lane, at, *_) in enumerate(JOBS):
        if at in (None, AFTER_DONE):
            grants = solver.grant_schedule(requests, nsb[:n], taps)
            m = previous[lane]
            delay = int(rng.integers(0, 40)) if at is None else 0
            at = grants[m] + solver.service_cycles(nsb[m], taps) + 5 + delay
        requests.append((at, lane))
        previous[lane] = n
    grants = solver.grant_schedule(requests, nsb, taps)
    for n, (lane, *_) in enumerate(JOBS):
        later = [m for m in range(n + 1, len(JOBS)) if JOBS[m][0] == lane]
        if later:
            assert requests[later[0]][0] > grants[n] + solver.service_cycles(nsb[n], taps)

    # the descriptors share one bus, so requests of one cycle get theirs in
    # the cycles just before
    dsc_at = []
    for n, (at, lane) in enumerate(requests):
        dsc_at.append(at - 1 - sum(1 for m in range(n) if requests[m][0] == at))
    for n in EARLY_DESCRIPTOR:
        m = max(m for m in range(n) if JOBS[m][0] == JOBS[n][0])
        assert descs[m].prbs != descs[n].prbs
        dsc_at[n] = grants[m] + solver.slot_cycles(taps) * (nsb[m] // 2) + 10
    assert len(set(dsc_at)) == len(dsc_at) and min(dsc_at) >= 0

    job_lines = []
    bin_lines = []
    write_lines = []
    worst = 0
    end = 0
    for n, (lane, _, kind, nprb, load_shift, pivot_shift) in enumerate(JOBS):
        desc = descs[n]
        cfg = solver.SolverConfig(load_shift, pivot_shift)
        bins = job_bins(rng, kind, desc, taps)
        sets = {}
        fallbacks = 0
        counts = solver.pilot_counts(desc)
        for s in range(desc.S):
            solve = solver.SubbandSolve(bins[:, s, :], counts[s], cfg, taps)
            fallbacks += solve.fallback
            word = 0
            for k in range(taps):
                word |= pack_bin(bins[k, s, 0], bins[k, s, 1]) << (46 * k)
            bin_lines.append(word)
            offsets = solver.write_offsets(s, desc.S, taps)
            for (index, u), offset in zip(solver.subband_writes(s, desc.S, taps), offsets):
                c = solve.taps_for(u)
                sets[index] = c
                data = 0
                for i in range(taps):
                    data |= ((int(c[i, 0]) & 0xFFFF) | ((int(c[i, 1]) & 0xFFFF) << 16)) << (32 * i)
                write_lines.append((grants[n] + offset, lane, index, data))
            worst = max(worst, solver.subband_cycles(s, desc.S, taps))
        assert sets.keys() == solver.solve_beam_layer(desc, bins, cfg, taps).keys()
        job_lines += [lane, desc.S, load_shift | (pivot_shift << 4), requests[n][0], grants[n],
                      len(bin_lines) - desc.S, desc.prbs, dsc_at[n]]
        end = max(end, grants[n] + solver.service_cycles(desc.S, taps))
        print(f"taps {taps} job {n} lane {lane} {kind:9s} S {desc.S:2d} grant {grants[n]:6d} "
              f"fallback subbands {fallbacks}")

    write_lines.sort()
    data_digits = (32 * taps + 3) // 4
    meta = [len(JOBS), len(bin_lines), len(write_lines), worst, end + 20, taps,
            solver.slot_cycles(taps), solver.init_offset(taps) + 1 + solver.compute_cycles(taps)]
    (out / "meta.hex").write_text("".join(f"{v:08x}\n" for v in meta))
    (out / "jobs.hex").write_text("".join(f"{v:08x}\n" for v in job_lines))
    (out / "bins.hex").write_text("".join(f"{v:0{(46 * taps + 3) // 4}x}\n" for v in bin_lines))
    (out / "writes.hex").write_text("".join(
        f"{cycle:08x}{lane:02x}{index:02x}{data:0{data_digits}x}\n" for cycle, lane, index, data in write_lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=OUT)
    args = parser.parse_args()
    for taps in (3, 4, 5):
        generate(taps, args.out)


if __name__ == "__main__":
    main()
