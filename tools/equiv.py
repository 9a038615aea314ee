#!/usr/bin/env python3
import argparse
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
    parser.add_argument("--merge-gate-copies", action="store_true",
                        help="fold each copy NAME_N of a clock gate NAME back onto it first")
    parser.add_argument("--spares", action="store_true",
                        help="leave out the spare flops that no patch uses, which the RTL lacks")
    parser.add_argument("--patch-registers", default="",
                        help="file of INSTANCE NAME lines: spare flops that a patch uses, named as the RTL's registers")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE reset inputs")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--wall", type=int, required=True, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-different", action="store_true",
                        help="pass only when the check finds a difference")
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


# A copy of a clock gate is folded back onto its original when each of its clock, enable and
# test enable pins reaches the same net as the original's through buffers alone. The copy's
# output net is then driven by the original's, so the checker sees one gate, as in the RTL.
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def merge_gate_copies(text):
    cells = {}
    buffer_input = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name.lstrip("\\")] = (master, pins, match.span())
        if master.startswith("BUF") and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]

    def root(net):
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        return net

    removals = []
    assigns = []
    for name, (master, pins, span) in cells.items():
        found = re.fullmatch(r"(.+)_(\d+)", name)
        if not master.startswith("ICG") or not found or found.group(1) not in cells:
            continue
        original_master, original_pins, _ = cells[found.group(1)]
        if not original_master.startswith("ICG"):
            continue
        for pin in ("CLK", "ENA", "SE"):
            if root(pins[pin]) != root(original_pins[pin]):
                raise SystemExit(f"equiv: {name} is no copy of {found.group(1)}: its {pin} reaches "
                                 f"{root(pins[pin])}, the original's {root(original_pins[pin])}")
        removals.append(span)
        assigns.append(f"  assign {pins['GCLK']} = {original_pins['GCLK']};\n")
    for start, end in sorted(removals, reverse=True):
        text = text[:start] + text[end:]
    if assigns:
        at = text.rindex("endmodule")
        text = text[:at] + "".join(assigns) + text[at:]
    return text, len(assigns)


# An unused spare flop is a register that the RTL lacks. It is taken out, and the scan link that
# it drove, read only with scan_en high, is tied low. A used one takes its RTL register's name.
def drop_spares(text, used):
    removals = []
    assigns = []
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if not re.fullmatch(r"spare_\d+_sdfhx\d+_\d+", name) or name in used:
            continue
        pins = dict(PIN.findall(body))
        removals.append(match.span())
        if pins.get("QN"):
            assigns.append(f"  assign {pins['QN']} = 1'b0;\n")
    for start, end in sorted(removals, reverse=True):
        text = text[:start] + text[end:]
    at = text.rindex("endmodule")
    return text[:at] + "".join(assigns) + text[at:], len(removals)


def rename_registers(text, names):
    for instance, name in names.items():
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda found: found.group(1) + "\\" + name + " " + found.group(2), text)
        if count != 1:
            raise SystemExit(f"equiv: patch register {instance} found {count} times")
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
    text = drop_ports(netlist.read_text(), args.top, args.remove_port)
    if args.merge_gate_copies:
        text, merged = merge_gate_copies(text)
        print(f"equiv: {merged} copies of clock gates folded onto their originals")
        if not merged:
            print("equiv: FAIL, no copy of a clock gate to fold")
            return 1
    names = {}
    if args.patch_registers:
        for line in open(args.patch_registers):
            if line.split():
                instance, name = line.split()
                names[instance] = name
        text = rename_registers(text, names)
        print(f"equiv: {len(names)} spare flops named as the patched RTL's registers")
    if args.spares:
        text, dropped = drop_spares(text, set(names))
        print(f"equiv: {dropped} unused spare flops left out")
        if not dropped:
            print("equiv: FAIL, no spare flop to leave out")
            return 1
    (inputs / "netlist.v").write_text(text)

    # check
    write_job(out / "job.yaml", args)
    status = run(["eqcheck", "--config", "job.yaml"], out / "eqcheck.out", cwd=out, timeout=args.wall + 300)
    verdicts = [line.strip() for line in open(out / "eqcheck.out") if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "none"
    print(f"equiv: {args.top} {netlist}")
    print(f"equiv: exit {status}, verdict {verdict}")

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
