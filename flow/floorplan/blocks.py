import math
import re
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_DEPTH = 0.2


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
        else:
            ports.append((name, direction))
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in ("module", "input", "output", "wire")]
    return ports, instances


def cell_area(instances, sizes, macros):
    count = Counter(master for master, _ in instances)
    unknown = [master for master in count if master not in sizes]
    if unknown:
        raise SystemExit(f"no LEF size for {', '.join(sorted(unknown))}")
    cells = sum(sizes[m][0] * sizes[m][1] * n for m, n in count.items() if m not in macros)
    blocks = sum(sizes[m][0] * sizes[m][1] * n for m, n in count.items() if m in macros)
    return cells, blocks, count


def scan_growth(instances, sizes):
    """Area that the swap to scan flip-flops adds; synchronizer stages keep their flops."""
    growth = 0.0
    for master, name in instances:
        found = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
        if found and "sync_stage" not in name:
            edge, size, flavour = found.groups()
            twin = f"SDF{edge}x{size}_ASAP7_75t_{flavour}"
            growth += sizes[twin][0] * sizes[twin][1] - sizes[master][0] * sizes[master][1]
    return growth


def order_ports(ports, groups):
    """Ports in the order of the name patterns in groups; each port must match one."""
    ordered, left = [], list(ports)
    for pattern in groups:
        expression = re.compile(pattern)
        taken = [port for port in left if expression.fullmatch(port[0].split("[")[0])]
        taken.sort(key=lambda port: int(port[0].split("[")[1][:-1]) if "[" in port[0] else -1)
        ordered += taken
        left = [port for port in left if port not in taken]
    if left:
        raise SystemExit(f"no pin place for {', '.join(name for name, _ in left[:8])}")
    return ordered


def pin_row(names, start, end, layers, edge, length):
    """place_pin lines spreading names evenly from start to end along one edge, alternating layers."""
    lines = []
    step = (end - start) / max(len(names) - 1, 1)
    taken = {layer: set() for layer in layers}
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = TRACKS[layer]
        track = round((start + index * step - offset) / pitch)
        while track in taken[layer]:
            track += 1
        taken[layer].add(track)
        along = offset + track * pitch
        if edge in ("south", "north"):
            x, y = along, 0.0 if edge == "south" else length
            size = (PIN_WIDTH[layer], PIN_DEPTH)
        else:
            x, y = 0.0 if edge == "west" else length, along
            size = (PIN_DEPTH, PIN_WIDTH[layer])
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")
    return lines


def macro_rows(rows):
    """Tcl that finds the macros of each master by query and puts them, in name order, into their slots."""
    lines = ["proc place_row {master slots} {",
             "  set names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter \"ref_name == $master\"] {get_full_name $cell}]]",
             "  if {[llength $names] != [llength $slots]} {",
             "    error \"[llength $names] instances of $master for [llength $slots] places\"",
             "  }",
             "  foreach name $names slot $slots {",
             "    lassign $slot x y orientation",
             "    place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
             "  }",
             "}",
             ""]
    for label, master, slots in rows:
        lines.append(f"# {label}")
        body = " ".join("{" + f"{x:.3f} {y:.3f} {orientation}" + "}" for x, y, orientation in slots)
        lines.append(f"place_row {master} {{{body}}}")
        lines.append("")
    return lines
