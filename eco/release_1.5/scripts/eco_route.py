#!/usr/bin/env python3
import argparse
import re
import sys


def layer_widths(lef_paths):
    widths = {}
    vias = {}
    for path in lef_paths:
        layer = None
        via = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and words[1:2] == [layer]:
                layer = None
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1])
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
    return widths, vias


def def_vias(lines):
    vias = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            vias[found.group(1)] = [found.group(2), found.group(3), found.group(4)]
    return vias


# split a DEF into its head, sections by name, and tail, keeping every line
def read_def(path):
    parts = []
    current = None
    body = []
    for line in open(path):
        words = line.split()
        if current is None and words and words[0] in ("NETS", "SPECIALNETS", "VIAS") and line[0] != " ":
            parts.append(("text", body))
            body = []
            current = words[0]
            parts.append((current, [line]))
            continue
        if current and words[:2] == ["END", current]:
            parts[-1][1].extend(body)
            parts[-1][1].append(line)
            body = []
            current = None
            continue
        body.append(line)
    parts.append(("text", body))
    return parts


def statements(lines):
    items = []
    current = []
    for line in lines[1:-1]:
        current.append(line)
        if line.rstrip().endswith(";"):
            items.append("".join(current))
            current = []
    return items


def net_name(statement):
    return statement.split()[1]


# Regular wiring as special wiring: every path segment becomes a path of the layer's width whose
# ends are moved out by half the width, the default extension of regular wiring, every patch a
# path of its own, and every via a via on a zero-width path. The shapes stay exactly as drawn.
# A rectangle as paths without extension. A special path's width must be even, so an odd side
# takes a path one unit narrower and a path two units wide along its far edge.
def rect_paths(layer, x0, y0, x1, y1):
    horizontal = x1 - x0 >= y1 - y0
    low, high = (y0, y1) if horizontal else (x0, x1)
    bands = [(low, high)] if (high - low) % 2 == 0 else [(low, high - 1), (high - 2, high)]
    paths = []
    for start, end in bands:
        centre = (start + end) // 2
        if horizontal:
            paths.append(f"NEW {layer} {end - start} + SHAPE STRIPE ( {x0} {centre} ) ( {x1} {centre} )")
        else:
            paths.append(f"NEW {layer} {end - start} + SHAPE STRIPE ( {centre} {y0} ) ( {centre} {y1} )")
    return paths


def special_wiring(routing, widths, via_layers, dbu):
    out = []
    for segment in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "RECT":
                dx1, dy1, dx2, dy2 = map(int, tokens[index].strip("()").split())
                index += 1
                x, y = previous
                out.extend(rect_paths(layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif token.startswith("("):
                words = token.strip("()").split()
                x = previous[0] if words[0] == "*" else int(words[0])
                y = previous[1] if words[1] == "*" else int(words[1])
                if previous is not None and (x, y) != previous:
                    half = int(round(widths[layer] * dbu / 2))
                    (x0, y0), (x1, y1) = sorted([previous, (x, y)])
                    if y0 == y1:
                        x0, x1 = x0 - half, x1 + half
                    else:
                        y0, y1 = y0 - half, y1 + half
                    out.append(f"NEW {layer} {2 * half} + SHAPE STRIPE ( {x0} {y0} ) ( {x1} {y1} )")
                previous = (x, y)
            elif token in via_layers:
                out.append(f"NEW {layer} 0 + SHAPE STRIPE ( {previous[0]} {previous[1]} ) {token}")
                others = [name for name in via_layers[token] if name.startswith("M") and name != layer]
                if others:
                    layer = others[0]
            else:
                raise SystemExit(f"eco route: unread token {token} in {segment.strip()[:80]}")
    return out


def scratch(args):
    widths, lef_vias = layer_widths(args.lef)
    parts = read_def(args.patched)
    vias = dict(lef_vias)
    for kind, lines in parts:
        if kind == "VIAS":
            vias.update(def_vias(lines))
    dbu = 1000
    for kind, lines in parts:
        if kind == "text":
            for line in lines:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = int(found.group(1))
    touched = set(open(args.touched).read().split())
    kept = []
    held = []
    for kind, lines in parts:
        if kind != "NETS":
            continue
        for statement in statements(lines):
            name = net_name(statement).replace("\\", "")
            if name in touched:
                kept.append(statement)
                continue
            head, _, routing = statement.rstrip().rstrip(";").partition("+ ROUTED")
            head = head.rstrip()
            text = [head]
            if routing:
                wiring = special_wiring(routing, widths, vias, dbu)
                if wiring:
                    wiring[0] = "+ ROUTED" + wiring[0][3:]
                    text.extend("      " + item for item in wiring)
            held.append("\n".join(text) + " ;\n")
    with open(args.out, "w") as out:
        for kind, lines in parts:
            if kind == "NETS":
                out.write(f"NETS {len(kept)} ;\n")
                out.writelines(kept)
                out.write("END NETS\n")
            elif kind == "SPECIALNETS":
                specials = statements(lines)
                out.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
                out.writelines(specials)
                out.writelines(held)
                out.write("END SPECIALNETS\n")
            else:
                out.writelines(lines)
    print(f"eco route: {len(kept)} nets to route, {len(held)} held as special nets")
    return 0


def splice(args):
    routed = {}
    for kind, lines in read_def(args.routed):
        if kind == "NETS":
            for statement in statements(lines):
                routed[net_name(statement)] = statement
    touched = set(open(args.touched).read().split())
    parts = read_def(args.patched)
    replaced = 0
    with open(args.out, "w") as out:
        for kind, lines in parts:
            if kind != "NETS":
                out.writelines(lines)
                continue
            items = statements(lines)
            out.write(lines[0])
            for statement in items:
                name = net_name(statement)
                if name.replace("\\", "") in touched:
                    if name not in routed or "+ ROUTED" not in routed[name]:
                        raise SystemExit(f"eco route: net {name} was not routed")
                    statement = routed[name]
                    replaced += 1
                out.write(statement)
            out.write(lines[-1])
    if replaced != len(touched):
        raise SystemExit(f"eco route: {replaced} of {len(touched)} changed nets spliced")
    print(f"eco route: {replaced} nets spliced")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch", help="the patched DEF with every unchanged net held as a special net")
    first.add_argument("patched")
    first.add_argument("--touched", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice", help="the changed nets' wiring from the scratch route into the patched DEF")
    second.add_argument("patched")
    second.add_argument("--routed", required=True)
    second.add_argument("--touched", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    return scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
