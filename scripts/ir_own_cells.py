#!/usr/bin/env python3
# ============================================================================
# ir_own_cells.py : static drop at a level's own cells
# ============================================================================
"""Worst static IR drop at the cells of a level, hardened blocks left out, from the drop analysis' node voltages."""

import argparse
import csv
import fnmatch
import os
import sys


def worst_drop(path, supply, ground, exclude):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    worst = None
    counted = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise ValueError(f"{path} has no Instance ... Voltage header")
        for row in reader:
            if len(row) != len(header):
                raise ValueError(f"{path}: unparsed line {','.join(row)[:60]!r}")
            instance = row[0].replace("\\", "")
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in exclude):
                continue
            voltage = float(row[-1])
            drop = voltage if ground else supply - voltage
            counted += 1
            if worst is None or drop > worst[0]:
                worst = (drop, instance, row[3], row[4])
    if worst is None:
        raise ValueError(f"{path} holds no node of the level's own cells")
    return worst, counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--max", type=float, required=True, help="highest drop in percent of the supply")
    parser.add_argument("--exclude", action="append", default=[], help="instance pattern of a hardened block")
    args = parser.parse_args()

    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        try:
            (drop, instance, x, y), counted = worst_drop(
                os.path.join(args.ir, f"{net}.voltage.csv"), args.supply, ground, args.exclude)
        except (ValueError, OSError) as error:
            print(f"ir_own_cells: FAIL, {error}")
            return 1
        percent = 100.0 * drop / args.supply
        status = "pass" if percent <= args.max else "FAIL"
        failed |= status == "FAIL"
        print(f"{net}: {percent:.3f}% ({1000 * drop:.2f} mV) at {instance} ({x}, {y}), "
              f"{counted} nodes, limit {args.max}%: {status}")
    print(f"ir_own_cells: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
