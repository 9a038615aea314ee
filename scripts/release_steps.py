#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

SIGNOFF_VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


@dataclass
class Step:
    name: str
    needs: list
    command: str
    rows: list = field(default_factory=list)
    verdict: str = ""
    note: str = ""


def read_steps(text):
    steps = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ValueError(f"step line {number} needs a name, the steps it needs and a command: {line}")
        name, needs, command = fields
        needs = [] if needs == "-" else needs.split(",")
        if name in steps:
            raise ValueError(f"step {name} is listed twice")
        for need in needs:
            if need not in steps:
                raise ValueError(f"step {name} needs {need}, which is not an earlier step")
        steps[name] = Step(name, needs, command)
    if not steps:
        raise ValueError("the step list is empty")
    return list(steps.values())


# Rows keyed NAME:CHECK belong to the sign-off command, which judges them itself.
def read_rows(paths):
    rows = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key = line.split()[0]
            if ":" not in key:
                rows.append((path, key))
    return rows


def covers(key, name):
    return fnmatch.fnmatchcase(name, key.split("/", 1)[0])


def run(command, log):
    started = time.monotonic()
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, stdin=subprocess.DEVNULL, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    return status, f"{seconds:.0f} s" if seconds < 120 else f"{seconds / 60:.0f} min"


def judge_signoff(log, status, outcome):
    lines = log.read_text(errors="replace").splitlines()
    found = [match.group(0) for match in map(SIGNOFF_VERDICT.match, lines) if match]
    line = found[-1] if found else "no SIGNOFF line"
    if status == 0 and line in ("SIGNOFF PASS", "SIGNOFF OPEN"):
        return line.split()[1], f"{line}, {outcome}"
    if status == 0:
        outcome = f"{outcome}, log {log}"
    return "FAIL", f"{line}, {outcome}"


def judge_own(rows, status, outcome):
    listed = " and ".join(rows)
    if status == 0 and rows:
        return "FAIL", f"passed, yet listed as {listed}"
    if status == 0:
        return "PASS", outcome
    if rows:
        return "OPEN", f"listed as {listed}, {outcome}"
    return "FAIL", outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", nargs="*", default=[])
    parser.add_argument("--signoff", nargs="*", default=[])
    args = parser.parse_args()

    try:
        steps = read_steps(os.environ.get("RELEASE_STEPS", ""))
        rows = read_rows(args.pending)
        unknown = sorted(set(args.signoff) - {step.name for step in steps})
        if unknown:
            raise ValueError(f"no step named {', '.join(unknown)}")
    except (OSError, ValueError) as error:
        print(f"release: {error}")
        print("RELEASE ERROR")
        return 2

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.log"):
        old.unlink()
    (args.out / "steps.txt").write_text(
        "".join(f"{step.name} {','.join(step.needs) or '-'} {step.command}\n" for step in steps))
    verdicts = open(args.out / "verdicts.txt", "w")
    width = max(len(step.name) for step in steps) + 2

    def report(line):
        print(line, flush=True)
        verdicts.write(line + "\n")
        verdicts.flush()

    # steps in order
    failed = set()
    for step in steps:
        log = args.out / f"{step.name}.log"
        blocked = [need for need in step.needs if need in failed]
        if blocked:
            status, outcome = 1, f"not run, {' and '.join(blocked)} failed"
            log.write_text(outcome + "\n")
        else:
            status, elapsed = run(step.command, log)
            outcome = elapsed if status == 0 else f"exit {status} after {elapsed}, log {log}"
        if status != 0:
            failed.add(step.name)

        if step.name in args.signoff and not blocked:
            step.verdict, step.note = judge_signoff(log, status, outcome)
        elif step.name in args.signoff:
            step.verdict, step.note = "FAIL", outcome
        else:
            step.rows = [key for _, key in rows if covers(key, step.name)]
            step.verdict, step.note = judge_own(step.rows, status, outcome)
        report(f"{step.name:<{width}}{step.verdict:<6}{step.note}")

    # summary
    counts = {verdict: sum(step.verdict == verdict for step in steps) for verdict in ("PASS", "OPEN", "FAIL")}
    report(f"summary: {len(steps)} steps, {counts['PASS']} PASS, {counts['OPEN']} OPEN, {counts['FAIL']} FAIL")
    own = [step.name for step in steps if step.name not in args.signoff]
    stray = [(path, key) for path, key in rows if not any(covers(key, name) for name in own)]
    for path, key in stray:
        report(f"row {key} of {path} matches no own step")
    for verdict, label in (("OPEN", "open"), ("FAIL", "failed")):
        names = [step.name for step in steps if step.verdict == verdict]
        if names:
            report(f"{label}: {', '.join(names)}")
    if counts["FAIL"] or stray:
        report("RELEASE FAIL")
        return 1
    report("RELEASE OPEN" if counts["OPEN"] else "RELEASE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
