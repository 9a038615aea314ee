#!/usr/bin/env python3
"""Canonical listing of a block abstract's outline, pins and obstructions."""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SHOWN_DIFFERENCES = 10


class Unreadable(Exception):
    pass


def decimal(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{text!r} is not a number") from None


# 96.12 and 96.120 give the same text
def number(value):
    return format(value.normalize(), "f")


# lower left corner first, whichever pair the file gives first
def rectangle(fields):
    if len(fields) != 6 or fields[5] != ";":
        raise Unreadable("a RECT needs four coordinates")
    x1, y1, x2, y2 = (decimal(field) for field in fields[1:5])
    return tuple(number(corner) for corner in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def statement(fields):
    return " ".join([fields[0].lower()] + fields[1:-1])


def natural_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


def shape_key(shape):
    layer, corners = shape
    return layer, [Decimal(corner) for corner in corners]


# line by line, one statement a line, as the layout tool writes abstracts
def read_lef(path):
    macro = None
    statements = []
    size = None
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    closed = False
    with open(path) as handle:
        lines = handle.readlines()
    for line_number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        keyword = fields[0]
        try:
            if macro is None or closed:
                if keyword == "MACRO":
                    if macro is not None:
                        raise Unreadable(f"a second MACRO {' '.join(fields[1:])} after {macro}")
                    if len(fields) != 2:
                        raise Unreadable("MACRO needs one name")
                    macro = fields[1]
                continue

            if shapes is not None:
                if keyword == "END" and len(fields) == 1:
                    shapes = None
                    layer = None
                elif keyword == "LAYER" and len(fields) == 3 and fields[2] == ";":
                    layer = fields[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise Unreadable("RECT before any LAYER")
                    shapes.append((layer, rectangle(fields)))
                else:
                    raise Unreadable(f"unparsed line in {'OBS' if pin is None else 'PIN ' + pin}")
            elif pin is not None:
                if keyword == "END" and len(fields) == 2:
                    if fields[1] != pin:
                        raise Unreadable(f"END {fields[1]} inside PIN {pin}")
                    if not pins[pin]["shapes"]:
                        raise Unreadable(f"PIN {pin} has no shapes")
                    pin = None
                elif keyword == "PORT" and len(fields) == 1:
                    shapes = pins[pin]["shapes"]
                elif keyword in PIN_STATEMENTS and len(fields) > 2 and fields[-1] == ";":
                    pins[pin]["statements"].append(statement(fields))
                else:
                    raise Unreadable(f"unparsed line in PIN {pin}")
            elif keyword == "PIN" and len(fields) == 2:
                pin = fields[1]
                if pin in pins:
                    raise Unreadable(f"PIN {pin} appears twice")
                pins[pin] = {"statements": [], "shapes": []}
            elif keyword == "OBS" and len(fields) == 1:
                shapes = obstructions
            elif keyword == "SIZE" and len(fields) == 5 and fields[2] == "BY" and fields[4] == ";":
                size = f"{number(decimal(fields[1]))} {number(decimal(fields[3]))}"
            elif keyword in MACRO_STATEMENTS and len(fields) > 2 and fields[-1] == ";":
                statements.append(statement(fields))
            elif keyword == "END" and len(fields) == 2 and fields[1] == macro:
                closed = True
            else:
                raise Unreadable(f"unparsed line in MACRO {macro}")
        except Unreadable as error:
            raise Unreadable(f"{path}:{line_number}: {error}: {line.strip()}") from None

    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if not closed:
        raise Unreadable(f"{path}: MACRO {macro} has no END")
    if size is None:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")

    listing = [f"macro {macro}"]
    listing += sorted(statements)
    listing.append(f"size {size}")
    for name in sorted(pins, key=natural_key):
        listing.append(" ".join(["pin", name] + sorted(pins[name]["statements"])))
        for layer, corners in sorted(pins[name]["shapes"], key=shape_key):
            listing.append(f"pin {name} {layer} {' '.join(corners)}")
    for layer, corners in sorted(obstructions, key=shape_key):
        listing.append(f"obs {layer} {' '.join(corners)}")
    return listing


def read_listing(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def summary(listing):
    pins = len({line.split()[1] for line in listing if line.startswith("pin ")})
    obstructions = sum(1 for line in listing if line.startswith("obs "))
    return f"{pins} pins, {obstructions} obstruction rects"


def compare(listing, source, reference, reference_path):
    missing = Counter(reference) - Counter(listing)
    added = Counter(listing) - Counter(reference)
    if not missing and not added:
        print(f"PASS  {source} matches {reference_path}: {summary(listing)}")
        return 0

    # differences in the order of the listings, so a moved pin shows as a pair
    order = {line: index for index, line in enumerate(reference)}
    order.update({line: index + 0.5 for index, line in enumerate(listing) if line not in order})
    differences = sorted([("-", line) for line in missing.elements()] + [("+", line) for line in added.elements()],
                         key=lambda item: (order[item[1]], item[0]))
    print(f"FAIL  {source} differs from {reference_path} in {len(differences)} lines "
          f"(- only in {reference_path}, + only in {source})")
    for sign, line in differences[:SHOWN_DIFFERENCES]:
        print(f"  {sign} {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"  and {len(differences) - SHOWN_DIFFERENCES} more")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", help="abstract LEF to list")
    parser.add_argument("--listing", help="an earlier listing to read in place of a LEF")
    parser.add_argument("--compare", metavar="LISTING", help="committed listing that the abstract must match")
    parser.add_argument("--release", help="release of the abstract, for the listing's first line")
    parser.add_argument("--commit", help="commit that built the abstract, for the listing's first line")
    parser.add_argument("-o", "--output", help="file to write the listing to")
    args = parser.parse_args()
    if (args.lef is None) == (args.listing is None):
        parser.error("give either a LEF or --listing")
    if bool(args.release) != bool(args.commit):
        parser.error("--release and --commit go together")
    if args.release and not args.lef:
        parser.error("--release needs a LEF")

    try:
        listing = read_lef(args.lef) if args.lef else read_listing(args.listing)
        reference = read_listing(args.compare) if args.compare else None
    except (Unreadable, OSError) as error:
        print(f"abstract_listing: {error}", file=sys.stderr)
        return 2

    if args.compare:
        return compare(listing, args.lef or args.listing, reference, args.compare)

    text = "\n".join(listing) + "\n"
    if args.release:
        command = f"scripts/abstract_listing.py {args.lef} --release {args.release} --commit {args.commit}"
        if args.output:
            command += f" -o {args.output}"
        text = (f"# generated by scripts/abstract_listing.py from the release {args.release} abstract "
                f"(commit {args.commit}, make partition-views); regenerate with make partition-views "
                f"at that commit, then {command}\n" + text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
