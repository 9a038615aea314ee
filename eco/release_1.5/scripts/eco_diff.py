#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def sections(path):
    found = defaultdict(list)
    current = None
    for line in open(path):
        head = line.split()
        if head and head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and current is None:
            current = head[0]
            continue
        if head[:2] == ["END", current]:
            current = None
            continue
        if current:
            found[current].append(line.rstrip("\n"))
        elif head[:1] in (["DIEAREA"], ["ROW"]):
            found["OUTLINE"].append(line.rstrip("\n"))
    return found


def statements(lines):
    text = " ".join(lines)
    return [item.strip() for item in text.split(";") if item.strip()]


def via_layers(lef_paths, def_vias):
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for item in statements(def_vias):
        words = item.split()
        if words[:1] != ["-"]:
            continue
        found = set(re.findall(r"\+ RECT (\S+)", item))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if rule:
            found |= set(rule.groups())
        layers[words[1]] = found
    return layers


# A net's wiring by layer: each routed segment is kept as text under its metal layer and under
# the layers of the via that it carries.
def net_wiring(lines, vias):
    wiring = {}
    clocks = set()
    for item in statements(lines):
        words = item.split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        if "+ USE CLOCK" in item:
            clocks.add(name)
        by_layer = defaultdict(list)
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", item)[1:]:
            segment = segment.split("+")[0].strip()
            if not segment:
                continue
            layer = segment.split()[0]
            by_layer[layer].append(segment)
            for token in segment.split()[1:]:
                if token in vias:
                    for via_layer in vias[token]:
                        by_layer[via_layer].append(segment)
        wiring[name] = {layer: sorted(items) for layer, items in by_layer.items()}
    return wiring, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the ECO may change")
    parser.add_argument("--max-rerouted", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "OUTLINE"):
        if base[name] != eco[name]:
            changed = len(set(statements(base[name])) ^ set(statements(eco[name])))
            failures.append(f"{name.lower()} differ from the base ({changed} statements)")

    base_wiring, base_clocks = net_wiring(base["NETS"], via_layers(args.lef, base["VIAS"]))
    eco_wiring, eco_clocks = net_wiring(eco["NETS"], via_layers(args.lef, eco["VIAS"]))
    allowed = set(args.layers)
    rerouted = []
    layer_count = defaultdict(int)
    for name in sorted(set(base_wiring) | set(eco_wiring)):
        before = base_wiring.get(name, {})
        after = eco_wiring.get(name, {})
        changed = sorted(layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer))
        if not changed:
            continue
        rerouted.append((name, changed))
        for layer in changed:
            layer_count[layer] += 1
        held = [layer for layer in changed if layer not in allowed]
        if held:
            failures.append(f"net {name} changed on held layers {' '.join(held)}")
        if name in base_clocks or name in eco_clocks:
            failures.append(f"clock net {name} changed on {' '.join(changed)}")
    if len(rerouted) > args.max_rerouted:
        failures.append(f"{len(rerouted)} nets rerouted, over the plan's {args.max_rerouted}")

    with open(args.out, "w") as out:
        out.write(f"nets rerouted: {len(rerouted)}\n")
        out.write("layers changed: " + " ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())) + "\n")
        for name, changed in rerouted:
            out.write(f"{name} {' '.join(changed)}\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
    print(f"eco diff: {len(rerouted)} nets rerouted, layers changed: "
          + (" ".join(f"{layer} ({count} nets)" for layer, count in sorted(layer_count.items())) or "none"))
    for failure in failures:
        print(f"eco diff: FAIL, {failure}")
    if failures:
        return 1
    print("eco diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
