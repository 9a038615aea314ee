#!/usr/bin/env python3
"""Write the partition's port budget table from its DEF pins, constraints, limits and flat slack."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")


def fail(text):
    sys.exit(f"port_table: FAIL, {text}")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pins")
    scale = int(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = {}
    for block in section.group(1).split(";"):
        if not block.strip():
            continue
        head = re.search(r"- (\S+) \+ NET \S+ (.*)", block)
        if not head:
            fail(f"unparsed pin in {path}: {block.strip()[:60]}")
        if "+ SPECIAL" in block:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not (direction and layer and place):
            fail(f"pin {head.group(1)} in {path} has no direction, layer or place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        pins[head.group(1)] = {
            "direction": "in" if direction.group(1) == "INPUT" else "out",
            "layer": layer.group(1),
            "x": x,
            "y": y,
            "edge": edge_of(x, y, width, height),
        }
    if not pins:
        fail(f"{path} has no signal pins")
    return pins


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        fail(f"a pin at ({x}, {y}) is on no edge")
    return edge


def read_sdc(path, ports):
    """{port: {"input" or "output": {"max": ps, "min": ps}}} of one mode's constraints."""
    variables = {}
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        variable = re.match(r"set (\w+) \[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]$", line)
        if variable:
            variables[variable.group(1)] = (variable.group(2) or variable.group(3)).split()
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        delay = re.match(r"set_(input|output)_delay .*-(max|min) (-?[\d.]+) "
                         r"(?:\$(\w+)|\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\])$", line)
        if not delay:
            fail(f"unparsed delay at {path}:{number}")
        kind, side, value = delay.group(1), delay.group(2), float(delay.group(3))
        if delay.group(4):
            if delay.group(4) not in variables:
                fail(f"${delay.group(4)} at {path}:{number} is no port list")
            patterns = variables[delay.group(4)]
        else:
            patterns = (delay.group(5) or delay.group(6)).split()
        matched = [port for port in ports if any(sdc_match(pattern, port) for pattern in patterns)]
        if not matched:
            fail(f"the delay at {path}:{number} matches no pin of the DEF")
        for port in matched:
            delays.setdefault(port, {}).setdefault(kind, {})[side] = value
    return delays


def sdc_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def limit(entries, port, mode, key):
    """The first [[timing.port]] entry that names the port in this mode and gives the key binds."""
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if mode not in entry.get("modes", MODES) or key not in entry:
            continue
        low, high = entry[key]
        return {"min": round(low * 1000, 3), "max": round(high * 1000, 3)}
    return None


def read_slack(path):
    """{(mode, check): {label: (slack, copy)}} from the partition rows of the port-slack report."""
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"(setup|hold) slack in ps, mode (\w+), (\w+) corner", line)
        if header:
            current = sections.setdefault((header.group(2), header.group(1)), {})
            continue
        if not line.startswith("partition "):
            continue
        if current is None:
            fail(f"a row of {path} stands before any section")
        fields = line.split()
        if len(fields) < 6 or fields[2] not in ("in", "out") or not fields[3].isdigit():
            fail(f"unparsed row in {path}: {line}")
        label, slack, copy = fields[1], fields[4], fields[5]
        if slack not in ("clock", "constant"):
            try:
                float(slack)
            except ValueError:
                fail(f"slack '{slack}' of {label} in {path} is no figure")
        current[label] = (slack, copy)
    for mode in MODES:
        for check in ("setup", "hold"):
            if (mode, check) not in sections:
                fail(f"{path} has no {check} section for mode {mode}")
    return sections


