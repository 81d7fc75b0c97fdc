#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# colours
WIRE_COLOURS = [0x9fb0c8, 0x8fa2be, 0x8094b4, 0x7186aa, 0x6278a0]
TOP_WIRE_COLOUR = 0x8a4fc0
LANE_FILL = 0xc4d6ef
LANE_EDGE = 0x1f4e8c
STRIP_FILL = 0xfbc78e
STRIP_EDGE = 0xc2610c
CHANNEL_FILL = 0xcfd4cf
CHANNEL_EDGE = 0xb0b0b0
VEIL = 0xffffff
MEMORY_FILLS = [0xf4c04e, 0x7cc47f, 0xe58e8e, 0x9ecae1]
MEMORY_EDGE = 0x3a3a3a
OUTLINE = 0x404040
TAG_FILL = 0xffffff
TAG_EDGE = 0x909090
TEXT = 0x1a1a1a

# the viewer's sans stroke font, which scales with the text size
TEXT_FONT = 2
TEXT_WIDTH = 0.85
OVERSAMPLING = 3


def layer_sources(view, lyp):
    view.load_layer_props(lyp)
    sources = {}
    for layer in view.each_layer():
        words = layer.name.split()
        if len(words) > 4 and words[4] == "drawing":
            sources.setdefault(words[3], (layer.source_layer, layer.source_datatype))
    return sources


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = db.DBox(0, 0, float(width), float(height))
    return sizes


def def_names(path, masters):
    # DEF places every orientation by the lower left corner of the placed box
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    names = {}
    for name, master, x, y in pattern.findall(text):
        if master in masters:
            names[(master, round(int(x) / unit, 3), round(int(y) / unit, 3))] = name.replace("\\", "")
    return names


def is_standard_cell(cell):
    return "_ASAP7_75t_" in cell.name


def is_block(cell):
    return not is_standard_cell(cell) and not cell.name.upper().startswith("VIA")


def blocks_in(cell, sizes, trans=db.DCplxTrans()):
    found = []
    for instance in cell.each_inst():
        child = instance.cell
        if not is_block(child):
            continue
        box = child.dbbox()
        if box.empty():
            if child.name not in sizes:
                raise SystemExit(f"{child.name} is empty in the GDS and has no LEF size, give its LEF with --lef")
            box = sizes[child.name]
        placed = trans * instance.dcplx_trans
        found.append((child, placed * box, placed))
    return found


def gaps(edges):
    # edges are (low, high) pairs of blocks along one axis
    starts = sorted({round(low, 3) for low, _ in edges})
    found = []
    for below, above in zip(starts, starts[1:]):
        end = max(high for low, high in edges if round(low, 3) == below)
        found.append((end, above))
    return found


def label(text, size, centre, upright=False):
    # The stroke font hangs its underscore well below the baseline, so the
    # origin sits above the centre to keep the whole text on its tag.
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    lift = db.DVector(-0.2 * size, 0) if upright else db.DVector(0, 0.3 * size)
    item = db.DText(text, db.DTrans(rotation, centre.to_v() + lift))
    item.size = size
    item.font = TEXT_FONT
    item.halign = db.DText.HAlignCenter
    item.valign = db.DText.VAlignCenter
    along = TEXT_WIDTH * size * len(text) / 2 + 0.4 * size
    half = db.DVector(size, along + 0.5 * size) if upright else db.DVector(along, 0.9 * size)
    return item, db.DBox(centre - half, centre + half)


def fit_label(text, box, size, smallest):
    # turn the label along the long side of the box and shrink it to fit
    upright = box.height() > box.width()
    long_side, short_side = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = min(size, 0.9 * long_side / (TEXT_WIDTH * len(text) + 0.8), 0.55 * short_side)
    if size < smallest:
        return None
    return label(text, size, box.center(), upright)


