import heapq
from dataclasses import dataclass

from . import covariance, intake, output, solver
from .descriptor import Descriptor

LANES = 8

# reset: the synchronizer output reads high in cycle 1, the top's copy in
# cycle 2 and the lanes' retimed copy in cycle 3
LANE_RESET_RELEASE = 3

# first cycle in which a lane's cov_clearing reads low
CLEAR_DONE = LANE_RESET_RELEASE + covariance.COV_CLEAR_CYCLES

# lane control: ls_last delay line before a beam-layer counts as drained
DRAIN = 4

# pilot path: dispatcher lane bus, lane input register, then the intake
LS_LAST_DELAY = 2 + intake.LS_LATENCY

# estimate path: lane output register and the top's estimate row
EST_PORT_DELAY = 2


# solver arbiter and service, as seen at the lane pins
GRANT_LATENCY = solver.GRANT_LATENCY
GRANT_GAP = solver.GRANT_GAP


def service_cycles(S):
    return solver.service_cycles(S)


def last_read_offset(S):
    return solver.last_read_offset(S)


def solve_cycles(S):
    return solver.solve_max(S)


# taken and the pilots count at the chip's ports; grant, last_read and done
# at the lane pins; the other fields inside the lane
@dataclass
class BeamLayerTiming:
    index: int
    lane: int
    desc: Descriptor
    taken: int = -1
    first_pilot: int = -1
    last_pilot: int = -1
    in_start: int = -1
    in_move: int = -1
    request: int = -1
    grant: int = -1
    last_read: int = -1
    done: int = -1
    out_start: int = -1
    taps_done: int = -1
    out_done: int = -1

    @property
    def first_est(self):
        return self.out_start + output.OUT_LATENCY + EST_PORT_DELAY

    @property
    def length(self):
        return self.desc.n_estimates


REGISTERS = ("dsc_q", "cleared", "banks_clean", "next_side", "in_side", "side_busy0",
             "side_busy1", "in_active", "drain", "in_drained", "sv_full", "sv_asked",
             "sv_solving", "req", "taps_free", "out_start", "out_active", "out_side",
             "sv_side", "ready_pin", "req_pin", "grant_q", "read_q", "done_q")


def _lane_reset():
    regs = dict.fromkeys(REGISTERS, 0)
    regs["taps_free"] = 1
    return regs


def _lane_step(cur, inputs):
    """Next register values of one lane's control, as the RTL computes them."""
    nxt = dict(cur)
    in_start = cur["dsc_q"]
    last_read = cur["read_q"] and cur["sv_solving"]
    in_move = cur["in_drained"] and not cur["sv_full"]
    ask = cur["sv_full"] and not cur["sv_asked"] and cur["taps_free"]
    finish = cur["done_q"] and cur["sv_full"]
    clearing = inputs["cov_clearing"]
    taps_done = inputs["taps_done"]
    out_done = inputs["out_done"]

    if not clearing:
        nxt["cleared"] = 1
    if in_start:
        nxt["banks_clean"] = 0
    elif last_read or (not cur["cleared"] and not clearing):
        nxt["banks_clean"] = 1

    if in_start:
        nxt["next_side"] = cur["next_side"] ^ 1
        nxt["in_side"] = cur["next_side"]
    for side in range(2):
        key = f"side_busy{side}"
        if in_start and cur["next_side"] == side:
            nxt[key] = 1
        elif taps_done and cur["out_side"] == side:
            nxt[key] = 0

    if in_start:
        nxt["in_active"] = 1
    elif in_move:
        nxt["in_active"] = 0
    nxt["drain"] = ((cur["drain"] << 1) | inputs["ls_last"]) & ((1 << DRAIN) - 1)
    if (cur["drain"] >> (DRAIN - 1)) & 1:
        nxt["in_drained"] = 1
    elif in_move:
        nxt["in_drained"] = 0

    if in_move:
        nxt["sv_full"] = 1
        nxt["sv_asked"] = 0
        nxt["sv_side"] = cur["in_side"]
    elif cur["done_q"]:
        nxt["sv_full"] = 0
    if ask:
        nxt["sv_asked"] = 1
        nxt["req"] = 1
    elif cur["grant_q"]:
        nxt["req"] = 0
    if cur["grant_q"]:
        nxt["sv_solving"] = 1
    elif cur["done_q"]:
        nxt["sv_solving"] = 0
    if ask:
        nxt["taps_free"] = 0
    elif taps_done:
        nxt["taps_free"] = 1

    nxt["out_start"] = int(bool(finish))
    if finish:
        nxt["out_active"] = 1
        nxt["out_side"] = cur["sv_side"]
    elif out_done:
        nxt["out_active"] = 0

    busy = cur["side_busy1"] if cur["next_side"] else cur["side_busy0"]
    nxt["ready_pin"] = int(bool(cur["banks_clean"] and not cur["in_active"] and not busy))
    nxt["req_pin"] = cur["req"]
    nxt["dsc_q"] = inputs["dsc_valid"]
    nxt["grant_q"] = inputs["grant"]
    nxt["read_q"] = inputs["last_read"]
    nxt["done_q"] = inputs["done"]

    flags = {"in_start": in_start, "in_move": in_move, "ask": ask,
             "last_read": last_read, "finish": finish}
    return nxt, flags


