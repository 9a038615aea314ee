#!/usr/bin/env python3
import argparse
import re
import sys


def names(path, section):
    found = set()
    inside = False
    for line in open(path):
        if line.startswith(f"{section} "):
            inside = True
            continue
        if line.startswith(f"END {section}"):
            return found
        if inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                found.add(match.group(1).replace("\\", ""))
    raise SystemExit(f"net names: FAIL, no {section} section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    components = names(args.def_file, "COMPONENTS")
    nets = names(args.def_file, "NETS")
    shared = sorted(components & nets)
    for name in shared[:20]:
        print(f"net names: FAIL, the net {name} has the name of a cell")
    if shared:
        print(f"net names: FAIL, {len(shared)} nets share a cell's name")
        return 1
    print(f"net names: PASS, {len(nets)} nets and {len(components)} cells, no name shared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
