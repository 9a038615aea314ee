#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
import tomllib
from collections import defaultdict

import eco_diff


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# cell functions from Liberty
# A sequential cell's outputs are free variables, like ports and block outputs.
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            start = found.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                if not re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (sequential, outputs)
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if not names:
        return names, (lambda: -1) if eval(expression) else (lambda: 0)
    return names, eval(f"lambda {', '.join(names)}: {expression}")


# flat netlist: instances with named pins, and assigns
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "inout")):
            if "endmodule" in statement:
                statement = statement.replace("endmodule", "").strip()
                if not statement:
                    continue
            else:
                continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            assigns.append((clean(found.group(1)), clean(found.group(2))))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise SystemExit(f"eco taps: unread statement in {path}: {statement[:120]}")
        master, name, body = found.groups()
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances.append((master, clean(name), pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--taps", required=True, help="TOML of the taps and their functions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the ECO may change")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    compiled = {}
    drivers = {}
    registers = {}
    for master, name, pins in instances:
        if master not in cells:
            continue
        sequential, outputs = cells[master]
        if sequential:
            if "QN" in pins:
                registers[name] = pins["QN"]
            continue
        for pin, function in outputs.items():
            if pin not in pins or not pins[pin]:
                continue
            if function is None:
                raise SystemExit(f"eco taps: {master}/{pin} has no function")
            if function not in compiled:
                compiled[function] = compile_function(function)
            drivers[pins[pin]] = (compiled[function], pins, name)
    alias = dict(assigns)

    spec = tomllib.load(open(args.taps, "rb"))
    register_names = {}
    for name in registers:
        register_names[re.sub(r"\$_\w+$", "", name)] = name

    def register_net(name):
        if name not in register_names:
            raise SystemExit(f"eco taps: no register {name} in the netlist")
        return registers[register_names[name]]

    found_taps = []
    generator = random.Random(args.seed)
    for tap in spec["tap"]:
        support = tap["support"]
        width = 1 << len(support)
        repeats = max(1, 256 // width)
        bits = width * repeats
        mask = (1 << bits) - 1
        exhaustive = {}
        for index, variable in enumerate(support):
            pattern = 0
            for vector in range(bits):
                if (vector % width) >> index & 1:
                    pattern |= 1 << vector
            exhaustive[variable] = pattern

        # Support registers hold their value on QN inverted; ports and the rest are random.
        fixed = {}
        for variable, pattern in exhaustive.items():
            if variable.startswith("port:"):
                fixed[variable[5:]] = pattern
            else:
                fixed[register_net(variable)] = ~pattern & mask
        values = {"1'b1": mask, "1'b0": 0}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in fixed:
                    values[current] = fixed[current]
                    stack.pop()
                    continue
                if current in alias:
                    source = alias[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if current not in drivers:
                    values[current] = generator.getrandbits(bits)
                    stack.pop()
                    continue
                (names, function), pins, _ = drivers[current]
                missing = [pins.get(pin) for pin in names if pins.get(pin) not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = function(*[values[pins[pin]] for pin in names]) & mask
                stack.pop()
            return values[net]

        variables = {name: ~fixed[register_net(name)] & mask for name in support if not name.startswith("port:")}
        variables.update({name[5:]: exhaustive[name] for name in support if name.startswith("port:")})
        def every(items):
            result = mask
            for item in items:
                result &= item
            return result

        target = eval(tap["function"], {"v": lambda name: variables[name], "AND": every}) & mask
        matches = []
        for net in sorted(set(drivers) | set(registers.values())):
            response = value(net)
            if response == target:
                matches.append((net, "true"))
            elif response == ~target & mask:
                matches.append((net, "inverted"))
        if not matches:
            print(f"eco taps: FAIL, no net has the function of {tap['name']}")
            return 1
        print(f"eco taps: {tap['name']}: {len(matches)} nets over {bits} vectors")
        for net, polarity in matches:
            found_taps.append(f"{tap['name']} {polarity} {net}")

    with open(args.out, "w") as out:
        out.write("\n".join(found_taps) + "\n")

    # nets with wiring on a held layer, which the ECO must not touch
    base = eco_diff.sections(args.def_file)
    wiring, _ = eco_diff.net_wiring(base["NETS"], eco_diff.via_layers(args.lef, base["VIAS"]))
    allowed = set(args.layers)
    held = sorted(name for name, layers in wiring.items() if set(layers) - allowed)
    with open(args.out + ".held", "w") as out:
        out.write("\n".join(held) + "\n")
    print(f"eco taps: {len(held)} nets with wiring on held layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
