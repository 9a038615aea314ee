#!/usr/bin/env python3
"""Power feed points of the top level under an assumed bump array.

Each rail's bumps stand on a square grid of --pitch um, the two grids offset
by half a pitch in x and in y and centred on the die. A bump's pad (--pad um
square) joins every top-layer strap of its rail that runs under it, so the
feed points are each such strap's centre line at three heights within the pad.
The points are printed as the [power] sources of a sign-off configuration.

The script fails if a bump has no strap of its rail under its pad, or if the
layout holds no straps of a rail on the layer.
"""
import argparse
import re
import sys


def straps(def_path, layer):
    """x centres (um) of vertical stripes on LAYER, by net, and the die size."""
    units = 1000.0
    die = None
    found = {}
    net = None
    in_special = False
    shape = re.compile(r"(?:ROUTED|NEW)\s+" + re.escape(layer) +
                       r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                    continue
                match = shape.search(line)
                if match and net is not None:
                    x1, y1, x2, y2 = (float(v) / units for v in match.groups()[1:])
                    if x1 == x2 and y1 != y2:
                        found.setdefault(net, set()).add(x1)
    if die is None:
        sys.exit("bump_sources: no DIEAREA in " + def_path)
    return {net: sorted(xs) for net, xs in found.items()}, die


def bumps(die, pitch, shift):
    """Bump centres of one rail's grid, centred on the die, kept a half pad inside."""
    width, height = die
    centre_x, centre_y = width / 2, height / 2
    xs = [centre_x + shift[0] + pitch * k for k in range(-20, 21)]
    ys = [centre_y + shift[1] + pitch * k for k in range(-20, 21)]
    return [(x, y) for x in xs for y in ys if 0 < x < width and 0 < y < height]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="one rail's bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    by_net, die = straps(args.def_file, args.layer)
    quarter = args.pitch / 4
    # VDD and VSS grids sit a quarter pitch either side of the centre, so the
    # two are offset by half a pitch in both directions.
    grids = {args.power: (-quarter, -quarter), args.ground: (quarter, quarter)}
    half = args.pad / 2
    lines = []
    errors = []
    for net, shift in grids.items():
        xs = by_net.get(net, [])
        if not xs:
            errors.append(f"no {args.layer} straps of {net} in {args.def_file}")
            continue
        points = []
        for bx, by in bumps(die, args.pitch, shift):
            if bx - half < 0 or bx + half > die[0] or by - half < 0 or by + half > die[1]:
                continue
            under = [x for x in xs if abs(x - bx) <= half]
            if not under:
                errors.append(f"{net} bump at ({bx:.2f}, {by:.2f}) has no {args.layer} strap under its pad")
                continue
            for x in under:
                for dy in (-0.75 * half, 0.0, 0.75 * half):
                    points.append(f'["{args.layer}", {x:.3f}, {by + dy:.3f}]')
        lines.append(f"# {net}: {len(points)} points")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    if errors:
        for error in errors:
            print("bump_sources: " + error, file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
