#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def settings(path):
    found = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        found[name] = value
    return found


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")] if found else []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / unit for v in re.search(r"^DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
    components = {}
    for item in section(text, "COMPONENTS"):
        parts = item.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
        components[unescape(parts[1])] = {
            "master": parts[2],
            "place": (float(placed.group(2)) / unit, float(placed.group(3)) / unit) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in section(text, "PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(placed.group(2)) / unit, float(placed.group(3)) / unit) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for item in section(text, "NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
    wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d)", "\n".join(re.findall(r"^NETS.*?^END NETS", text, re.M | re.S)))
    return die, components, pins, nets, wires


class Check:
    def __init__(self):
        self.misses = []
        self.passes = []

    def hold(self, ok, what):
        (self.passes if ok else self.misses).append(what)


def utilization(check, plan, components, sizes, macros):
    cx0, cy0, cx1, cy1 = plan["core"]
    core = (cx1 - cx0) * (cy1 - cy0)
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                if c["master"] not in macros and not FILL.match(c["master"]))
    blocks = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values() if c["master"] in macros)
    value = cells / (core - blocks)
    target, band = plan["utilization_target"], plan.get("utilization_band", 0.05)
    check.hold(abs(value - target) <= band,
               f"utilization {100 * value:.1f}% against {100 * target:.0f}% +-{100 * band:.0f} (cells and taps over core less macros)")
    return value


def channels(check, plan, components, sizes):
    """Gaps between neighbouring lanes, across and along the rows."""
    boxes = []
    for comp in components.values():
        if comp["master"] in plan["macros"] and comp["place"]:
            width, height = sizes[comp["master"]]
            boxes.append((comp["place"][0], comp["place"][1], comp["place"][0] + width, comp["place"][1] + height))
    gaps = []
    for a in boxes:
        for b in boxes:
            if b[0] >= a[2] - 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1.0:
                gaps.append(b[0] - a[2])
            if b[1] >= a[3] - 1e-3 and min(a[2], b[2]) - max(a[0], b[0]) > 1.0:
                gaps.append(b[1] - a[3])
    near = [gap for gap in gaps if gap < 50]
    widest = max(near) if near else 0.0
    check.hold(widest <= plan["channel"] + 0.06, f"channels between lanes at most {plan['channel']} um (widest {widest:.2f})")


def threshold_mix(check, components, macros, limit=0.32):
    cells = [c["master"] for c in components.values()
             if c["master"] not in macros and not FILL.match(c["master"]) and not TAP.match(c["master"])]
    fastest = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = fastest / max(len(cells), 1)
    check.hold(share <= limit, f"SLVT {100 * share:.1f}% of {len(cells)} cells, at most {100 * limit:.0f}%")


