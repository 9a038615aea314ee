#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL, REGISTER_BLOCK, FILL_GAP, PATCH_CELL, WIRE = range(5)
STYLE = {
    CELL: 0x4a5f80,
    REGISTER_BLOCK: 0x7fa8d8,
    FILL_GAP: 0x303030,
    PATCH_CELL: 0xff8c00,
    WIRE: 0xffff00,
}
SKIPPED = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER_NAME = re.compile(r"u_register_(file|port)\.")
WIRE_WIDTH = 0.05


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


# straight pieces of a net's routing, as (x0, y0, x1, y1)
def wire_pieces(body):
    pieces = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        pieces += [(*start, *end) for start, end in zip(points, points[1:])]
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO: its cells and wires over the cells around them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="pattern of the patch's instance names")
    parser.add_argument("--nets", required=True, help="pattern of the nets whose wires are drawn")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the patch's cells")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        sys.exit(f"eco_picture.py: {args.def_file} lacks UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))
    patch_cells = re.compile(args.cells)
    patch_nets = re.compile(args.nets)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(kind, 0) for kind in STYLE}

    # placed cells
    boxes = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in placed.findall(components.group(1)):
        if master not in sizes:
            sys.exit(f"eco_picture.py: no size for {master}")
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if patch_cells.fullmatch(name):
            kind = PATCH_CELL
        elif SKIPPED.match(master):
            kind = FILL_GAP
        elif REGISTER_NAME.match(name):
            kind = REGISTER_BLOCK
        else:
            kind = CELL
        boxes.append((kind, box))
    patch = [box for kind, box in boxes if kind == PATCH_CELL]
    if not patch:
        sys.exit(f"eco_picture.py: no instance matches {args.cells}")
    window = db.Box()
    for box in patch:
        window += box
    window = window.enlarged(round(args.margin * scale), round(args.margin * scale))
    for kind, box in boxes:
        if box.overlaps(window):
            top.shapes(layers[kind]).insert(box & window)

    # wires of the patch's nets, all layers alike
    drawn = 0
    half = round(WIRE_WIDTH * scale / 2)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
        if not patch_nets.fullmatch(name):
            continue
        for x0, y0, x1, y1 in wire_pieces(body):
            box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            if box.overlaps(window):
                top.shapes(layers[WIRE]).insert(box & window)
                drawn += 1
    if drawn == 0:
        sys.exit(f"eco_picture.py: no wire of {args.nets} in the window")

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, color in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kind}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / scale, window.bottom / scale, window.right / scale, window.top / scale))
    height = round(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture.py: {len(patch)} patch cells, {drawn} wire pieces, window {window.width() / scale:.1f} "
          f"by {window.height() / scale:.1f} um at ({window.left / scale:.2f}, {window.bottom / scale:.2f})")


if __name__ == "__main__":
    main()
