from chest_model import output, solver, timing
from chest_model.descriptor import Descriptor


def run(descs, at=None, gaps=None):
    total = sum(d.clamped().pilot_count for d in descs)
    return timing.simulate(descs, at or [0] * len(descs), gaps or [0] * total)


def test_first_descriptor_after_bank_clear():
    layer = run([Descriptor(1, 0, 1, [2, 0, 0])])[0]
    assert layer.taken == 40
    assert (layer.first_pilot, layer.last_pilot) == (41, 46)


def test_sustained_workload_interval():
    for count in (1, 3):
        layers = run([Descriptor(106, 0, count, [2, 7, 11]) for _ in range(24)])
        for lane in range(timing.LANES):
            firsts = [t.first_est for t in layers if t.lane == lane]
            assert firsts[2] - firsts[1] == 8 * 32 * solver.slot_cycles()


def test_rotation_and_fixed_latencies():
    descs = [Descriptor(n, 0, 1 + n % 3, [2, 7, 11]) for n in (106, 1, 50, 6, 2, 106, 11, 33, 1)]
    layers = run(descs, gaps=None)
    assert [t.lane for t in layers] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    previous = None
    for t in layers:
        assert t.in_start == t.taken + 2
        assert t.done == t.grant + solver.service_cycles(t.desc.S)
        assert t.out_start == t.done + 2
        assert t.first_est == t.done + 4 + output.OUT_LATENCY
        if previous is not None:
            assert t.taken >= previous.last_pilot + 1
        previous = t


def test_intake_waits_for_bank_readout():
    # lane 0 takes a second beam-layer only after the solver has read the first
    descs = [Descriptor(1, 0, 1, [2, 0, 0]) for _ in range(9)]
    layers = run(descs)
    first, again = layers[0], layers[8]
    assert again.in_start > first.last_read + 1
    assert again.taken == max(first.last_read + 5, layers[7].last_pilot + 1)
