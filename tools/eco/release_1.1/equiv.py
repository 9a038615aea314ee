#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# eqcheck exit codes
EQUIVALENT = 0
DIFFERENT = 1


def parse_arguments():
    parser = argparse.ArgumentParser(description="prove a netlist equal to its RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held constant")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs left out of the comparison")
    parser.add_argument("--control-rule", choices=["on", "off"], default="on")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE reset inputs")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--wall", type=int, required=True, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-different", action="store_true",
                        help="pass only when the check finds a difference")
    parser.add_argument("--points", help="file for the compare points found different, one a line")
    return parser.parse_args()


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nkilled after {timeout} s\n")
            return None


# module header and output declarations lose the removed ports, which stay as wires
def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equiv: port {port} not found in module {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, args):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.hold:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
        lines.append("constants: {" + pairs + "}")
    if args.reset:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
        lines.append("reset: {" + pairs + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.control_rule == "off":
        lines.append("control_rule: off")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    args = parse_arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    out = out.resolve()
    inputs = out / "in"
    inputs.mkdir(exist_ok=True)
    for name in ("ref.v", "ref.v.boxes", "netlist.v", "report.json", "eqcheck.log"):
        for folder in (out, inputs):
            (folder / name).unlink(missing_ok=True)

    # reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    status = run(command, out / "ref.log")
    if status != 0 or not (inputs / "ref.v").exists():
        print(f"equiv: FAIL, the reference was not written (exit {status}), see {out / 'ref.log'}")
        return 1

    # candidate, a copy without the removed ports
    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"equiv: FAIL, no netlist {netlist}")
        return 1
    (inputs / "netlist.v").write_text(drop_ports(netlist.read_text(), args.top, args.remove_port))

    # check
    write_job(out / "job.yaml", args)
    status = run(["eqcheck", "--config", "job.yaml"], out / "eqcheck.out", cwd=out, timeout=args.wall + 300)
    verdicts = [line.strip() for line in open(out / "eqcheck.out") if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "none"
    print(f"equiv: {args.top} {netlist}")
    print(f"equiv: exit {status}, verdict {verdict}")

    if args.points:
        try:
            diagnosis = json.loads((out / "report.json").read_text()).get("diagnosis") or {}
        except (OSError, ValueError):
            diagnosis = {}
        failing = diagnosis.get("failing") or []
        if status == DIFFERENT and (diagnosis.get("undecided") or len(failing) != diagnosis.get("failing_found")):
            print("equiv: FAIL, the report does not list every point found different")
            return 1
        names = sorted(point["golden"] for point in failing)
        Path(args.points).write_text("".join(f"{name}\n" for name in names))
        print(f"equiv: {len(names)} points found different, listed in {args.points}")

    if args.expect_different:
        if status == DIFFERENT:
            print("equiv: PASS, the broken netlist was found different")
            return 0
        print("equiv: FAIL, the broken netlist was not found different")
        return 1
    if status == EQUIVALENT:
        print("equiv: PASS")
        return 0
    print(f"equiv: FAIL, see {out / 'eqcheck.out'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
