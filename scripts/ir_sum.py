#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class Fault(Exception):
    pass


# drop/NET items of the sign-off ir check, in percent of the supply
def from_report(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Fault(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            if item.get("status") == "error":
                raise Fault(f"{path}: ir {item.get('name')}: {item.get('text', '')[:160]}")
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Fault(f"{path}: {item['name']}: {item.get('text', '')[:160]}")
        drops[match.group(1)] = float(value.group(1))
    return drops, "sign-off ir check"


# IR reports of analyze_power_grid in a flow log; the last one of each net counts
def from_log(path):
    text = Path(path).read_text(errors="replace")
    drops = {}
    for block in re.finditer(r"^Net\s*:\s*(\S+)$(?:(?!^Net\s*:).)*?^Percentage drop\s*:\s*([-+0-9.eE]+)\s*%", text, re.M | re.S):
        drops[block.group(1)] = float(block.group(2))
    return drops, "flow analysis"


def level_drops(name, sources):
    notes = []
    for source in sources:
        if not Path(source).is_file():
            notes.append(f"{source} does not exist")
            continue
        try:
            drops, kind = from_report(source) if source.endswith(".json") else from_log(source)
        except (Fault, OSError, ValueError, KeyError) as error:
            notes.append(str(error))
            continue
        missing = [rail for rail in RAILS if rail not in drops]
        if missing:
            notes.append(f"{source} has no drop for {', '.join(missing)}")
            continue
        return drops, f"{kind}, {source}", notes
    raise Fault(f"no drop for the {name} level: " + "; ".join(notes))


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the levels added per rail")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME SHARE SOURCE",
                        help="level name, its share in percent, then sign-off reports or flow logs, first found first")
    parser.add_argument("--total", type=float, required=True, help="limit per rail in percent")
    args = parser.parse_args()

    levels = []
    failures = []
    for entry in args.level:
        if len(entry) < 3:
            print(f"ir_sum: FAIL, --level {' '.join(entry)} needs a name, a share and a source")
            return 1
        name, share, sources = entry[0], float(entry[1]), entry[2:]
        try:
            drops, source, notes = level_drops(name, sources)
        except Fault as error:
            print(f"ir_sum: FAIL, {error}")
            return 1
        for note in notes:
            print(f"ir_sum: {name}: skipped {note}")
        print(f"ir_sum: {name} from {source}")
        levels.append((name, share, drops))

    # results
    print(f"  {'rail':6}" + "".join(f"{name + ' %':>16}" for name, _share, _drops in levels) + f"{'total %':>10}{'limit %':>10}")
    for rail in RAILS:
        total = sum(drops[rail] for _name, _share, drops in levels)
        print(f"  {rail:6}" + "".join(f"{drops[rail]:16.3f}" for _name, _share, drops in levels) + f"{total:10.3f}{args.total:10.2f}")
        for name, share, drops in levels:
            if drops[rail] > share:
                failures.append(f"{rail} drops {drops[rail]:.3f}% in the {name} level, over its share of {share:g}%")
        if total > args.total:
            failures.append(f"{rail} drops {total:.3f}% over all levels, over {args.total:g}%")
    shares = sum(share for _name, share, _drops in levels)
    if shares > args.total:
        failures.append(f"the shares add up to {shares:g}%, over {args.total:g}%")
    for failure in failures:
        print(f"ir_sum: {failure}")
    print("ir_sum: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
