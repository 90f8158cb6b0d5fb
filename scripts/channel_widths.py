#!/usr/bin/env python3
# ============================================================================
# channel_widths.py : channel widths of the top from its DEF
# ============================================================================
"""Widths of the channels between partitions and along the die edges."""

import argparse
import os
import sys

import design_files as files


def rows_of(boxes):
    """Partitions grouped into rows of overlapping height, south to north."""
    rows = []
    for name, box in sorted(boxes.items(), key=lambda item: (item[1][1], item[1][0])):
        for row in rows:
            if box[1] < row["top"] and row["bottom"] < box[3]:
                row["members"].append(name)
                row["bottom"] = min(row["bottom"], box[1])
                row["top"] = max(row["top"], box[3])
                break
        else:
            rows.append({"bottom": box[1], "top": box[3], "members": [name]})
    for row in rows:
        row["members"].sort(key=lambda name: boxes[name][0])
    return rows


def channels(die, boxes):
    """(channel, place, width in database units) for every gap."""
    gaps = []
    rows = rows_of(boxes)
    for index, row in enumerate(rows):
        members = row["members"]
        gaps.append((f"row {index} west edge", members[0], boxes[members[0]][0] - die[0]))
        for west, east in zip(members, members[1:]):
            gaps.append((f"row {index} between columns", f"{west} | {east}", boxes[east][0] - boxes[west][2]))
        gaps.append((f"row {index} east edge", members[-1], die[2] - boxes[members[-1]][2]))

    # Horizontal channels, for each partition against the one above it
    for name, box in boxes.items():
        above = [other for other, upper in boxes.items()
                 if other != name and upper[1] >= box[3] and upper[0] < box[2] and box[0] < upper[2]]
        below = [other for other, lower in boxes.items()
                 if other != name and lower[3] <= box[1] and lower[0] < box[2] and box[0] < lower[2]]
        if above:
            nearest = min(above, key=lambda other: boxes[other][1])
            gaps.append(("between rows", f"{name} | {nearest}", boxes[nearest][1] - box[3]))
        else:
            gaps.append(("north edge", name, die[3] - box[3]))
        if not below:
            gaps.append(("south edge", name, box[1] - die[1]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top")
    parser.add_argument("--partition", action="append", required=True, help="master name of a partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--max", type=float, required=True, help="widest channel in um")
    parser.add_argument("--count", type=int, help="number of partition instances expected")
    args = parser.parse_args()

    try:
        masters = files.read_lef(files.platform_lefs(args.platform) + args.lef)
        design = files.read_def(args.def_file)
        for partition in args.partition:
            if partition not in masters:
                raise files.InputError(f"no LEF has the partition {partition}")
        boxes = {name: files.placed_box(design, masters, name)
                 for name, component in design["components"].items() if component["master"] in args.partition}
    except files.InputError as error:
        print(f"channel_widths: FAIL, {error}")
        return 1
    if not boxes:
        print(f"channel_widths: FAIL, {args.def_file} places no {' or '.join(args.partition)}")
        return 1
    if args.count is not None and len(boxes) != args.count:
        print(f"channel_widths: FAIL, {len(boxes)} partitions where {args.count} are expected")
        return 1

    units = design["units"]
    gaps = channels(design["die"], boxes)
    grouped = {}
    for channel, place, width in gaps:
        grouped.setdefault(channel, []).append((width, place))

    print(f"{'channel':<28} {'count':>5} {'narrowest':>10} {'widest':>10}  result")
    failed = []
    for channel, widths in grouped.items():
        narrowest, widest = min(widths), max(widths)
        bad = [(width, place) for width, place in widths if width < 0 or width > args.max * units + 0.5]
        failed.extend((channel, width, place) for width, place in bad)
        print(f"{channel:<28} {len(widths):>5} {narrowest[0] / units:>9.3f}  {widest[0] / units:>9.3f}   "
              f"{'FAIL' if bad else 'pass'}")
    print(f"{len(boxes)} partitions, die {(design['die'][2] - design['die'][0]) / units:.3f} x "
          f"{(design['die'][3] - design['die'][1]) / units:.3f} um, limit {args.max:.1f} um")
    for channel, width, place in failed[:12]:
        problem = "overlap" if width < 0 else "too wide"
        print(f"  {channel}: {place} {width / units:.3f} um ({problem})")
    print(f"channel_widths: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