def simulate(descs, dsc_at, pil_gap):
    """Cycle of every control event of every beam-layer.

    The dispatcher, the lane control and the solver's arbiter are stepped
    register by register; the pilot stream, the intake, the solver's service
    and the output path enter as fixed latencies. Cycles in which no register
    changes are skipped.
    """
    descs = [d.clamped() for d in descs]
    count = len(descs)
    layers = [BeamLayerTiming(i, i % LANES, d) for i, d in enumerate(descs)]

    first_index = []
    total = 0
    for d in descs:
        first_index.append(total)
        total += d.pilot_count
    if len(pil_gap) < total:
        raise ValueError(f"{total} pilots need gaps, got {len(pil_gap)}")
    spans = [0] * (total + 1)
    for j in range(total):
        spans[j + 1] = spans[j] + 1 + int(pil_gap[j])

    wakes = []
    events = {}

    def schedule(cycle, lane, kind):
        events.setdefault(cycle, []).append((lane, kind))
        heapq.heappush(wakes, cycle)

    lanes = [_lane_reset() for _ in range(LANES)]
    intake_queue = [[] for _ in range(LANES)]
    in_layer = [None] * LANES
    sv_layer = [None] * LANES

    # dispatcher
    dsc_ready = 0
    lane_ready_q = [0] * LANES
    lane_dsc_valid = [0] * LANES
    lane_next = 0
    next_desc = 0
    offer = dsc_at[0] if count else 0
    last_pilot = -1

    # solver arbiter
    req_top = [0] * LANES
    req_top_prev = [0] * LANES
    queue = []
    solver_free = 0

    for cycle in (0, offer, CLEAR_DONE):
        heapq.heappush(wakes, cycle)
    finished = 0
    c = 0
    while finished < count:
        fired = events.pop(c, [])
        pulses = [dict(ls_last=0, taps_done=0, out_done=0, last_read=0, done=0)
                  for _ in range(LANES)]
        for lane, kind in fired:
            pulses[lane][kind] = 1

        # solver arbiter
        grant_pin = [0] * LANES
        for l in range(LANES):
            if req_top[l] and not req_top_prev[l]:
                queue.append((c - 1, l))
                heapq.heappush(wakes, c - 1 + GRANT_LATENCY)
        if queue and c >= solver_free and c >= queue[0][0] + GRANT_LATENCY:
            _, l = queue.pop(0)
            grant_pin[l] = 1
            layer = sv_layer[l]
            layer.grant = c
            S = layer.desc.S
            schedule(c + last_read_offset(S), l, "last_read")
            schedule(c + service_cycles(S), l, "done")
            solver_free = c + service_cycles(S) + GRANT_GAP
            heapq.heappush(wakes, solver_free)
        new_req_top_prev = req_top
        new_req_top = [ln["req_pin"] for ln in lanes]

        # dispatcher
        take = next_desc < count and c >= offer and dsc_ready
        new_lane_dsc_valid = [0] * LANES
        if take:
            layer = layers[next_desc]
            layer.taken = c
            new_lane_dsc_valid[lane_next] = 1
            intake_queue[lane_next].append(layer)
            j0 = first_index[next_desc]
            n = layer.desc.pilot_count
            layer.first_pilot = max(last_pilot + 1 + int(pil_gap[j0]), c + 1)
            layer.last_pilot = layer.first_pilot + spans[j0 + n] - spans[j0 + 1]
            last_pilot = layer.last_pilot
            schedule(last_pilot + LS_LAST_DELAY, lane_next, "ls_last")
            heapq.heappush(wakes, last_pilot)
            next_desc += 1
            if next_desc < count:
                offer = max(c + 1, dsc_at[next_desc])
                heapq.heappush(wakes, offer)
        new_dsc_ready = int(c >= last_pilot and not take and lane_ready_q[lane_next])
        new_lane_next = (lane_next + 1) % LANES if take else lane_next
        new_lane_ready_q = [ln["ready_pin"] for ln in lanes]

        # lanes
        changed = False
        for l in range(LANES):
            inputs = dict(pulses[l])
            inputs["cov_clearing"] = int(c < CLEAR_DONE)
            inputs["dsc_valid"] = lane_dsc_valid[l]
            inputs["grant"] = grant_pin[l]
            nxt, flags = _lane_step(lanes[l], inputs)
            if flags["in_start"]:
                in_layer[l] = intake_queue[l].pop(0)
                in_layer[l].in_start = c
            if flags["in_move"]:
                sv_layer[l] = in_layer[l]
                sv_layer[l].in_move = c
            if flags["ask"]:
                sv_layer[l].request = c + 1
            if flags["last_read"]:
                sv_layer[l].last_read = c - 1
            if flags["finish"]:
                layer = sv_layer[l]
                layer.done = c - 1
                layer.out_start = c + 1
                layer.taps_done = c + 1 + output.taps_done_offset(layer.desc)
                layer.out_done = c + 1 + output.done_offset(layer.desc)
                schedule(layer.taps_done, l, "taps_done")
                schedule(layer.out_done, l, "out_done")
            if pulses[l]["out_done"]:
                finished += 1
            if nxt != lanes[l]:
                changed = True
            lanes[l] = nxt

        changed = changed or (
            new_dsc_ready != dsc_ready or new_lane_ready_q != lane_ready_q
            or new_lane_dsc_valid != lane_dsc_valid or new_lane_next != lane_next
            or new_req_top != req_top or new_req_top_prev != req_top_prev)
        dsc_ready = new_dsc_ready
        lane_ready_q = new_lane_ready_q
        lane_dsc_valid = new_lane_dsc_valid
        lane_next = new_lane_next
        req_top = new_req_top
        req_top_prev = new_req_top_prev

        if changed or fired or take:
            c += 1
            continue
        while wakes and wakes[0] <= c:
            heapq.heappop(wakes)
        if not wakes:
            raise RuntimeError(f"cycle model stalled at cycle {c}")
        c = heapq.heappop(wakes)

    return layers
