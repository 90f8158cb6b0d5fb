#!/usr/bin/env python3
# ============================================================================
# new_runs.py : bench runs that a release adds
# ============================================================================
"""Prints each bench run of the new design description that the old one lacks,
one a line, with its blanks written as '@' for make.

    new_runs.py --old designs/pusch_top.json --new COPY/designs/pusch_top.json
"""
import argparse
import json
import sys


def runs(path):
    with open(path) as f:
        return json.load(f)["bench"]["plusargs"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    old = set(runs(args.old))
    added = [run for run in runs(args.new) if run not in old]
    if not added:
        print("new_runs: the new description adds no run", file=sys.stderr)
        return 1
    for run in added:
        print(run.replace(" ", "@"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
