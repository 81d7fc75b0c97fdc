#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import lef_sizes, section

# fill, decap and tap cells come in one flavour chosen by the platform
NO_CHOICE = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_layout(path, cells):
    if not Path(path).is_file():
        sys.exit(f"FAIL  Vt mix: no layout {path}")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    counts = {"L": 0, "R": 0, "SL": 0}
    blocks, left_out = {}, 0
    for item in section(text, "COMPONENTS"):
        master = item.split()[2]
        if master not in cells:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if NO_CHOICE.match(master):
            left_out += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour is None:
            sys.exit(f"FAIL  Vt mix: no threshold flavour in {master}")
        counts[flavour.group(1)] += 1
    if not sum(counts.values()):
        sys.exit(f"FAIL  Vt mix: no standard cells in {path}")
    return (design.group(1) if design else None), counts, blocks, left_out


def share(counts):
    return 100 * counts["SL"] / sum(counts.values())


def report(level, counts, limit):
    value = share(counts)
    mix = ", ".join(f"{NAMES[key]} {counts[key]}" for key in ("L", "R", "SL"))
    print(f"{'PASS' if value <= limit else 'FAIL'}  {level}: SLVT {value:.2f}% of {sum(counts.values())} cells "
          f"({mix}), at most {limit:.0f}%")
    return value <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's layout (DEF)")
    parser.add_argument("--top", required=True, help="the top's layout (DEF)")
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent")
    options = parser.parse_args()

    cells = lef_sizes(options.cell_lef)
    macros = set(lef_sizes(options.macro_lef))
    lane_name, lane, lane_blocks, lane_out = read_layout(options.lane, cells)
    top_name, top, top_blocks, top_out = read_layout(options.top, cells)

    unknown = sorted(set(lane_blocks) - macros) + sorted(set(top_blocks) - macros - {lane_name})
    if unknown:
        sys.exit(f"FAIL  Vt mix: neither a standard cell nor a block: {', '.join(unknown)}")
    lanes = top_blocks.get(lane_name, 0)
    if not lanes:
        sys.exit(f"FAIL  Vt mix: the top {top_name} holds no instance of {lane_name}")

    print(f"lane {options.lane}: {lane_out} fill, decap and tap cells left out")
    print(f"top {options.top}: {top_out} fill, decap and tap cells left out, {lanes} lanes")
    overall = {key: lanes * lane[key] + top[key] for key in lane}
    results = [report("lane", lane, options.limit), report("top", top, options.limit),
               report(f"overall ({lanes} lanes and top)", overall, options.limit)]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
