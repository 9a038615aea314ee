#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
OTHER_KEYWORD = re.compile(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+")


class Fault(Exception):
    pass


def pattern_regex(pattern):
    parts = []
    for piece in re.split(r"(\*|\[\d+:\d+\])", pattern):
        if piece == "*":
            parts.append(".*")
        elif re.fullmatch(r"\[\d+:\d+\]", piece):
            first, last = sorted(int(bound) for bound in piece[1:-1].split(":"))
            parts.append(r"\[(?:" + "|".join(str(index) for index in range(first, last + 1)) + r")\]")
        else:
            parts.append(re.escape(piece))
    return re.compile("".join(parts) + "$")


def wire_lengths(routing, scale):
    lengths = defaultdict(float)
    for segment in re.split(r"\bNEW\b", routing):
        fields = segment.split()
        if not fields or "RECT" in fields:
            continue
        layer = fields[0]
        x = y = None
        for match in POINT.finditer(segment):
            next_x = x if match.group(1) == "*" else int(match.group(1))
            next_y = y if match.group(2) == "*" else int(match.group(2))
            if x is not None:
                lengths[layer] += (abs(next_x - x) + abs(next_y - y)) / scale
            x, y = next_x, next_y
    return lengths


def read_def(path):
    scale = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = int(match.group(1))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise Fault(f"unparsed statement in {path}: {text[:80]}")
            name = fields[1].replace("\\", "")
            if section == "components":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                components[name] = (fields[2], place and (int(place.group(1)), int(place.group(2))))
            else:
                split = ROUTING.search(text)
                head = text[:split.start()] if split else text
                routing = text[split.end():] if split else ""
                cut = OTHER_KEYWORD.search(routing)
                if cut:
                    routing = routing[:cut.start()]
                pins = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
                nets[name] = (pins, wire_lengths(routing, scale) if routing else {})
    if scale is None or not components or not nets:
        raise Fault(f"{path} has no units, components or nets")
    return scale, components, nets


class Layout:
    def __init__(self, path):
        self.scale, self.components, self.nets = read_def(path)
        self.net_of = {}
        self.ports = {}
        for name, (pins, _lengths) in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[pin] = name
                else:
                    self.net_of[(instance, pin)] = name

    def repeater(self, instance):
        master = self.components.get(instance, ("", None))[0]
        return bool(REPEATER.match(master))

    def matching_nets(self, pattern):
        regex = pattern_regex(pattern)
        if "/" not in pattern:
            return {net for port, net in self.ports.items() if regex.match(port)}
        return {net for (instance, pin), net in self.net_of.items() if regex.match(f"{instance}/{pin}")}

    # Walk through buffers and inverters, back to the driver or on to the loads.
    def follow(self, start, upstream):
        found = set()
        waiting = list(start)
        while waiting:
            net = waiting.pop()
            if net in found:
                continue
            found.add(net)
            for instance, pin in self.nets[net][0]:
                if not self.repeater(instance):
                    continue
                if upstream and pin == "Y":
                    waiting.append(self.net_of.get((instance, "A")))
                if not upstream and pin == "A":
                    waiting.append(self.net_of.get((instance, "Y")))
            waiting = [net for net in waiting if net is not None]
        return found


def measure_bus(layout, name, description):
    nets = set()
    for key, upstream in (("to", True), ("from", False)):
        for pattern in description.get(key, []):
            start = layout.matching_nets(pattern)
            if not start:
                raise Fault(f"bus {name}: pattern {pattern} matches no net")
            nets |= layout.follow(start, upstream)
    if not nets:
        raise Fault(f"bus {name} has no pattern")
    lengths = defaultdict(float)
    repeaters = set()
    for net in nets:
        for layer, length in layout.nets[net][1].items():
            lengths[layer] += length
        repeaters |= {instance for instance, pin in layout.nets[net][0] if pin == "Y" and layout.repeater(instance)}
    total = sum(lengths.values())
    if total == 0:
        raise Fault(f"bus {name}: its {len(nets)} nets have no routed wire")
    return len(nets), len(repeaters), total, lengths


def measure_station(layout, name, patterns):
    places = []
    for pattern in patterns:
        regex = pattern_regex(pattern)
        matched = [place for instance, (_master, place) in layout.components.items() if regex.match(instance)]
        if not matched:
            raise Fault(f"station {name}: pattern {pattern} matches no cell")
        places += matched
    if None in places:
        raise Fault(f"station {name}: a cell is not placed")
    xs = [x / layout.scale for x, _y in places]
    ys = [y / layout.scale for _x, y in places]
    return len(places), (min(xs), max(xs)), (min(ys), max(ys))


def main():
    parser = argparse.ArgumentParser(description="layer shares of the top's buses and places of its stations")
    parser.add_argument("layout", help="routed DEF of the top")
    parser.add_argument("--buses", required=True, help="TOML description of the buses and stations")
    args = parser.parse_args()

    try:
        description = tomllib.loads(Path(args.buses).read_text())
        layout = Layout(args.layout)
        buses = [(name, *measure_bus(layout, name, bus)) for name, bus in description.get("buses", {}).items()]
        stations = [(name, *measure_station(layout, name, patterns))
                     for name, patterns in description.get("stations", {}).items()]
    except (OSError, tomllib.TOMLDecodeError, Fault) as error:
        print(f"bus_layers: FAIL, {error}")
        return 1
    if not buses:
        print(f"bus_layers: FAIL, {args.buses} describes no bus")
        return 1

    print(f"bus_layers: {args.layout}")
    print(f"{'bus':<24}{'nets':>6}{'repeaters':>10}{'length um':>11}" + "".join(f"{layer:>7}" for layer in LAYERS) + "  other")
    for name, count, repeaters, total, lengths in buses:
        shares = "".join(f"{100 * lengths.get(layer, 0) / total:>6.1f}%" for layer in LAYERS)
        other = ", ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in sorted(lengths.items())
                          if layer not in LAYERS and length > 0) or "-"
        print(f"{name:<24}{count:>6}{repeaters:>10}{total:>11.1f}{shares}  {other}")

    if stations:
        print()
        print("cell origins of each station, um")
        print(f"{'station':<24}{'cells':>6}  {'x':<22}{'y'}")
        for name, count, (x_low, x_high), (y_low, y_high) in stations:
            print(f"{name:<24}{count:>6}  {x_low:>8.3f} to {x_high:<8.3f}  {y_low:>8.3f} to {y_high:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
