#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Unreadable(Exception):
    pass


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise Unreadable(f"unparsed component: {' '.join(fields)[:80]}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)}, {len(masters)} read")
    return masters


# one flat module: every statement is a declaration, an assign or an instance
def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    statements = []
    for token in TOKEN.findall(text):
        if token == ";":
            statements.append(statement)
            statement = []
        elif token == "endmodule" and not statement:
            continue
        else:
            statement.append(token)
    if any(token != "endmodule" for token in statement):
        raise Unreadable(f"text after the last statement: {' '.join(statement)[:80]}")
    modules = [tokens[1] for tokens in statements if tokens[0] == "module"]
    if len(modules) != 1:
        raise Unreadable(f"expected one flat module, found {len(modules)}")
    masters = []
    for tokens in statements:
        if tokens[0] in DECLARATIONS:
            continue
        if len(tokens) >= 3 and re.match(r"[A-Za-z_]", tokens[0]) and tokens[2] == "(":
            masters.append(tokens[0])
            continue
        raise Unreadable(f"unparsed statement: {' '.join(tokens)[:80]}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a placed or routed level")
    parser.add_argument("layout", help="DEF or flat Verilog netlist, optionally gzipped")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    path = Path(args.layout)
    kind = "DEF" if ".def" in path.suffixes else "netlist"
    try:
        text = read_text(path)
        masters = def_masters(text) if kind == "DEF" else netlist_masters(text)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"slvt_share: FAIL, {path} can't be read: {error}")
        return 1

    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.search(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            flavours[match.group(1)] += 1
        else:
            others[master] += 1
    counted = sum(flavours.values())
    if counted == 0:
        print(f"slvt_share: FAIL, no standard cells in {path}")
        return 1

    left_out = ", ".join(f"{master} {count}" for master, count in sorted(others.items())) or "none"
    print(f"slvt_share: {path} ({kind})")
    print(f"counted: {counted} standard cells, masters ending in _R, _L or _SL")
    print(f"left out: {physical} tap, fill and decap cells; other instances: {left_out}")
    for flavour in ("R", "L", "SL"):
        print(f"  {flavour:<3}{flavours[flavour]:>8}{100.0 * flavours[flavour] / counted:>8.2f}%")
    share = 100.0 * flavours["SL"] / counted
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"slvt_share: SLVT {flavours['SL']} of {counted} = {share:.2f}%, limit {args.max_percent:.2f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
