#!/usr/bin/env python3
"""Pins of a grade top against the 1.0 top of the same revision.

    pins_unmoved.py --old build/pusch_top/final/final.def \
        --new build/grade/out/pusch_top/final/final.def

Passes when both layouts have the same die, the same pins with the same
nets, uses and directions, every signal pin the same shapes on the same
layers (so every edge keeps its pins and their order), and every supply pin
shape the same centre line and length on its layer, whatever its width.
Exit 1 with the differences otherwise.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import design_files as files  # noqa: E402
from pin_compare import read_pins  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")


def centre_line(shape):
    """Layer, centre line and length of a strap shape, whatever its width."""
    layer, x1, y1, x2, y2 = shape
    if y2 - y1 >= x2 - x1:
        return (layer, "x", x1 + x2, y1, y2)
    return (layer, "y", y1 + y2, x1, x2)


def compare(old, new):
    problems = []
    if old["units"] != new["units"]:
        problems.append(f"units {old['units']} became {new['units']}")
    if old["die"] != new["die"]:
        problems.append(f"die {old['die']} became {new['die']}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        problems.append(f"{name} is missing")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        problems.append(f"{name} is new")
    signal = supply = 0
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        a, b = old["pins"][name], new["pins"][name]
        for field in ("net", "use", "direction"):
            if a[field] != b[field]:
                problems.append(f"{name} {field} {a[field]} became {b[field]}")
        if a["use"] in SUPPLY_USES:
            supply += 1
            if sorted(map(centre_line, a["shapes"])) != sorted(map(centre_line, b["shapes"])):
                problems.append(f"supply pin {name}: strap centres or lengths differ")
        else:
            signal += 1
            if a["shapes"] != b["shapes"]:
                problems.append(f"{name}: shapes {a['shapes'][:2]} became {b['shapes'][:2]}")
    return problems, signal, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="DEF of the 1.0 top")
    parser.add_argument("--new", required=True, help="DEF of the grade top")
    args = parser.parse_args()
    try:
        old, new = read_pins(args.old), read_pins(args.new)
    except (files.InputError, OSError) as error:
        print(f"pins_unmoved: FAIL, {error}")
        return 1
    problems, signal, supply = compare(old, new)
    if not signal:
        problems.append("no signal pin to compare")
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(problems) > 20:
        print(f"    and {len(problems) - 20} more")
    if problems:
        print(f"pins_unmoved: FAIL, {len(problems)} differences between {args.old} and {args.new}")
        return 1
    print(f"pins_unmoved: pass, {signal} signal pins unmoved and {supply} supply pins on their "
          f"1.0 centres, {args.new} against {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
