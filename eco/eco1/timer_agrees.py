#!/usr/bin/env python3
# ============================================================================
# timer_agrees.py : ECO timer against a sign-off run
# ============================================================================
"""Compares the ECO timer's figures with those of a sign-off run.

Only the hold slack from the port at the named corner is judged; the other
figures are printed beside it. A missing or unreadable file fails.
"""

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"timer_agrees: FAIL, {message}")
    sys.exit(1)


def timer_figures(paths):
    figures = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} cannot be read")
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "figure":
                if len(words) < 4:
                    fail(f"{path}: unparsed line '{line}'")
                figures[(words[1], words[2])] = float(words[3])
    if not figures:
        fail(f"no figure in {' '.join(map(str, paths))}")
    return figures


def signoff_figures(run, mode, corner, port):
    facts = run / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        fail(f"{facts} cannot be read")
    worst = {}
    port_slacks = {"max": [], "min": []}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0
        elif fields[0] == "slack" and len(fields) == 7 and fields[6] == port:
            port_slacks[fields[1]].append(float(fields[4]) * 1000.0)
    if set(worst) != {"max", "min"}:
        fail(f"{facts} holds no worst setup and hold slack")
    figures = {(corner, "setup_worst"): worst["max"], (corner, "hold_worst"): worst["min"]}
    for side, check in (("max", "setup"), ("min", "hold")):
        if port_slacks[side]:
            figures[(corner, f"{check}_{port}")] = min(port_slacks[side])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="label of the top in the output")
    parser.add_argument("--figures", type=Path, nargs="+", required=True, help="the timer's .figures files")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--port", required=True)
    parser.add_argument("--corner", default="FF", help="corner of the judged hold slack")
    parser.add_argument("--limit-ps", type=float, default=2.0)
    args = parser.parse_args()

    timer = timer_figures(args.figures)
    corners = sorted({corner for corner, _ in timer})
    signoff = {}
    for corner in corners:
        signoff.update(signoff_figures(args.signoff, args.mode, corner, args.port))

    judged = (args.corner, f"hold_{args.port}")
    if judged not in timer:
        fail(f"the timer gives no hold slack from {args.port} at {args.corner}")
    if judged not in signoff:
        fail(f"the sign-off run gives no hold slack from {args.port} at {args.corner}")

    print(f"{'top':<18} {'corner':<6} {'figure':<20} {'timer ps':>9} {'sign-off ps':>12} {'difference':>11}")
    for key in sorted(timer):
        if key not in signoff:
            continue
        corner, figure = key
        difference = timer[key] - signoff[key]
        mark = "  judged" if key == judged else ""
        print(f"{args.name:<18} {corner:<6} {figure:<20} {timer[key]:>+9.2f} {signoff[key]:>+12.2f} "
              f"{difference:>+11.2f}{mark}")

    difference = timer[judged] - signoff[judged]
    if abs(difference) > args.limit_ps:
        fail(f"{args.name}: hold from {args.port} at {args.corner} is {timer[judged]:+.2f} ps against "
             f"sign-off's {signoff[judged]:+.2f} ps, {difference:+.2f} ps apart (limit {args.limit_ps} ps)")
    print(f"timer_agrees: pass, {args.name} hold from {args.port} at {args.corner} within "
          f"{args.limit_ps} ps of sign-off ({difference:+.2f} ps)")


if __name__ == "__main__":
    main()
