#!/usr/bin/env python3
"""Signal pin shapes of a layout, for the grade top to take over.

    pins_file.py --def build/pusch_top/final/final.def --out PINS.txt

Writes the die and one Tcl list a shape (name, edge, layer, box in
database units), the form that eco/pins_from_base.tcl reads. Exit 1 where a
pin has no shape or lies on no single edge.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import design_files as files  # noqa: E402
from pin_compare import read_pins  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")


def tcl_word(text):
    return "{" + text + "}" if any(c in text for c in " []{}$\\;\"") else text


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y1 == die[1]:
        return "south"
    if y2 == die[3]:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        design = read_pins(args.def_file)
    except (files.InputError, OSError) as error:
        print(f"pins_file: FAIL, {error}")
        return 1
    die = design["die"]
    lines = [f"# die {die[0]} {die[1]} {die[2]} {die[3]}"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            print(f"pins_file: FAIL, pin {name} has no shape")
            return 1
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            edge = edge_of((x1, y1, x2, y2), die)
            if edge is None:
                print(f"pins_file: FAIL, pin {name} is on no edge")
                return 1
            lines.append(" ".join([tcl_word(name), edge, layer, str(x1), str(y1), str(x2), str(y2)]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins_file: {len(lines) - 1} shapes of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