def keep_outs(check, components, sizes, macros, halo):
    boxes = []
    for name, comp in components.items():
        if comp["master"] in macros and comp["place"]:
            width, height = sizes[comp["master"]]
            if comp["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = comp["place"]
            boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    inside = []
    for name, comp in components.items():
        if comp["master"] in macros or not comp["place"]:
            continue
        width, height = sizes[comp["master"]]
        x, y = comp["place"]
        for macro, x0, y0, x1, y1 in boxes:
            if x < x1 - 1e-3 and x + width > x0 + 1e-3 and y < y1 - 1e-3 and y + height > y0 + 1e-3:
                inside.append(f"{name} in the keep-out of {macro}")
    check.hold(not inside, f"no cell within {halo} um of a macro" + (f": {inside[0]} and {len(inside) - 1} more" if inside else ""))


def macro_places(check, plan, components):
    for master, slots in plan["macros"].items():
        placed = sorted(((name, comp) for name, comp in components.items() if comp["master"] == master), key=lambda item: natural(item[0]))
        check.hold(len(placed) == len(slots), f"{len(slots)} instances of {master} (found {len(placed)})")
        for (name, comp), (x, y, orient) in zip(placed, slots):
            want = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[orient]
            # placement snaps a macro to the routing tracks, a fraction of a micron
            ok = comp["place"] is not None and abs(comp["place"][0] - x) < 0.15 and abs(comp["place"][1] - y) < 0.3
            check.hold(ok and comp["orient"] == want,
                       f"{name} at ({x:.2f}, {y:.2f}) {want} (found {comp['place']} {comp['orient']})")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_sides(check, plan, pins, die):
    x0, y0, x1, y1 = die
    sides = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        x, y = pin["place"]
        side = "south" if abs(y - y0) < 0.5 else "north" if abs(y - y1) < 0.5 else "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else "inside"
        sides[side].append((name, pin))
    unplaced = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["place"] is None]
    check.hold(not unplaced, "every signal pin placed" + (f" ({unplaced[0]} is not)" if unplaced else ""))
    layout = plan["pins"]
    if "edge" in layout:
        wrong = [name for side, items in sides.items() if side != layout["edge"] for name, _ in items]
        check.hold(not wrong, f"every pin on the {layout['edge']} edge" + (f" ({wrong[0]} and {len(wrong) - 1} more are not)" if wrong else ""))
        layers = {pin["layer"] for items in sides.values() for _, pin in items}
        check.hold(layers <= set(layout["layers"]), f"pins on {' and '.join(layout['layers'])} (found {' '.join(sorted(layers))})")
        return
    for side in ("south", "west"):
        want = layout[side]
        found = [name for name, _ in sides[side]]
        check.hold(sorted(found) == sorted(want), f"{len(want)} pins on the {side} edge (found {len(found)})")
        along = 0 if side == "south" else 1
        placed = {name: pin for name, pin in sides[side]}
        order = [name for name in sorted(placed, key=lambda name: placed[name]["place"][along]) if name in want]
        layer_of = {name: placed[name]["layer"] for name in placed}
        for layer in sorted(set(layer_of.values())):
            wanted = [name for name in want if layer_of.get(name) == layer]
            got = [name for name in order if layer_of[name] == layer]
            check.hold(wanted == got, f"{side} pins on {layer} in the interface order")
    estimates = [name for name in layout["south"] if name.startswith("est_")]
    middle = [name for name in layout["south"] if not name.startswith("est_")]
    xs = sorted(pins[name]["place"][0] for name in estimates if pins.get(name, {}).get("place"))
    if xs:
        span = (xs[-1] - xs[0]) / (x1 - x0)
        check.hold(span > 0.95, f"estimate pins spread over {100 * span:.0f}% of the south edge")
    layers = {pins[name]["layer"] for name in middle if name in pins} & {pins[name]["layer"] for name in estimates if name in pins}
    check.hold(not layers, "pilot and descriptor pins on a layer of their own")


def routing_layers(check, plan, flow, pins, wires):
    low, high = plan["routing_layers"]
    check.hold(flow.get("MIN_ROUTING_LAYER") == low and flow.get("MAX_ROUTING_LAYER") == high,
               f"flow routes {low} to {high} (set {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')})")
    top = LAYERS.index(high)
    above = sorted({pin["layer"] for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                    and LAYERS.index(pin["layer"]) > top} | {layer for layer in wires if LAYERS.index(layer) > top})
    check.hold(not above, f"no signal pin or wire above {high}" + (f" (found {' '.join(above)})" if above else ""))


def clock_port(net, nets, components, depth=0):
    """The input port that clocks a net, back through buffers, inverters and clock gates."""
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return pin
    for inst, pin in nets.get(net, []):
        if pin in ("Y", "GCLK") and depth < 64:
            master = components[inst]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            for other, items in nets.items():
                if (inst, source) in items:
                    return clock_port(other, nets, components, depth + 1)
    return None


