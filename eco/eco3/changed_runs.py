#!/usr/bin/env python3
# ============================================================================
# changed_runs.py : bench runs whose cases a release changes
# ============================================================================
"""Prints each bench run of the design description whose case files differ
between two case folders, one a line, with its blanks written as '@' for make.

    changed_runs.py --design designs/pusch_top.json --old OLD/tests/cases --new NEW/tests/cases
"""
import argparse
import json
import pathlib
import re
import sys

CASE_FILES = ("cmd", "re", "llr")


def case_bytes(folder, test):
    contents = []
    for kind in CASE_FILES:
        path = pathlib.Path(folder) / f"{test}_{kind}.hex"
        if not path.is_file():
            raise FileNotFoundError(f"changed_runs: {path} is missing")
        contents.append(path.read_bytes())
    return contents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    with open(args.design) as f:
        runs = json.load(f)["bench"]["plusargs"]
    changed = []
    for run in runs:
        match = re.search(r"\+test=(\S+)", run)
        if not match:
            print(f"changed_runs: run '{run}' names no test", file=sys.stderr)
            return 1
        test = match.group(1)
        if case_bytes(args.old, test) != case_bytes(args.new, test):
            changed.append(run)
    if not changed:
        print("changed_runs: no run's cases differ", file=sys.stderr)
        return 1
    for run in changed:
        print(run.replace(" ", "@"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
