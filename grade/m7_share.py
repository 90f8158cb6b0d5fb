#!/usr/bin/env python3
"""Share of a top's IR drop that lies in its M7 grid.

    m7_share.py --fed build/signoff/pusch_top-narrow-1200 \
        --ideal build/checks/grade/m7/pusch_top-narrow-1200 --max 0.82

Reads the drop of each rail from the ir check of two sign-off runs of the
same layout: one fed at the SoC's crossings, one with every M7 strap an
ideal source. The difference is the drop along the M7 grid. Exit 1 where a
rail's share is above --max, or where a run, its ir check or a rail's figure
is missing.
"""
import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^(-?\d+(?:\.\d+)?) %")


def rail_drops(folder):
    path = Path(folder) / "report.json"
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path} has no ir check that ran")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        text = re.sub(r"^fail drop/\w+: ", "", item["text"])
        match = DROP.match(text)
        if not match:
            raise ValueError(f"{path}: unparsed ir item {item['name']}: {item['text']!r}")
        drops[item["name"][5:]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check gives no rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fed", required=True, help="run folder fed at the SoC's crossings")
    parser.add_argument("--ideal", required=True, help="run folder with every M7 strap a source")
    parser.add_argument("--max", type=float, required=True, help="highest M7 share in percent")
    args = parser.parse_args()
    try:
        fed, ideal = rail_drops(args.fed), rail_drops(args.ideal)
    except (OSError, ValueError, KeyError) as error:
        print(f"m7_share: FAIL, {error}")
        return 1
    if set(fed) != set(ideal):
        print(f"m7_share: FAIL, rails {sorted(fed)} against {sorted(ideal)}")
        return 1
    failed = []
    print(f"{'rail':6} {'fed %':>8} {'ideal %':>8} {'M7 %':>8}")
    for rail in sorted(fed):
        share = fed[rail] - ideal[rail]
        print(f"{rail:6} {fed[rail]:8.4f} {ideal[rail]:8.4f} {share:8.4f}")
        if share > args.max:
            failed.append(f"{rail} {share:.4f}%")
    if failed:
        print(f"m7_share: FAIL, M7 share above {args.max}%: {', '.join(failed)}")
        return 1
    print(f"m7_share: pass, every rail's M7 share is at most {args.max}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
