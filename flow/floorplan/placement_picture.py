#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import blocks

# layer, fill colour
KINDS = {"die": (1, 0xffffff), "block": (2, 0x203060), "cell": (3, 0xd0d0d0), "buffer": (4, 0xffa000), "tap": (5, 0x808080)}


def kind_of(master, blocks_named):
    if master in blocks_named:
        return "block"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("BUF"):
        return "buffer"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = blocks.lef_sizes(args.lef)
    text = Path(args.def_file).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    # one box per placed instance
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        master = match.group(2)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", match.group(3))
        if not place or master not in sizes:
            continue
        x = float(place.group(2)) / unit
        y = float(place.group(3)) / unit
        width, height = sizes[master]
        top.shapes(layers[kind_of(master, args.block)]).insert(db.DBox(x, y, x + width, y + height))

    # picture
    with tempfile.TemporaryDirectory() as folder:
        gds = Path(folder) / "placement.gds"
        layout.write(str(gds))
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.load_layout(str(gds), True)
        view.max_hier()
        colours = {number: colour for number, colour in KINDS.values()}
        item = view.begin_layers()
        while not item.at_end():
            properties = item.current()
            number = layout.get_info(properties.layer_index()).layer
            properties.fill_color = colours[number]
            properties.frame_color = colours[number]
            properties.dither_pattern = 1 if number == 1 else 0
            view.set_layer_properties(item, properties)
            item.next()
        view.zoom_fit()
        height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
        view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
