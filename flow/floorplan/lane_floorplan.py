#!/usr/bin/env python3
import argparse
import json
import math
from pathlib import Path

import blocks

RAM = "fakeram_256x128"
BANK = "fakeregfile_32x46"
TAP = "TAPCELL_ASAP7_75t_L"

# west to east along the south edge
PIN_GROUPS = [
    "slv_rd", "slv_rd_addr", "slv_cov",
    "pil_valid", "pil_data", "dsc_valid", "dsc_data",
    "sts_ready", "sts_busy", "sts_done", "sts_sat",
    "fit_present", "fit_pos", "fit_dwell", "fit_sum",
    "clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
    "slv_req", "slv_grant", "slv_nsb", "slv_done", "slv_wr", "slv_wr_addr", "slv_wr_data",
    "fit_wr", "fit_model",
    "est_valid", "est_data",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--growth", type=float, default=1.065, help="clock tree, buffers and hold repair")
    parser.add_argument("--wider", type=float, default=11.0, help="core width less core height, um")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="a frozen core size, um")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--column", type=float, default=18.0, help="logic column between facing memories, um")
    options = parser.parse_args()

    sizes = blocks.lef_sizes(options.lef)
    ports, instances = blocks.read_netlist(options.netlist, "chest_lane")
    cells, macros, count = blocks.cell_area(instances, sizes, {RAM, BANK})
    if count[RAM] != 4 or count[BANK] < 3:
        raise SystemExit(f"expected 4 {RAM} and 3 to 5 {BANK}, found {count[RAM]} and {count[BANK]}")
    ram_width, ram_height = sizes[RAM]
    bank_width, bank_height = sizes[BANK]

    # outline from measured area
    scan = blocks.scan_growth(instances, sizes)
    placed = (cells + scan) * options.growth
    tap_area = sizes[TAP][0] * sizes[TAP][1]
    if options.core:
        width, height = options.core
    else:
        taps = 0.0
        for _ in range(4):
            area = macros + (placed + taps) / options.utilization
            height = (-options.wider + math.sqrt(options.wider ** 2 + 4 * area)) / 2
            width = height + options.wider
            taps = (height / blocks.ROW_HEIGHT) * (width / 25 + 2) * tap_area
    width = blocks.snap_up(width, blocks.SITE_WIDTH)
    height = blocks.snap_up(height, blocks.ROW_HEIGHT)
    if height < ram_height + bank_height + 20 or width < 4 * ram_width + 2 * options.column + 14:
        raise SystemExit(f"core {width:.1f} x {height:.1f} um is too small for the memories")

    margin = options.margin
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)

    # pilot-buffer memories: two facing pairs over the full north band
    ram_y = blocks.snap_down(core[3] - ram_height, 0.048)
    side_a = core[0]
    side_b = core[2] - 2 * ram_width - options.column
    ram_slots = [
        (blocks.snap_down(side_a, blocks.SITE_WIDTH), ram_y, "MY"),
        (blocks.snap_down(side_a + ram_width + options.column, blocks.SITE_WIDTH), ram_y, "R0"),
        (blocks.snap_down(side_b, blocks.SITE_WIDTH), ram_y, "MY"),
        (blocks.snap_down(side_b + ram_width + options.column, blocks.SITE_WIDTH), ram_y, "R0"),
    ]

    # covariance banks: back-to-back pairs in the south band, pins facing out
    band = ram_y - core[1]
    bank_y = blocks.snap_down(core[1] + (band - bank_height) / 2, 0.048)
    bank_slots = []
    x = blocks.snap_up(core[0] + 14.0, blocks.SITE_WIDTH)
    for index in range(count[BANK]):
        orientation = "R0" if index % 2 == 0 else "MY"
        bank_slots.append((x, bank_y, orientation))
        gap = 0.0 if index % 2 == 0 else 16.0
        x = blocks.snap_up(x + bank_width + gap, blocks.SITE_WIDTH)

    # pins
    ordered = blocks.order_ports(ports, PIN_GROUPS)
    names = [name for name, _ in ordered]
    pin_lines = blocks.pin_row(names, core[0] + 2.0, core[2] - 2.0, ["M3", "M5"], "south", die[3])

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    (out / "pins.tcl").write_text("# every lane pin on the south edge, west to east by unit\n"
                                  + "\n".join(pin_lines) + "\n")
    (out / "macros.tcl").write_text("\n".join(blocks.macro_rows([
        ("pilot-buffer memories, sides A and B", RAM, ram_slots),
        ("covariance banks", BANK, bank_slots),
    ])))
    summary = {
        "design": "chest_lane",
        "die": die, "core": core,
        "utilization_target": options.utilization,
        "synthesized_cell_area": round(cells, 1), "scan_growth": round(scan, 1),
        "macro_area": round(macros, 1),
        "macros": {RAM: [list(slot) for slot in ram_slots], BANK: [list(slot) for slot in bank_slots]},
        "halo": 1.5,
        "pins": {"edge": "south", "layers": ["M3", "M5"], "count": len(names)},
        "routing_layers": ["M2", "M6"],
        "scan_chains": 4,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"lane core {width:.2f} x {height:.2f} um, cells {cells:.0f} um2 (+{scan:.0f} scan), "
          f"macros {macros:.0f} um2, {len(names)} pins")


if __name__ == "__main__":
    main()