def picoseconds(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def signed(text):
    value = float(text)
    return f"{value:+,.1f}"


def describe_order(names, pins):
    """Members north to south, with the direction of their bits."""
    ordered = sorted(names, key=lambda name: -pins[name]["y"])
    runs = []
    for name in ordered:
        base = base_name(name)
        if runs and runs[-1][0] == base:
            runs[-1][1].append(bit_of(name))
        else:
            runs.append((base, [bit_of(name)]))
    if len({base for base, _ in runs}) != len(runs):
        return "interleaved"
    parts = []
    for base, bits in runs:
        if bits == [None]:
            parts.append(f"``{base}``")
        elif bits == sorted(bits) or bits == sorted(bits, reverse=True):
            parts.append(f"``{base}`` {bits[0]} to {bits[-1]}")
        else:
            parts.append(f"``{base}`` out of order")
    gaps = [pins[a]["y"] - pins[b]["y"] for a, b in zip(ordered, ordered[1:])]
    pitch = ""
    if gaps:
        mean = sum(gaps) / len(gaps)
        pitch = f", {mean:.3f} um apart" + ("" if max(gaps) - min(gaps) < 0.001 else " on average")
    return ", ".join(parts) + pitch


def shown(budget):
    return "none" if budget is None else f"{picoseconds(budget['max'])} / {picoseconds(budget['min'])} ps"


def budget_text(group, names, sdc, entries):
    kind = "input" if group["direction"] == "in" else "output"
    by_mode = {}
    for mode in MODES:
        values = set()
        for name in names:
            given = sdc[mode].get(name, {}).get(kind)
            bound = limit(entries, name, mode, f"{kind}_ns")
            if given is not None and set(given) != {"min", "max"}:
                fail(f"{name} has only a {' '.join(given)} {kind} delay in mode {mode}")
            if given != bound:
                fail(f"{kind} budget of {name} in mode {mode} is {shown(given)} in the constraints and {shown(bound)} in the limits")
            values.add(None if given is None else (given["max"], given["min"]))
        if len(values) != 1:
            fail(f"the pins of {group['label']} have {len(values)} different budgets in mode {mode}")
        by_mode[mode] = values.pop()
    def text(value):
        return "none" if value is None else f"{picoseconds(value[0])} / {picoseconds(value[1])}"
    if by_mode["func"] == by_mode["shift"]:
        return text(by_mode["func"])
    return f"func {text(by_mode['func'])}, shift {text(by_mode['shift'])}"


def slack_text(label, slack):
    def pair(mode):
        setup = slack[(mode, "setup")].get(label)
        hold = slack[(mode, "hold")].get(label)
        if setup is None or hold is None:
            return None
        if setup[0] in ("clock", "constant"):
            return f"not timed ({setup[0]})"
        return f"{signed(setup[0])} ({setup[1]}) / {signed(hold[0])} ({hold[1]})"
    func = pair("func")
    if func is None:
        fail(f"no functional slack for {label}")
    if label.startswith("scan_in") or label.startswith("scan_out"):
        shift = pair("shift")
        if shift is None:
            fail(f"no shift slack for {label}")
        return f"shift {shift}, func {func}"
    return func


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--sdc", required=True, help="constraints with MODE in place of the mode")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_path)
    groups = tomllib.loads(Path(arguments.groups).read_text())["group"]
    sdc = {mode: read_sdc(arguments.sdc.replace("MODE", mode), pins) for mode in MODES}
    entries = tomllib.loads(Path(arguments.limits).read_text())["timing"]["port"]
    slack = read_slack(arguments.slack)

    members = {group["label"]: [] for group in groups}
    for name, pin in pins.items():
        owner = next((group for group in groups if pin["direction"] == group["direction"]
                      and any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in group["patterns"])), None)
        if owner is None:
            fail(f"pin {name} ({pin['direction']}) is in no group")
        members[owner["label"]].append(name)

    rows = []
    for group in groups:
        names = members[group["label"]]
        if not names:
            fail(f"no pin of the DEF is in {group['label']}")
        sides = {(pins[name]["edge"], pins[name]["layer"]) for name in names}
        if len(sides) != 1:
            fail(f"{group['label']} stands on several edges or layers: {sorted(sides)}")
        edge, layer = sides.pop()
        heights = [pins[name]["y"] for name in names]
        span = f"{max(heights):.2f}" if len(names) == 1 else f"{max(heights):.2f} to {min(heights):.2f}"
        rows.append([
            ", ".join(f"``{label}``" for label in group["label"].split(",")),
            f"{group['direction']}, {len(names)}",
            f"{edge} ({'inner' if edge == 'west' else 'outer'}), {layer}",
            span,
            describe_order(names, pins),
            budget_text(group, names, sdc, entries),
            " ".join(group["source"].split()),
            slack_text(group["label"], slack),
        ])

    header = ["Group", "Direction, pins", "Edge, layer", "y (um)", "Order, north to south",
              "Budget, max / min (ps)", "Source of the budget",
              f"Worst flat slack in ``{arguments.run}``, setup at SS / hold at FF (ps)"]
    lines = [
        ".. Generated by scripts/port_table.py (make port-table) from the partition's final DEF, its",
        "   constraints, signoff/cluster_partition.toml, scripts/port_table.toml and the port-slack",
        "   report. Edit those and run it again.",
        "",
        "Bekasi-CE partition port budgets",
        "================================",
        "",
        "The hardened partition ``cluster_partition`` holds three of the twelve fading clusters of",
        "Bekasi-CE, and four copies of it stand two on either side of the top's spine. Every data",
        "port but the feedthrough is registered inside the block next to its pin. In the placed",
        "orientation R0 the inner edge, which faces the spine, is the west edge, and the west copies",
        "are mirrored so that their inner edges face the spine as well.",
        "",
        "Each budget is the input or output delay of the partition's constraints in ps, counted",
        "from the mean clock arrival at the level's registers, and it equals the limit of the",
        "partition's sign-off configuration. Pin places are those of the final layout in R0.",
        "The slack comes from the flat run named, in which both levels' final netlists are linked",
        "with their extracted parasitics. Setup is taken at SS and hold at FF, through each copy's",
        "boundary pins, and the worst copy is named. The west copies' feedthrough carries no",
        "timed path, because its inputs are tied at the top. The scan chains move only in shift mode,",
        "so their rows give the shift figures first.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 8 10 10 22 12 38 24",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