def place_label(text, box, obstacles, size):
    # lowest place in the box clear of its memories, smaller if there is none
    for _ in range(6):
        y = box.bottom + 0.2 * size
        while y + 1.8 * size < box.top:
            item = label(text, size, db.DPoint(box.center().x, y + 0.9 * size))
            if not any(item[1].overlaps(obstacle) for obstacle in obstacles):
                return item
            y += size / 4
        size *= 0.9
    return label(text, size, box.center())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show", nargs="+", required=True, help="routing layers drawn faintly, by name, such as M2 M4")
    parser.add_argument("--top-layers", nargs="*", default=[], help="layers of the top cell's own wires drawn strongly, such as M7")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the size of blocks that the GDS holds empty")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for the names of the blocks")
    parser.add_argument("--title")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                       ("ghost-cells-visible", "false"), ("no-stipple", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("text-color", "#%06x" % TEXT)):
        view.set_config(key, value)
    sources = layer_sources(view, options.layers)
    missing = [name for name in options.show + options.top_layers if name not in sources]
    if missing:
        raise SystemExit(f"no drawing layer {' '.join(missing)} in {options.layers}")
    view.load_layout(options.gds, True)
    top = view.active_cellview().cell
    dbu = view.active_cellview().layout().dbu
    die = top.dbbox()

    # blocks, the memories among them and their names
    sizes = lef_sizes(options.lef)
    blocks = blocks_in(top, sizes)
    if not blocks:
        raise SystemExit(f"{top.name} holds no blocks")
    hardened = [(cell, box, placed) for cell, box, placed in blocks if blocks_in(cell, sizes)]
    inner = []
    for cell, _, placed in hardened:
        inner += blocks_in(cell, sizes, placed)
    memories = sorted({cell.name for cell, _, _ in blocks + inner} - {cell.name for cell, _, _ in hardened})
    names = def_names(options.def_file, {cell.name for cell, _, _ in hardened}) if options.def_file else {}

    # The strip is every standard cell of the top below the lowest block,
    # and the channels are what lies between the blocks.
    strip = db.DBox()
    row_gaps = []
    column_gaps = []
    if hardened:
        floor = min(box.bottom for _, box, _ in hardened)
        for instance in top.each_inst():
            box = instance.dbbox()
            if is_standard_cell(instance.cell) and box.top <= floor + 0.01:
                strip += box
        row_gaps = gaps([(box.bottom, box.top) for _, box, _ in hardened])
        column_gaps = gaps([(box.left, box.right) for _, box, _ in hardened])

    # overlay layout, one layer per kind of shape
    overlay = db.Layout()
    overlay.dbu = dbu
    sheet = overlay.create_cell("overlay")
    kinds = {}

    def shapes(kind):
        if kind not in kinds:
            kinds[kind] = overlay.layer(1000 + len(kinds), 0)
        return sheet.shapes(kinds[kind])

    shapes("outline").insert(die)
    span = db.DBox()
    for _, box, _ in hardened:
        span += box
        shapes("lane fill").insert(box)
        shapes("lane edge").insert(box)
    if not strip.empty():
        shapes("strip fill").insert(strip)
        shapes("strip edge").insert(strip)
    for low, high in row_gaps:
        shapes("channel").insert(db.DBox(span.left, low, span.right, high))
    for low, high in column_gaps:
        shapes("channel").insert(db.DBox(low, span.bottom, high, span.top))
    filled = db.Region()
    for kind in ("lane fill", "strip fill", "channel"):
        filled.insert(db.Region(shapes(kind)))
    shapes("veil").insert(db.Region(die.to_itype(dbu)) - filled)

    # Only the narrow shapes of the top cell's own layers are drawn, which
    # leaves out the power straps.
    layout = view.active_cellview().layout()
    for name in options.top_layers:
        found = [shape.dpolygon for shape in top.shapes(layout.find_layer(*sources[name])).each() if shape.dpolygon]
        if found:
            widths = sorted(min(polygon.bbox().width(), polygon.bbox().height()) for polygon in found)
            narrow = 2 * widths[len(widths) // 2]
            for polygon in found:
                if min(polygon.bbox().width(), polygon.bbox().height()) <= narrow:
                    shapes("top wire").insert(polygon)
    for cell, box, _ in blocks + inner:
        if cell.name in memories:
            shapes(f"memory {memories.index(cell.name)}").insert(box)

    # Text is drawn in strokes one virtual pixel wide, so each text is
    # repeated a pixel apart to give it weight.
    small = max(die.width(), die.height()) / 66
    pad = small
    pixel = (die.width() + 2 * pad) / options.width / OVERSAMPLING

    def write(text):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                shapes("text").insert(text.moved(db.DVector(dx * pixel, dy * pixel)))

    def tag(item):
        if item is not None:
            shapes("tag").insert(item[1])
            write(item[0])

    # labels
    for cell, box, _ in blocks:
        if cell.name in memories:
            tag(fit_label(cell.name, box, small, small * 0.5))
            continue
        name = names.get((cell.name, round(box.left, 3), round(box.bottom, 3)), cell.name)
        inside = [inner_box for _, inner_box, _ in inner if box.contains(inner_box.center())]
        tag(place_label(name, box, inside, min(2 * small, 0.8 * box.width() / (TEXT_WIDTH * len(name) + 0.8))))
    if not strip.empty():
        tag(label(f"{top.name} logic strip", small, strip.center()))
    if row_gaps:
        low, high = row_gaps[0]
        tag(label(f"channel {high - low:.1f} um", min(small, 0.5 * (high - low)), db.DPoint(span.center().x, (low + high) / 2)))

    # title above the outline
    title = options.title or f"{top.name}, routed, {die.width():.1f} x {die.height():.1f} um"
    text, box = label(title, small, db.DPoint(0, 0))
    write(text.moved(db.DVector(die.left - box.left - 0.4 * small, die.top + pad - box.bottom)))
    picture_top = die.top + pad + box.height() + 0.5 * pad

    # legend below it
    entries = []
    if hardened:
        entries.append(("lane", ", ".join(sorted({cell.name for cell, _, _ in hardened}))))
    if row_gaps or column_gaps:
        entries.append(("channel", "channel"))
    if not strip.empty():
        entries.append(("strip", "top logic strip"))
    for index, name in enumerate(memories):
        entries.append((f"memory {index}", name))
    routing = [name for name in options.show if name not in options.top_layers]
    if routing:
        entries.append(("legend wire", f"routing {' '.join(routing)}"))
    if options.top_layers:
        entries.append(("legend top wire", f"{top.name} wires {' '.join(options.top_layers)}"))

    swatch = small
    x = die.left
    y = die.bottom - 1.2 * pad - swatch
    for kind, caption in entries:
        text, box = label(caption, small, db.DPoint(0, 0))
        width = 1.5 * swatch + box.width() + swatch
        if x + width > die.right and x > die.left:
            x = die.left
            y -= 2.2 * swatch
        square = db.DBox(x, y, x + swatch, y + swatch)
        if kind.startswith("legend"):
            for step in range(3):
                shapes(kind).insert(db.DBox(x, y + (step + 0.2) * swatch / 3, x + swatch, y + (step + 0.5) * swatch / 3))
        elif kind in ("lane", "strip"):
            shapes(f"{kind} fill").insert(square)
            shapes(f"{kind} edge").insert(square)
        else:
            shapes(kind).insert(square)
        write(text.moved(db.DVector(x + 1.5 * swatch - box.left, y + swatch / 2 - box.center().y)))
        x += width
    picture_bottom = y - pad

    # layers, bottom first
    sheet_view = view.show_layout(overlay, True)
    view.clear_layers()

    # Widths are in image pixels. Wires take one virtual pixel, a third of an
    # image pixel, so they stay faint.
    def add(source, fill, frame, width=1, hollow=False, cellview=0, pattern=0):
        properties = lay.LayerProperties()
        properties.source = f"{source}@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else pattern
        properties.width = max(1, round(width * OVERSAMPLING))
        view.insert_layer(view.end_layers(), properties)

    def add_overlay(kind, fill, frame, width=1, hollow=False, pattern=0):
        if kind in kinds:
            add(f"{overlay.get_info(kinds[kind]).layer}/0", fill, frame, width, hollow, sheet_view, pattern=pattern)

    # The fills lie over the routing in a checkerboard of virtual pixels,
    # which blends them half and half with the wires below.
    half = view.add_stipple("half", "*.\n.*")
    for index, name in enumerate(routing):
        colour = WIRE_COLOURS[min(index, len(WIRE_COLOURS) - 1)]
        add("%d/%d" % sources[name], colour, colour, 0, True)
    add_overlay("veil", VEIL, VEIL, 0, pattern=half)
    add_overlay("lane fill", LANE_FILL, LANE_FILL, 0, pattern=half)
    add_overlay("channel", CHANNEL_FILL, CHANNEL_EDGE, 0, pattern=half)
    add_overlay("strip fill", STRIP_FILL, STRIP_FILL, 0, pattern=half)
    add_overlay("top wire", TOP_WIRE_COLOUR, TOP_WIRE_COLOUR, 0, True)
    for index, name in enumerate(memories):
        add_overlay(f"memory {index}", MEMORY_FILLS[index % len(MEMORY_FILLS)], MEMORY_EDGE, 1.5)
    add_overlay("legend wire", WIRE_COLOURS[-1], WIRE_COLOURS[-1])
    add_overlay("legend top wire", TOP_WIRE_COLOUR, TOP_WIRE_COLOUR)
    add_overlay("outline", OUTLINE, OUTLINE, 1, True)
    add_overlay("lane edge", LANE_EDGE, LANE_EDGE, 2.5, True)
    add_overlay("strip edge", STRIP_EDGE, STRIP_EDGE, 2.5, True)
    add_overlay("tag", TAG_FILL, TAG_EDGE)
    # The viewer marks each text origin in the layer's frame colour, so the
    # layer takes the tag colour and the text takes the view's text colour.
    add_overlay("text", TAG_FILL, TAG_FILL)

    view.max_hier()
    frame = db.DBox(die.left - pad, picture_bottom, die.right + pad, picture_top)
    height = int(round(options.width * frame.height() / frame.width()))
    view.save_image_with_options(options.out, options.width, height, 1, OVERSAMPLING, 1, frame, False)


if __name__ == "__main__":
    main()
