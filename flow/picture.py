#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE, CELL, FEEDTHROUGH, SPARE, MACRO, PIN_M4, PIN_M6, WIRE, MARK = range(9)
STYLE = {
    DIE: 0x909090,
    CELL: 0x4a5f80,
    FEEDTHROUGH: 0xff8c00,
    SPARE: 0xff40ff,
    MACRO: 0xc8e6a0,
    PIN_M4: 0xffff00,
    PIN_M6: 0x00d8ff,
    WIRE: 0xffffff,
    MARK: 0xff3030,
}
SKIPPED = re.compile(r"(FILLER|DECAP|TAPCELL)")
FEEDTHROUGH_NAME = re.compile(r"probe_(in|out)_buffer")
SPARE_NAME = re.compile(r"spare_\d+_")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed level: blocks, macros, cells, spare groups, signal pins and chosen nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--nets", default="", help="file of the nets whose wires are drawn, one name a line")
    parser.add_argument("--area", nargs=4, type=float, help="window x0 y0 x1 y1 in um; default the die")
    parser.add_argument("--mark", help="cells to draw enlarged in red: a pattern matched against 'name master'")
    parser.add_argument("--marked-only", action="store_true", help="leave out the cells that are not marked")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and components and pins):
        sys.exit(f"picture.py: {args.def_file} lacks UNITS, DIEAREA, COMPONENTS or PINS")
    scale = int(units.group(1))
    die_box = [int(value) for value in die.groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(kind, 0) for kind in STYLE}
    top.shapes(layers[DIE]).insert(db.Box(*die_box))

    # placed cells and macros, each spare drawn 0.5 um larger all round so that the groups show
    counts = {CELL: 0, FEEDTHROUGH: 0, SPARE: 0, MACRO: 0, PIN_M4: 0, PIN_M6: 0, WIRE: 0, MARK: 0}
    marked = re.compile(args.mark) if args.mark else None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in placed.findall(components.group(1)):
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"picture.py: no size for {master}")
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake") or master == "cluster_partition":
            kind = MACRO
        elif marked and marked.search(f"{name} {master}"):
            kind = MARK
        elif FEEDTHROUGH_NAME.match(name):
            kind = FEEDTHROUGH
        elif SPARE_NAME.match(name):
            kind = SPARE
        else:
            kind = CELL
        if kind == CELL and args.marked_only:
            continue
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if kind == SPARE:
            box = box.enlarged(scale // 2, scale // 2)
        elif kind == MARK:
            box = box.enlarged(scale, scale)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    # signal pins, drawn 1 um deep so that they show at this scale
    depth = scale
    pin = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)
    for name, body in pin.findall(pins.group(1)):
        if "SPECIAL" in body:
            continue
        layer = re.search(r"\+\s+LAYER\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not (layer and where):
            sys.exit(f"picture.py: pin {name} has no layer or location")
        x, y = (int(value) for value in where.groups())
        half = max(abs(int(layer.group(3))), abs(int(layer.group(5))))
        if x <= die_box[0] + depth:
            box = db.Box(die_box[0], y - half, die_box[0] + depth, y + half)
        elif x >= die_box[2] - depth:
            box = db.Box(die_box[2] - depth, y - half, die_box[2], y + half)
        elif y <= die_box[1] + depth:
            box = db.Box(x - half, die_box[1], x + half, die_box[1] + depth)
        else:
            box = db.Box(x - half, die_box[3] - depth, x + half, die_box[3])
        kind = PIN_M6 if layer.group(1) == "M6" else PIN_M4
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    # wires of the chosen nets, drawn 0.4 um wide so that they show at this scale
    if args.nets:
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        chosen = set(open(args.nets).read().split())
        half = scale // 5
        for statement in nets.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)", statement)
            if not found or found.group(1).replace("\\", "") not in chosen:
                continue
            for segment in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", segment)
                previous = None
                for x, y in points:
                    if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                        continue
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous:
                        x0, x1 = sorted((previous[0], x))
                        y0, y1 = sorted((previous[1], y))
                        top.shapes(layers[WIRE]).insert(db.Box(x0 - half, y0 - half, x1 + half, y1 + half))
                    previous = (x, y)
            counts[WIRE] += 1
    else:
        del counts[WIRE]
    if not marked:
        del counts[MARK]

    # a level with no feedthrough or no pins of one layer leaves those groups empty
    required = ([] if args.marked_only else [CELL]) + [SPARE, MACRO] + ([WIRE] if args.nets else []) + ([MARK] if marked else [])
    if min(counts[kind] for kind in required) == 0 or counts[PIN_M4] + counts[PIN_M6] == 0:
        sys.exit(f"picture.py: an empty group in {counts}")

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, color in reversed(list(STYLE.items())):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kind}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if kind == DIE else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.area:
        window = db.DBox(*args.area)
        view.zoom_box(window)
        height = round(args.width * window.height() / window.width())
    else:
        view.zoom_fit()
        height = round(args.width * (die_box[3] - die_box[1]) / (die_box[2] - die_box[0]))
    view.save_image(args.out, args.width, height)
    print("picture.py: {} macros, {} cells, {} feedthrough buffers, {} M4 pins, {} M6 pins".format(
        counts[MACRO], counts[CELL], counts[FEEDTHROUGH], counts[PIN_M4], counts[PIN_M6]))


if __name__ == "__main__":
    main()
