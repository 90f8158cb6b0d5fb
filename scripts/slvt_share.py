#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells at each level and overall
# ============================================================================
"""Counts the SLVT share of standard cells in each level's netlist or DEF."""

import argparse
import os
import sys

import design_files as files


def cells_of(path, top):
    """Master names of the top module's instances, from a DEF or a netlist."""
    if path.endswith((".def", ".def.gz")):
        return [component["master"] for component in files.read_def(path)["components"].values()]
    module = files.top_module(files.read_netlist(path), top)
    return [master for master, _, _ in module.instances]


def count_level(name, path, masters):
    counts = {"cells": 0, "SLVT": 0, "physical": 0, "blocks": {}}
    for master in cells_of(path, name):
        kind = files.kind_of(masters, master)
        if kind == "block":
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
        elif kind == "physical":
            counts["physical"] += 1
        else:
            flavour = files.threshold_of(master)
            if flavour is None:
                raise files.InputError(f"{path}: no threshold flavour in the cell name {master}")
            counts["cells"] += 1
            counts["SLVT"] += flavour == "SLVT"
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its netlist (.v) or DEF (.def); the first is the top")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = files.read_lef(files.platform_lefs(args.platform) + args.lef)
        levels = {}
        for item in args.level:
            name, _, path = item.partition("=")
            if not name or not path:
                raise files.InputError(f"--level {item!r} is not NAME=FILE")
            levels[name] = count_level(name, path, masters)
    except files.InputError as error:
        print(f"slvt_share: FAIL, {error}")
        return 1

    # Overall, each partition counted once for each of its instances
    def expanded(name, seen=()):
        if name in seen:
            raise files.InputError(f"{name} contains itself")
        counts = levels[name]
        cells, slvt = counts["cells"], counts["SLVT"]
        for block, copies in counts["blocks"].items():
            if block in levels:
                inner_cells, inner_slvt = expanded(block, seen + (name,))
                cells += copies * inner_cells
                slvt += copies * inner_slvt
        return cells, slvt

    top = args.level[0].partition("=")[0]
    try:
        total_cells, total_slvt = expanded(top)
    except files.InputError as error:
        print(f"slvt_share: FAIL, {error}")
        return 1

    rows = []
    for name, counts in levels.items():
        rows.append((name, counts["cells"], counts["SLVT"]))
    copies = ", ".join(f"{copies} x {block}" for block, copies in levels[top]["blocks"].items() if block in levels)
    if len(levels) > 1:
        rows.append((f"all ({top}{', ' + copies if copies else ''})", total_cells, total_slvt))

    print(f"{'level':<44} {'cells':>9} {'SLVT':>8} {'share':>7} {'limit':>7}  result")
    failed = 0
    for name, cells, slvt in rows:
        if cells == 0:
            print(f"{name:<44} {cells:>9} {slvt:>8} {'-':>7} {args.max:>6.1f}%  FAIL (no cells)")
            failed += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.max else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:<44} {cells:>9} {slvt:>8} {share:>6.1f}% {args.max:>6.1f}%  {verdict}")
    for name, counts in levels.items():
        if counts["physical"]:
            print(f"note: {counts['physical']} physical-only cells of {name} (taps, fill, decap) are not counted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
