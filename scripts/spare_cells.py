#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "H", "L"}


def input_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = set()
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "INPUT":
                pins[macro].add(pin)
            elif words[:1] == ["USE"] and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].discard(pin)
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return pins


def kinds_table(path):
    text = open(path).read()
    found = re.search(r"set spare_kinds \{(.*?)\}", text, re.S)
    if not found:
        raise SystemExit(f"spare: no spare_kinds table in {path}")
    words = found.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def read_def(path):
    units = 1000
    components = {}
    nets = defaultdict(list)
    section = None
    current = None
    statement = ""
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if ";" not in line:
            continue
        if section == "components":
            found = re.match(r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement, re.S)
            if found:
                name, master, _, x, y = found.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif re.match(r"\s*- ", statement):
                name, master = statement.split()[1:3]
                components[name.replace("\\", "")] = (master, None, None)
        else:
            head = statement.split("+")[0]
            found = re.match(r"\s*- (\S+)", head)
            if found:
                current = found.group(1).replace("\\", "")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((inst.replace("\\", ""), pin))
        statement = ""
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--kinds", required=True, help="flow script holding the spare_kinds table")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--used", default="", help="file of spare cells that an ECO has used")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the input pins of each kind")
    args = parser.parse_args()

    kinds = kinds_table(args.kinds)
    inputs = input_pins(args.lef)
    components, nets = read_def(args.def_file)
    used = set(open(args.used).read().split()) if args.used else set()
    inst_pins = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            inst_pins[inst][pin] = net

    groups = defaultdict(dict)
    for name, (master, x, y) in components.items():
        found = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
        if found:
            groups[int(found.group(1))][name] = (master, x, y)
    if not groups:
        print(f"spare: FAIL, no spare cell in {args.def_file}")
        return 1

    failures = []
    centres = []
    cells = 0
    for index in sorted(groups):
        members = groups[index]
        low = f"spare_{index}_low"
        count = defaultdict(int)
        for name, (master, x, y) in members.items():
            kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
            count[kind] += 1
            cells += 1
            if x is None:
                failures.append(f"{name} is not placed")
            if name in used:
                continue
            pins = inst_pins.get(name, {})
            if kind == "TIELOx1":
                if pins.get("L") != low:
                    failures.append(f"{name} does not drive {low}")
            elif kind == "TIEHIx1":
                if pins.get("H") != f"spare_{index}_high":
                    failures.append(f"{name} does not drive spare_{index}_high")
            elif kind.startswith("SDFH"):
                if pins.get("D") != low:
                    failures.append(f"{name}/D is not on {low}")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if pin not in pins:
                        failures.append(f"{name}/{pin} is not connected")
            else:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        failures.append(f"{name}/{pin} drives {net}")
                for pin in sorted(inputs.get(master, ())):
                    if pins.get(pin) != low:
                        failures.append(f"{name}/{pin} is on {pins.get(pin, 'no net')}, not on {low}")
                if master not in inputs:
                    failures.append(f"{name}: no LEF for {master}")
        for kind, expected in kinds.items():
            if count.get(kind, 0) != expected:
                failures.append(f"group {index} holds {count.get(kind, 0)} {kind}, the table {expected}")
        centres.extend((x, y) for master, x, y in members.values() if x is not None)

    farthest = (0.0, None)
    for name, (master, x, y) in components.items():
        if x is None or name.startswith("spare_") or not re.match(r"(SDFH|DFF)", master):
            continue
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > args.distance:
        failures.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest spare, over {args.distance} um")

    print(f"spare: {len(groups)} groups, {cells} cells, {len(used)} used by an ECO")
    print(f"spare: farthest register {farthest[1]} at {farthest[0]:.1f} um from a spare")
    for failure in failures:
        print(f"spare: FAIL, {failure}")
    if failures:
        return 1
    print("spare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
