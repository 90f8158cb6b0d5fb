#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : presence and content of one revision's views
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path


def head(path, size=1 << 20):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def gds_top_cells(path):
    # Structure names only, read record by record.
    names = []
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                break
            length = int.from_bytes(header[:2], "big")
            record = header[2]
            if length < 4:
                break
            if record == 0x06:
                names.append(stream.read(length - 4).rstrip(b"\0").decode("latin-1"))
            else:
                stream.seek(length - 4, 1)
    return names


def check_view(path, level, kind):
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    if kind == "gds":
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                return "no GDS header"
        if level not in gds_top_cells(path):
            return f"no structure {level}"
        return None
    if kind == "odb":
        return None
    text = head(path)
    patterns = {
        "def": rf"^DESIGN\s+{level}\s*;",
        "lef": rf"^\s*MACRO\s+{level}\s*$",
        "lib": rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
        "v": rf"^\s*module\s+{level}\b",
        "spef": rf"^\*DESIGN\s+\"?{level}\"?",
        "sdc": r"^\s*create_clock\b",
    }
    if not re.search(patterns[kind], text, re.MULTILINE):
        return f"no match for {patterns[kind]!r} in the first MB"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--modes", action="append", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()
    if len(args.level) != len(args.modes):
        parser.error("give --modes once for every --level")

    failures = 0
    for level, modes in zip(args.level, args.modes):
        if not modes.split():
            print(f"FAIL {level}: no modes")
            failures += 1
        views = [(f"{level}.odb", "odb"), (f"{level}.def", "def"), (f"{level}.gds", "gds"),
                 (f"{level}.lef", "lef"), (f"{level}.v", "v"), (f"{level}.spef", "spef")]
        views += [(f"{level}_{corner}.lib", "lib") for corner in args.corners.split()]
        views += [(f"{level}_{mode}.sdc", "sdc") for mode in modes.split()]
        for name, kind in views:
            path = args.folder / level / name
            problem = check_view(path, level, kind)
            if problem:
                print(f"FAIL {path}: {problem}")
                failures += 1
            else:
                print(f"ok   {path} {path.stat().st_size:>12,d}")

    if failures:
        print(f"check_handoff: {failures} views missing or wrong in {args.folder}")
        return 1
    print(f"check_handoff: every view present in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
