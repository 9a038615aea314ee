#!/usr/bin/env python3
"""Hold the partition's starting utilization, as the floorplan stage reports it, to a bound."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^utilization (\d+(?:\.\d+)?) %$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="utilization.rpt of the floorplan stage")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"starting_utilization: FAIL, missing {args.report}")
    lines = args.report.read_text().splitlines()
    found = [float(match.group(1)) for match in map(LINE.match, lines) if match]
    if len(found) != 1:
        sys.exit(f"starting_utilization: FAIL, {args.report} has {len(found)} utilization lines, expected one")
    for line in lines:
        print(f"  {line}")
    value = found[0]
    if value > args.max_percent:
        sys.exit(f"starting_utilization: FAIL, {value:.1f}% is above {args.max_percent:.1f}%")
    print(f"starting_utilization: PASS, {value:.1f}% within {args.max_percent:.1f}%")


if __name__ == "__main__":
    main()
