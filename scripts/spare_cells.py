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


def tech_layers(path):
    order = []
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and name is None and len(words) == 2:
            order.append(words[1])
        elif words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    return order, vias


def def_via_layers(text):
    words = text.split()
    layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if rule:
        layers |= set(rule.groups())
    return words[1], layers


def read_def(path):
    units = 1000
    components = {}
    nets = defaultdict(list)
    vias = {}
    spare_wiring = {}
    section = None
    current = None
    statement = []
    for number, line in enumerate(open(path), 1):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"], ["VIAS"]):
            section = words[0].lower()
            continue
        if words[:1] == ["END"] and words[1:2] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"], ["VIAS"]):
            section = None
            continue
        if section is None:
            continue
        statement.append((number, line))
        if ";" not in line:
            continue
        text = "".join(line for number, line in statement)
        if section == "components":
            found = re.match(r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.S)
            if found:
                name, master, _, x, y = found.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif re.match(r"\s*- ", text):
                name, master = text.split()[1:3]
                components[name.replace("\\", "")] = (master, None, None)
        elif section == "vias":
            if re.match(r"\s*- ", text):
                name, layers = def_via_layers(text)
                if layers:
                    vias[name] = layers
        else:
            head = text.split("+")[0]
            found = re.match(r"\s*- (\S+)", head)
            if found:
                current = found.group(1).replace("\\", "")
                if section == "nets":
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((inst.replace("\\", ""), pin))
                if current.startswith("spare_"):
                    spare_wiring.setdefault(current, []).append((section, statement))
        statement = []
    return components, nets, vias, spare_wiring


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL",
               "SHIELDNET", "XTALK", "VOLTAGE"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class WiringError(Exception):
    pass


def is_number(token):
    return re.fullmatch(r"-?\d+", token) is not None


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Every token of a spare net's statement must be read, because a token that is
# skipped could hide a wire above the allowed layers.
def wiring_layers(statement, section, vias):
    tokens = [(number, token) for number, line in statement
              for token in re.findall(r"[()]|;|[^\s();]+", line)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise WiringError(statement[-1][0], "the statement ends early")
        number, token = tokens[position]
        if expected is not None and not expected(token):
            raise WiringError(number, f"'{token}' is not expected")
        position += 1
        return token

    def peek(ahead=0):
        return tokens[position + ahead][1] if position + ahead < len(tokens) else ";"

    def point():
        take(lambda token: token == "(")
        values = []
        while peek() != ")":
            values.append(take(lambda token: is_number(token) or token == "*"))
        take()
        if len(values) not in (2, 3) or (len(values) == 3 and not is_number(values[2])):
            raise WiringError(tokens[position - 1][0], f"'( {' '.join(values)} )' is not a point")

    layers = set()
    wired = False
    take(lambda token: token == "-")
    take()
    while peek() not in ("+", ";"):
        if peek() == "MUSTJOIN":
            take()
        take(lambda token: token == "(")
        while peek() != ")":
            take(lambda token: token not in ("(", ";", "+"))
        take()

    while True:
        if take(lambda token: token in ("+", ";")) == ";":
            break
        keyword = take()
        if keyword in NET_OPTIONS:
            take(lambda token: token not in ("(", ")", ";", "+"))
            continue
        if keyword == "PROPERTY":
            while peek() not in ("+", ";"):
                take()
            continue
        if section == "specialnets" and keyword in ("RECT", "POLYGON"):
            layers.add(take())
            wired = True
            while peek() == "(":
                point()
            continue
        if section == "specialnets" and keyword == "VIA":
            via = take()
            if via not in vias:
                raise WiringError(tokens[position - 1][0], f"unknown via {via}")
            layers |= vias[via]
            wired = True
            if peek() in ORIENTS:
                take()
            while peek() == "(":
                point()
            continue
        if keyword not in WIRING:
            raise WiringError(tokens[position - 1][0], f"'+ {keyword}' is not expected")
        if keyword == "SHIELD":
            take()
        wired = True

        # one path per NEW
        while True:
            layers.add(take(lambda token: token not in ("(", ")", ";", "+")))
            if section == "specialnets":
                take(is_number)
                while peek() == "+" and peek(1) in PATH_OPTIONS:
                    take()
                    take()
                    take()
            elif peek() in ("TAPER", "TAPERRULE", "STYLE"):
                if take() != "TAPER":
                    take()
            while peek() not in ("NEW", "+", ";"):
                token = peek()
                if token == "(":
                    point()
                elif token == "MASK":
                    take()
                    take(is_number)
                elif token == "RECT":
                    take()
                    take(lambda token: token == "(")
                    for _ in range(4):
                        take(is_number)
                    take(lambda token: token == ")")
                elif token == "VIRTUAL":
                    take()
                    point()
                elif token in (")", "*") or is_number(token):
                    take(lambda token: False)
                else:
                    via = take()
                    if via not in vias:
                        raise WiringError(tokens[position - 1][0], f"unknown via {via}")
                    layers |= vias[via]
                    if peek() in ORIENTS:
                        take()
            if peek() != "NEW":
                break
            take()
    if position != len(tokens):
        raise WiringError(tokens[position][0], f"'{tokens[position][1]}' follows the end of the net")
    return layers, wired


def check_layers(args, nets, vias, spare_wiring):
    order, lef_vias = tech_layers(args.tech_lef)
    failures = [f"{layer} is not a layer of {args.tech_lef}" for layer in args.layers if layer not in order]
    if not spare_wiring:
        failures.append(f"no spare net in {args.def_file}")
    allowed = set(args.layers)
    lef_vias.update(vias)
    routed = 0
    single = 0
    for net in sorted(spare_wiring, key=natural_order):
        layers = set()
        wired = False
        for section, statement in spare_wiring[net]:
            try:
                found, has_wiring = wiring_layers(statement, section, lef_vias)
            except WiringError as error:
                line, reason = error.args
                failures.append(f"{args.def_file}:{line}: {reason} in the wiring of {net}")
                break
            layers |= found
            wired = wired or has_wiring
        else:
            over = sorted(layers - allowed, key=lambda layer: order.index(layer) if layer in order else len(order))
            if over:
                failures.append(f"{net} is routed on {', '.join(over)}")
            if wired:
                routed += 1
            elif len(nets.get(net, [])) < 2:
                single += 1
            else:
                failures.append(f"{net} has no routing")
    summary = f"spare: {len(spare_wiring)} nets, {routed} routed, {single} with one pin and no wire, layers {' '.join(args.layers)}"
    return summary, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--kinds", required=True, help="flow script holding the spare_kinds table")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--used", default="", help="file of spare cells that an ECO has used")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the input pins of each kind")
    parser.add_argument("--layers", nargs="+", help="the only layers, metal and cut, that spare nets may use")
    parser.add_argument("--tech-lef", help="layer order and vias, needed with --layers")
    args = parser.parse_args()
    if args.layers and not args.tech_lef:
        parser.error("--layers needs --tech-lef")

    kinds = kinds_table(args.kinds)
    inputs = input_pins(args.lef)
    components, nets, vias, spare_wiring = read_def(args.def_file)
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

    if args.layers:
        summary, found = check_layers(args, nets, vias, spare_wiring)
        failures.extend(found)

    print(f"spare: {len(groups)} groups, {cells} cells, {len(used)} used by an ECO")
    if args.layers:
        print(summary)
    print(f"spare: farthest register {farthest[1]} at {farthest[0]:.1f} um from a spare")
    for failure in failures:
        print(f"spare: FAIL, {failure}")
    if failures:
        return 1
    print("spare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
