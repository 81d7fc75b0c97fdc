#!/usr/bin/env python3
"""Draw a GDS as a PNG with the platform's layer colours."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show", nargs="+", required=True, help="layers drawn, by name, such as M2 M7")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    view.load_layer_props(options.layers)
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("no-stipple", "true")
    view.set_config("grid-visible", "false")
    view.set_config("background-color", "#ffffff")
    for layer in view.each_layer():
        words = layer.name.split()
        layer.visible = len(words) > 3 and words[3] in options.show and words[4:] == ["drawing"]
    view.zoom_fit()
    box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
    height = int(options.width * box.height() / box.width())
    view.save_image(options.out, options.width, height)


if __name__ == "__main__":
    main()
