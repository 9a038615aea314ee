#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise Fault(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


# every view of each level, and nothing else in its folder
def views(root, levels):
    found = []
    for level, names in levels:
        folder = root / level
        expected = {folder / name for name in names}
        for path in sorted(expected):
            if not path.is_file() or path.stat().st_size == 0:
                raise Fault(f"missing or empty {path}")
        present = {path for path in folder.iterdir()} if folder.is_dir() else set()
        unexpected = sorted(present - expected)
        if unexpected:
            raise Fault(f"{unexpected[0]} is no view of {level}")
        found.extend(sorted(expected))
    return found


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with their checksums and the commit.")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "VIEW"))
    args = parser.parse_args()

    try:
        levels = [(words[0], words[1:]) for words in args.level]
        if any(not names for _, names in levels):
            raise Fault("a level without views")
        paths = views(args.root, levels)
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except Fault as fault:
        print(f"handoff_manifest: FAIL, {fault}", file=sys.stderr)
        return 1

    state = f"uncommitted changes in {len(changes)} paths" if changes else "clean"
    lines = [f"# release {args.release}", f"# commit {commit}", f"# tree {state}"]
    lines += [f"{sha256(path)}  {path.relative_to(args.root)}" for path in paths]
    text = "\n".join(lines) + "\n"

    # the file is rewritten only when it changes
    if not args.out.exists() or args.out.read_text() != text:
        args.out.write_text(text)
    print(f"handoff_manifest: release {args.release}, {len(paths)} views of commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