def scan_sinks(net, terms, net_of, components, depth=0):
    """The scan inputs that a net reaches, through buffers and inverters."""
    sinks = []
    for inst, pin in terms.get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out["):
                sinks.append((inst, pin))
            continue
        master = components[inst]["master"]
        if pin == "SI" and SCAN_FLOP.match(master) or pin == "D" and master.startswith("DLL") or pin.startswith("scan_in["):
            sinks.append((inst, pin))
        elif pin == "A" and re.match(r"(BUF|INV)", master) and depth < 32:
            out = net_of.get((inst, "Y"))
            if out:
                sinks += scan_sinks(out, terms, net_of, components, depth + 1)
    return sinks


def chains(check, plan, flow, components, nets):
    expected = plan["scan_chains"]
    check.hold(flow.get("SCAN_CHAINS") == str(expected), f"flow stitches {expected} chains (set {flow.get('SCAN_CHAINS')})")
    net_of = {(inst, pin): net for net, items in nets.items() for inst, pin in items}
    flops = {name for name, comp in components.items() if SCAN_FLOP.match(comp["master"])}
    plain = [name for name, comp in components.items() if PLAIN_FLOP.match(comp["master"]) and "sync_stage" not in name]
    check.hold(not plain, "every flip-flop but the synchronizer stages has scan"
               + (f" ({plain[0]} and {len(plain) - 1} more have not)" if plain else ""))
    clock_of = {}
    for net, items in nets.items():
        for inst, pin in items:
            if pin == "CLK" and inst in flops:
                clock_of[inst] = net
    ports = {}
    seen, lengths, unlocked = set(), [], []
    for chain in range(expected):
        last_clock, lockup = None, False
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, reached, fault = 0, False, "no net at scan_in"
        while net is not None:
            sinks = scan_sinks(net, nets, net_of, components)
            if ("PIN", f"scan_out[{chain}]") in sinks:
                reached = True
                break
            if len(sinks) != 1:
                fault = f"{len(sinks)} scan inputs after link {length}"
                break
            inst, pin = sinks[0]
            master = components[inst]["master"]
            key = inst if SCAN_FLOP.match(master) or master.startswith("DLL") else (inst, pin)
            if key in seen:
                fault = f"{inst} met twice"
                break
            seen.add(key)
            if master.startswith("DLL"):
                lockup = True
            elif SCAN_FLOP.match(master):
                net_name = clock_of.get(inst)
                if net_name not in ports:
                    ports[net_name] = clock_port(net_name, nets, components)
                clock = ports[net_name]
                if last_clock is not None and clock != last_clock and not lockup:
                    unlocked.append(f"{inst} ({last_clock} to {clock})")
                last_clock, lockup = clock, False
            output = "QN" if SCAN_FLOP.match(master) else "Q" if master.startswith("DLL") else pin.replace("scan_in", "scan_out")
            net = net_of.get((inst, output))
            length += 1
        check.hold(reached, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}], {length} links"
                   + ("" if reached else f" ({fault})"))
        lengths.append(length)
    check.hold(not unlocked, "a lockup latch wherever a chain changes clock"
               + (f" (none before {unlocked[0]})" if unlocked else ""))
    missing = flops - seen
    check.hold(not missing, "every scan flip-flop on a chain"
               + (f" ({len(missing)} are not, such as {sorted(missing)[0]})" if missing else ""))
    if lengths and min(lengths):
        check.hold(max(lengths) <= 1.02 * min(lengths) + 2, f"chain lengths balanced ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    plan = json.loads(Path(options.plan).read_text())
    flow = settings(options.config)
    sizes = lef_sizes(options.lef)
    die, components, pins, nets, wires = read_def(options.def_file)
    unknown = sorted({comp["master"] for comp in components.values()} - sizes.keys())
    if unknown:
        sys.exit(f"no LEF for {', '.join(unknown)}")
    macros = set(plan["macros"])

    check = Check()
    if "utilization_target" in plan:
        utilization(check, plan, components, sizes, macros)
    if "channel" in plan:
        channels(check, plan, components, sizes)
    threshold_mix(check, components, macros)
    halo = float(flow.get("MACRO_ROWS_HALO_X", plan.get("halo", 0)))
    if "halo" in plan:
        check.hold(abs(halo - plan["halo"]) < 1e-6, f"flow keep-out {halo} um as planned")
        keep_outs(check, components, sizes, macros, plan["halo"])
    macro_places(check, plan, components)
    pin_sides(check, plan, pins, die)
    routing_layers(check, plan, flow, pins, wires)
    chains(check, plan, flow, components, nets)

    for line in check.passes:
        print(f"ok    {line}")
    for line in check.misses:
        print(f"MISS  {line}")
    print(f"{len(check.passes)} passed, {len(check.misses)} failed")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
