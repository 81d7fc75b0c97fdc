#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

import blocks

LANE = "chest_lane"

WEST_GROUPS = [
    "clk", "rst_n", "axil_clk", "axil_rst_n",
    "s_axil_awaddr", "s_axil_awvalid", "s_axil_awready",
    "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axil_wready",
    "s_axil_bresp", "s_axil_bvalid", "s_axil_bready",
    "s_axil_araddr", "s_axil_arvalid", "s_axil_arready",
    "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "s_axil_rready",
    "scan_en", "test_mode", "scan_in", "scan_out",
]
SOUTH_MIDDLE_GROUPS = ["pil_valid", "pil_ready", "pil_data", "dsc_valid", "dsc_ready", "dsc_data"]


def estimate_order(lanes, bits):
    """The equalizer's order: every valid, then bit b of lanes 0 to 7 for each b."""
    names = [f"est_valid[{lane}]" for lane in range(lanes)]
    for bit in range(bits):
        names += [f"est_data[{bits * lane + bit}]" for lane in range(lanes)]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--strip", type=float, help="top logic along the south edge, um; default all that the ratio leaves")
    parser.add_argument("--ratio", type=float, default=1.93, help="core width over core height")
    parser.add_argument("--north", type=float, default=2.0, help="margin north of the lanes, um")
    parser.add_argument("--edge", type=float, default=4.0, help="west and east margins, um")
    parser.add_argument("--margin", type=float, default=1.08)
    options = parser.parse_args()

    lane_width, lane_height = blocks.lef_sizes([options.lane_lef])[LANE]
    ports, instances = blocks.read_netlist(options.netlist, "chest")
    lanes = sorted(name for master, name in instances if master == LANE)
    if len(lanes) != 8:
        raise SystemExit(f"expected 8 {LANE} instances, found {len(lanes)}")

    # outline: four lanes a row, two rows over the strip, about 2:1
    width = blocks.snap_up(2 * options.edge + 4 * lane_width + 3 * options.channel, blocks.SITE_WIDTH)
    height = blocks.snap_up(width / options.ratio, blocks.ROW_HEIGHT)
    strip = options.strip
    if strip is None:
        strip = blocks.snap_down(height - 2 * lane_height - options.channel - options.north, blocks.ROW_HEIGHT)
    north = height - strip - 2 * lane_height - options.channel
    if north < options.north - 1e-6:
        raise SystemExit(f"a {options.ratio}:1 outline {width:.1f} x {height:.1f} um leaves {north:.1f} um north of the lanes")
    margin = options.margin
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)

    # lanes 0 to 3 west to east in the south row, 4 to 7 above them
    # The lanes stand on a grid of sites and M4 tracks alike, since placing
    # moves a lane onto the track grid and a channel could then pass 12 um.
    grid = 8 * blocks.SITE_WIDTH
    pitch = blocks.snap_down(lane_width + options.channel, grid)
    first = blocks.snap_up(core[0] + options.edge, grid)
    slots = []
    for index in range(8):
        column, row = index % 4, index // 4
        y = core[1] + strip + row * (lane_height + options.channel)
        slots.append((first + column * pitch, blocks.snap_down(y, blocks.ROW_HEIGHT), "R0"))

    # pins
    names = [name for name, _ in ports]
    lanes_bits = sum(1 for name in names if name.startswith("est_data["))
    estimates = estimate_order(8, lanes_bits // 8)
    missing = sorted(set(estimates) - set(names))
    if missing:
        raise SystemExit(f"no estimate port {missing[0]}")
    middle = [name for name, _ in blocks.order_ports([p for p in ports if p[0].split("[")[0] in SOUTH_MIDDLE_GROUPS],
                                                     SOUTH_MIDDLE_GROUPS)]
    west = [name for name, _ in blocks.order_ports([p for p in ports if p[0] not in estimates and p[0] not in middle],
                                                   WEST_GROUPS)]
    centre = (core[0] + core[2]) / 2
    lines = ["# estimates over the whole south edge in the equalizer's order"]
    lines += blocks.pin_row(estimates, core[0] + 1.0, core[2] - 1.0, ["M5"], "south", die[3])
    lines += ["", "# pilots and descriptors in the middle of the south edge, on the layer above"]
    lines += blocks.pin_row(middle, centre - 0.2 * len(middle) / 2, centre + 0.2 * len(middle) / 2, ["M7"], "south", die[3])
    lines += ["", "# axi4-lite, clocks, resets and scan on the west edge, south to north"]
    lines += blocks.pin_row(west, core[1] + 1.0, core[1] + 1.0 + 0.3 * len(west), ["M4", "M6"], "west", die[2])

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export TOP_STRIP = {strip:.3f}\n")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    (out / "macros.tcl").write_text("\n".join(blocks.macro_rows([("lanes, south row then north row", LANE, slots)])))
    summary = {
        "design": "chest", "die": die, "core": core,
        "macros": {LANE: [list(slot) for slot in slots]},
        "channel": options.channel, "strip": strip,
        "pins": {"south": estimates + middle, "west": west},
        "routing_layers": ["M2", "M7"],
        "scan_chains": 8,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"top core {width:.2f} x {height:.2f} um, lanes {lane_width:.2f} x {lane_height:.2f} um, "
          f"strip {strip:.2f} um, {north:.1f} um north of the lanes, {len(names)} pins")


if __name__ == "__main__":
    main()
