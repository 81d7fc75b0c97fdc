from dataclasses import dataclass, field

import numpy as np

from . import TAPS, covariance, intake, output, phase, solver, timing
from .descriptor import Descriptor


@dataclass
class BeamLayerResult:
    timing: timing.BeamLayerTiming
    estimates: np.ndarray
    saturated: bool
    model: tuple
    tapsets: dict


@dataclass
class ChipResult:
    layers: list
    runs: list = field(default_factory=list)
    estimates: list = field(default_factory=list)
    beam_layer_cycles: int = 0
    solve_cycles: int = 0


def beam_layer(desc, pilots, cfg=None, taps=TAPS):
    """Estimates of one beam-layer, with what the solver and the fit made."""
    desc = desc.clamped()
    h = intake.ls_estimates(desc, pilots)
    bins, saturated = covariance.covariance_bins(desc, h, taps)
    tapsets = solver.solve_beam_layer(desc, bins, cfg, taps)
    sums = phase.symbol_sums(desc, h)
    model = phase.phase_fit(sums, desc.present, desc.pos)
    words = output.estimates(desc, h, tapsets, model, taps)
    return words, saturated, model, tapsets


def run(descs, dsc_at, pilots, pil_gap, cfg=None, taps=TAPS):
    """Full-chip model: every lane's est_valid runs and estimate words."""
    descs = [d if isinstance(d, Descriptor) else Descriptor.unpack(d) for d in descs]
    pilots = np.asarray(pilots, dtype=np.uint32)
    layers = timing.simulate(descs, dsc_at, pil_gap)

    results = []
    start = 0
    for layer in layers:
        count = layer.desc.pilot_count
        words, saturated, model, tapsets = beam_layer(
            layer.desc, pilots[start:start + count], cfg, taps)
        start += count
        if len(words) != layer.length:
            raise AssertionError(f"beam-layer {layer.index}: {len(words)} estimates, "
                                 f"expected {layer.length}")
        results.append(BeamLayerResult(layer, words, saturated, model, tapsets))

    chip = ChipResult(results)
    chip.runs = sorted((r.timing.first_est, r.timing.lane, r.timing.length) for r in results)
    for lane in range(timing.LANES):
        mine = [r.estimates for r in results if r.timing.lane == lane]
        chip.estimates.append(np.concatenate(mine) if mine else np.zeros(0, dtype=np.uint32))

    # est_valid of one lane must never join two beam-layers into one run
    for lane in range(timing.LANES):
        own = [(first, length) for first, l, length in chip.runs if l == lane]
        for (first, length), (later, _) in zip(own, own[1:]):
            if later <= first + length:
                raise AssertionError(f"lane {lane}: runs at {first} and {later} touch")

    intervals = []
    for lane in range(timing.LANES):
        firsts = [first for first, l, _ in chip.runs if l == lane]
        intervals += [b - a for a, b in zip(firsts[1:], firsts[2:])]
    chip.beam_layer_cycles = max(intervals, default=0)
    chip.solve_cycles = max((timing.solve_cycles(r.timing.desc.S) for r in results), default=0)
    return chip
