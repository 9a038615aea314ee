#!/usr/bin/env python3
"""Sum a sign-off power report by class.

Reads power/instances.tsv and report.json of one sign-off run and prints the
power at the run's corner by class, in mW, as an RST table or as CSV.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = [
    "SRAM clock pins",
    "SRAM power assumed by the specification",
    "SRAM leakage",
    "registers",
    "clock tree",
    "clock gates",
    "combinational",
    "other leakage",
    "partitions",
]

MACRO = re.compile(r"^fake(ram|regfile)_")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
# clk_ names the cells of the designed top tree (trunk, taps, gated and ungated leaves)
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_|macro_clock|table_clock)")
PARTITION = "cluster_partition"


def classify(rows):
    sums = dict.fromkeys(CLASSES, 0.0)
    partitions = []
    counted = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        dynamic = internal + switching
        counted += 1
        if cell == PARTITION:
            if dynamic + leakage != 0.0:
                raise SystemExit(f"{name}: a partition instance carries power in this report")
            partitions.append(name)
            continue
        if MACRO.match(cell):
            sums["SRAM clock pins"] += dynamic
            sums["SRAM leakage"] += leakage
            continue
        sums["other leakage"] += leakage
        if GATE.match(cell):
            sums["clock gates"] += dynamic
        elif REGISTER.match(cell):
            sums["registers"] += dynamic
        elif CLOCK_NAME.match(name):
            sums["clock tree"] += dynamic
        else:
            sums["combinational"] += dynamic
    return sums, partitions, counted


def read_run(run):
    table = Path(run) / "power" / "instances.tsv"
    report = Path(run) / "report.json"
    for path in (table, report):
        if not path.is_file():
            raise SystemExit(f"missing {path}")
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise SystemExit(f"{table}: unexpected columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
                parts = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{table}:{number}: unparsed line")
            if abs(total - parts) > 1e-9 + 1e-6 * abs(total):
                raise SystemExit(f"{table}:{number}: total is not the sum of its parts")
            rows.append(row)
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise SystemExit(f"{report}: no figure {key}")
    return rows, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--csv", action="store_true")
    parser.add_argument("--partition-run", help="the partition's sign-off folder, for a top that holds copies")
    args = parser.parse_args()

    rows, figures = read_run(args.run)
    sums, partitions, counted = classify(rows)
    sums = {key: value * 1e3 for key, value in sums.items()}

    # each copy counts with its own run's power, inside the macro figure
    if partitions:
        if not args.partition_run:
            raise SystemExit(f"{len(partitions)} partition instances: give --partition-run")
        sums["partitions"] = len(partitions) * read_run(args.partition_run)[1]["power_mw"]

    # the assumed macro power is in the figures only
    macro_liberty = sums["SRAM clock pins"] + sums["SRAM leakage"] + sums["partitions"]
    sums["SRAM power assumed by the specification"] = figures["macro_power_mw"] - macro_liberty
    if sums["SRAM power assumed by the specification"] < -0.01:
        raise SystemExit("the run's macro power is below the macros' own Liberty power and the partitions'")
    total = sum(sums.values())
    if abs(total - figures["power_mw"]) > 0.01:
        raise SystemExit(f"classes sum to {total:.3f} mW, the run reports {figures['power_mw']:.3f} mW")

    if args.csv:
        writer = csv.writer(sys.stdout)
        writer.writerow(["class", "mW"])
        for key in CLASSES:
            writer.writerow([key, f"{sums[key]:.3f}"])
        writer.writerow(["own", f"{total - sums['partitions']:.3f}"])
        writer.writerow(["total", f"{total:.3f}"])
    else:
        width = max(len(key) for key in CLASSES)
        rule = "=" * width + " " + "=" * 9
        print(rule)
        print(f"{'Class':<{width}} {'mW':>9}")
        print(rule)
        for key in CLASSES:
            print(f"{key:<{width}} {sums[key]:9.3f}")
        print(f"{'own, without partitions':<{width}} {total - sums['partitions']:9.3f}")
        print(f"{'total':<{width}} {total:9.3f}")
        print(rule)
    print(f"{counted} instances read", file=sys.stderr)


if __name__ == "__main__":
    main()
