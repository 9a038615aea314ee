#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[name] = kind.group(1)
    return sizes, classes


class Def:
    def __init__(self, path):
        text = read_text(path)

        def find(pattern, what):
            match = re.search(pattern, text, re.S | re.M)
            if not match:
                raise ValueError(f"{path}: no {what} found")
            return match

        self.units = int(find(r"UNITS DISTANCE MICRONS (\d+)", "units").group(1))
        die = find(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", "die area")
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        self.components = []
        section = find(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", "COMPONENTS section")
        for entry in section.group(1).split(";"):
            fields = entry.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1].replace("\\", ""), fields[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components.append((name, master, location))
        self.pins = {}
        self.supplies = set()
        section = find(r"^PINS\s+\d+\s*;(.*?)^END PINS", "PINS section")
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place:
                point = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            else:
                point = None
            self.pins[name.group(1)] = (layer.group(1) if layer else None, point)
            if use and use.group(1) in ("POWER", "GROUND"):
                self.supplies.add(name.group(1))


def edge_of(point, die, tolerance=1.0):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def macro_box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--targets", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", action="append", default=[])
    args = parser.parse_args()

    # inputs
    try:
        targets = tomllib.loads(Path(args.targets).read_text())
        if args.level not in targets:
            raise ValueError(f"{args.targets} has no [{args.level}] section")
        targets = targets[args.level]
        sizes, classes = read_lef_sizes(args.lef)
        design = Def(args.def_file)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  inputs: {error}")
        print(f"floorplan {args.level}: 0 passed, 1 failed")
        return 1
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    # outline and utilization
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    if "aspect" in targets:
        aspect = width / height
        low, high = targets["aspect"]
        judge("aspect", low <= aspect <= high, f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}, bounds {low} to {high}")
    if "die_area_max_um2" in targets:
        limit = targets["die_area_max_um2"]
        judge("die_area", width * height <= limit, f"{width:.3f} x {height:.3f} um, {width * height:.1f} um2, at most {limit}")

    unknown = sorted({master for _, master, _ in design.components if master not in sizes})
    judge("masters", not unknown, "every master has a LEF size" if not unknown else "no LEF size for " + " ".join(unknown[:5]))

    row_height = targets.get("row_height", 0.27)
    core_box = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height) if design.rows else (0, 0, 0, 0)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, master, location in design.components:
        if master not in sizes:
            continue
        kind = classes.get(master, "CORE")
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind.startswith("CORE") and "SPACER" not in kind:
            if re.search(targets.get("filler_pattern", "^$"), master):
                continue
            cell_area += area
    if "utilization" in targets:
        macro_in_rows = macro_area if targets.get("macros_in_rows", True) else 0.0
        utilization = (cell_area + macro_in_rows) / core_area if core_area else 0.0
        low, high = targets["utilization"]
        judge("utilization", low <= utilization <= high,
              f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, {100 * utilization:.1f}%, bounds {100 * low:.0f} to {100 * high:.0f}%")

    # placed macros and partitions
    macros = [(n, m, loc) for n, m, loc in design.components if classes.get(m, "").startswith("BLOCK")]
    boxes = {n: macro_box(loc, sizes[m]) for n, m, loc in macros if loc}

    def facing(pattern, side):
        # The die bounds a band from outside, so its edge is the one opposite the side asked.
        if pattern == "die":
            return {"west": x1, "east": x0, "south": y1, "north": y0}[side]
        chosen = [box for name, box in boxes.items() if re.fullmatch(pattern, name)]
        if not chosen:
            return None
        if side in ("east", "north"):
            return max(box[2 if side == "east" else 3] for box in chosen)
        return min(box[0 if side == "west" else 1] for box in chosen)

    outside = [n for n, box in boxes.items()
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6]
    judge("macros_in_die", not outside,
          f"{len(boxes)} macros inside the die" if not outside else f"{len(outside)} of {len(boxes)} cross the die edge, e.g. {outside[0]}")

    spine = targets.get("spine")
    if spine:
        spine_west, spine_east = facing(spine["west"], "east"), facing(spine["east"], "west")
        if None in (spine_west, spine_east):
            judge("spine", False, f"no macro matches {spine['west']} or {spine['east']}")
        else:
            judge("spine", spine_west < spine_east, f"x {spine_west:.3f} to {spine_east:.3f} um")

    for rule in targets.get("macro", []):
        label = rule.get("instance", rule.get("master"))
        chosen = [(n, m, loc) for n, m, loc in macros
                  if re.fullmatch(rule.get("master", ".*"), m) and re.fullmatch(rule.get("instance", ".*"), n)]
        if "count" in rule:
            judge(f"macro_count/{label}", len(chosen) == rule["count"], f"{len(chosen)} placed, {rule['count']} expected")
        elif not chosen:
            judge(f"macro_count/{label}", False, "no macro matches")
        for name, master, location in chosen:
            if location is None:
                judge(f"macro_placed/{name}", False, "not placed")
                continue
            box = boxes[name]
            if "orient" in rule:
                judge(f"macro_orient/{name}", location[2] in rule["orient"], f"{location[2]}, allowed {rule['orient']}")
            if "min_from_east_um" in rule:
                gap = x1 - box[2]
                judge(f"macro_east_gap/{name}", gap >= rule["min_from_east_um"], f"{gap:.2f} um from the east edge, at least {rule['min_from_east_um']}")
            if "side" in rule:
                middle = (box[0] + box[2]) / 2
                inside = middle > (x0 + x1) / 2 if rule["side"] == "east_half" else middle < (x0 + x1) / 2
                judge(f"macro_side/{name}", inside, f"centre x {middle:.2f} um, wanted in the {rule['side'].replace('_', ' ')}")
            if rule.get("in_spine"):
                inside = spine is not None and None not in (spine_west, spine_east) and spine_west <= box[0] and box[2] <= spine_east
                judge(f"macro_in_spine/{name}", inside, f"x {box[0]:.3f} to {box[2]:.3f} um")
    halo = targets.get("macro_spacing_um")
    if halo is not None:
        listed = list(boxes.items())
        for i in range(len(listed)):
            for j in range(i + 1, len(listed)):
                a, b = listed[i][1], listed[j][1]
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                gap = max(gap_x, gap_y)
                judge(f"macro_spacing/{listed[i][0]}/{listed[j][0]}", gap >= halo, f"{gap:.2f} um apart, at least {halo}")

    # channels and bands
    tolerance = targets.get("band_tolerance_um", 0.0)

    def judge_width(name, width, rule):
        judge(f"band/{name}", abs(width - rule["width_um"]) <= tolerance,
              f"{width:.3f} um, planned {rule['width_um']} to within {tolerance}")

    for rule in targets.get("channel", []):
        south, north = facing(rule["south"], "north"), facing(rule["north"], "south")
        if south is None or north is None:
            judge(f"channel/{rule['name']}", False, f"no macro matches {rule['south']} or {rule['north']}")
            continue
        stacked = (min(facing(rule["south"], "east"), facing(rule["north"], "east"))
                   > max(facing(rule["south"], "west"), facing(rule["north"], "west")))
        gap = north - south
        judge(f"channel/{rule['name']}", stacked and 0 <= gap <= targets["channel_max_um"],
              f"{gap:.3f} um between {rule['south']} and {rule['north']}, at most {targets['channel_max_um']}"
              + ("" if stacked else ", not in one column"))
        if "width_um" in rule:
            judge_width(rule["name"], gap, rule)

    for rule in targets.get("band", []):
        low, high = facing(rule["west"], "east"), facing(rule["east"], "west")
        if low is None or high is None:
            judge(f"band/{rule['name']}", False, f"no macro matches {rule['west']} or {rule['east']}")
            continue
        judge_width(rule["name"], high - low, rule)

    # pins
    for rule in targets.get("pins", []):
        pattern = re.compile(rule["pattern"])
        chosen = {n: v for n, v in design.pins.items() if pattern.fullmatch(n)}
        if not chosen:
            judge(f"pins/{rule['pattern']}", False, "no pin matches")
            continue
        wrong_edge = [n for n, (layer, point) in chosen.items() if point is None or edge_of(point, design.die) != rule["edge"]]
        wrong_layer = [n for n, (layer, point) in chosen.items() if layer not in rule["layers"]]
        judge(f"pin_edge/{rule['pattern']}", not wrong_edge,
              f"{len(chosen)} pins on the {rule['edge']} edge" if not wrong_edge else f"{len(wrong_edge)} of {len(chosen)} off the {rule['edge']} edge, e.g. {wrong_edge[0]}")
        judge(f"pin_layer/{rule['pattern']}", not wrong_layer,
              f"layers {rule['layers']}" if not wrong_layer else f"{len(wrong_layer)} pins on other layers, e.g. {wrong_layer[0]} on {chosen[wrong_layer[0]][0]}")
    patterns = [re.compile(rule["pattern"]) for rule in targets.get("pins", [])]
    loose = [n for n in design.pins if n not in design.supplies and not any(p.fullmatch(n) for p in patterns)]
    judge("pins_covered", not loose, "every signal pin has an edge rule" if not loose else f"{len(loose)} signal pins in no rule, e.g. {loose[0]}")
    unplaced = [n for n, (layer, point) in design.pins.items() if point is None]
    judge("pins_placed", not unplaced, "every pin placed" if not unplaced else f"{len(unplaced)} unplaced, e.g. {unplaced[0]}")

    # scan flops
    if "plain_flop_pattern" in targets:
        flop = re.compile(targets["plain_flop_pattern"])
        allowed = re.compile(targets.get("plain_flop_allowed", "^$"))
        plain = [n for n, m, _ in design.components if flop.search(m) and not allowed.search(n)]
        judge("scan_flops", not plain, "every flop outside the synchronizers is a scan flop" if not plain else f"{len(plain)} plain flops, e.g. {plain[0]}")

    # routing layers in the settings
    for rule in targets.get("setting", []):
        found = None
        for path in args.settings:
            match = re.search(rule["regex"], Path(path).read_text(), re.M)
            if match:
                found = match.group(1)
                break
        judge(f"setting/{rule['name']}", found == rule["value"], f"{found!r}, expected {rule['value']!r}")

    failed = [r for r in results if not r[1]]
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    print(f"floorplan {args.level}: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
