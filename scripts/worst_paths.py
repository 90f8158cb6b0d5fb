#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst paths of a sign-off timing report
# ============================================================================
"""Start, end, logic depth, macro share and slack of each path in a timing report."""

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
PORT_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)\s*$")
MACROS = re.compile(r"fakeram|pusch_carrier")


def paths_of(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ValueError(f"path {start} -> {end} has no slack line")
    arrival_part = block.split("data arrival time")[0]
    end_instance = end.rsplit("/", 1)[0]
    launch = None
    start_cell = None
    macro_delay = 0.0
    depth = 0
    for line in arrival_part.splitlines():
        match = CELL_LINE.match(line) or PORT_LINE.match(line)
        if not match:
            continue
        delay, time = float(match.group(2)), float(match.group(3))
        pin, cell = match.group(4), match.group(5)
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if launch is None:
            if instance == start:
                launch, start_cell = time, cell
            continue
        if instance == start:
            if MACROS.search(start_cell):
                macro_delay = delay
            continue
        if instance != end_instance and cell not in ("in", "out"):
            depth += 1
    if launch is None:
        raise ValueError(f"path {start} -> {end}: the startpoint is not in its arrival")
    arrival = float(re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M).group(1))
    span = arrival - (launch or 0.0)
    share = macro_delay / span if span > 0 else 0.0
    return start, end, depth, share, float(slack.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of the sign-off timing check")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            text = handle.read()
        rows = sorted((summary(block) for block in paths_of(text)), key=lambda row: row[4])[:args.count]
    except (OSError, ValueError, AttributeError) as error:
        print(f"worst_paths: FAIL, {error}")
        return 1
    if not rows:
        print(f"worst_paths: FAIL, no path in {args.report}")
        return 1
    print(f"{'start':<58} {'end':<58} {'depth':>5} {'macro':>6} {'slack ps':>9}")
    for start, end, depth, share, slack in rows:
        macro = f"{100 * share:.0f}%" if share else "-"
        print(f"{start:<58} {end:<58} {depth:>5} {macro:>6} {1000 * slack:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
