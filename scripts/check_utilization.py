#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import lef_sizes, section, settings, unescape

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_INSTANCE = re.compile(r"^(clkbuf|clkload|clkinv)")


def site_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(path):
    text = Path(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = [(unescape(item.split()[1]), item.split()[2]) for item in section(text, "COMPONENTS")]
    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)", text, re.M):
        rows.append((site, float(x) / unit, float(y) / unit, int(count_x) * float(step_x) / unit, int(count_y)))
    return components, rows


def row_box(rows, sites):
    boxes = []
    for site, x, y, width, count in rows:
        if site not in sites:
            sys.exit(f"FAIL  utilization: no LEF for site {site}")
        boxes.append((x, y, x + width, y + sites[site][1] * count))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def kind(name, master):
    if TAP.match(master):
        return "taps"
    if CLOCK_GATE.match(master) or CLOCK_INSTANCE.match(name):
        return "clock cells"
    if REGISTER.match(master):
        return "registers"
    if BUFFER.match(master):
        return "buffers and inverters"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="standard cells")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--floorplan", help="floorplan.mk whose CORE_AREA must match the rows")
    parser.add_argument("--low", type=float, default=51.0)
    parser.add_argument("--high", type=float, default=53.0)
    options = parser.parse_args()

    cells = lef_sizes(options.cell_lef)
    macros = lef_sizes(options.macro_lef)
    if not Path(options.def_file).is_file():
        sys.exit(f"FAIL  utilization: no layout {options.def_file}")
    components, rows = read_layout(options.def_file)
    if not components:
        sys.exit(f"FAIL  utilization: no components in {options.def_file}")
    unknown = sorted({master for _, master in components} - cells.keys() - macros.keys())
    if unknown:
        sys.exit(f"FAIL  utilization: no LEF for {', '.join(unknown)}")

    # core from the rows, checked against the floorplan's setting
    if not rows:
        sys.exit("FAIL  utilization: the layout has no rows")
    core = row_box(rows, site_sizes(options.cell_lef))
    if options.floorplan:
        planned = settings(options.floorplan).get("CORE_AREA")
        if planned is None:
            sys.exit(f"FAIL  utilization: no CORE_AREA in {options.floorplan}")
        planned = [float(value) for value in planned.split()]
        if max(abs(a - b) for a, b in zip(core, planned)) > 0.01:
            sys.exit(f"FAIL  utilization: rows span {core}, the floorplan sets CORE_AREA {planned}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    areas, counts = {}, {}
    fill_count, fill_area = 0, 0.0
    macro_count, macro_area = 0, 0.0
    for name, master in components:
        if master in macros:
            width, height = macros[master]
            macro_count += 1
            macro_area += width * height
            continue
        width, height = cells[master]
        if FILL.match(master):
            fill_count += 1
            fill_area += width * height
            continue
        group = kind(name, master)
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + width * height
    cell_area = sum(areas.values())

    print(f"layout {options.def_file}")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.1f} um2, "
          f"{macro_count} macros {macro_area:.1f} um2")
    for group in ("registers", "logic", "buffers and inverters", "clock cells", "taps"):
        print(f"  {group:26s} {counts.get(group, 0):7d} cells {areas.get(group, 0.0):9.1f} um2")
    print(f"  {'counted':26s} {sum(counts.values()):7d} cells {cell_area:9.1f} um2")
    print(f"  {'fill and decap, left out':26s} {fill_count:7d} cells {fill_area:9.1f} um2")

    value = 100 * cell_area / (core_area - macro_area)
    ok = options.low <= value <= options.high
    print(f"{'PASS' if ok else 'FAIL'}  utilization {value:.2f}% (standard cells over core less macros, "
          f"{options.low:.1f} to {options.high:.1f}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
