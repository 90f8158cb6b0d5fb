#!/usr/bin/env python3
# ============================================================================
# channel_use.py : routed track use and cells in the top's column channels
# ============================================================================
"""Share of upright tracks that routed wires take in each column channel of
the top, beside the partitions, and the cells placed there."""

import argparse
import collections
import re
import sys

PITCHES = {"M3": 36, "M5": 48, "M7": 64, "M9": 80}


def lef_size(path, macro):
    text = open(path).read()
    block = text[text.index(f"MACRO {macro}"):]
    match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", block)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition", default="pusch_carrier")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = lef_size(args.lef, args.partition)
    width, height = round(width * units), round(height * units)
    places = re.findall(rf"- \S+ {args.partition} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    if not places:
        print(f"channel_use: FAIL, no {args.partition} placed in {args.def_file}")
        return 1
    columns = sorted({int(x) for x, _ in places})
    rows = sorted({int(y) for _, y in places})
    edges = [int(die.group(1))] + [x for column in columns for x in (column, column + width)] + [int(die.group(3))]
    names = ["west"] + [f"between {index} and {index + 1}" for index in range(len(columns) - 1)] + ["east"]
    channels = [(name, edges[2 * index], edges[2 * index + 1]) for index, name in enumerate(names)]
    spans = [(row, row + height) for row in rows]

    # Upright wires beside the partitions
    used = collections.defaultdict(float)
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segment = re.compile(r"(?:ROUTED|NEW) (M\d)\s+\( (\d+) (\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)")
    for match in segment.finditer(nets):
        layer = match.group(1)
        if layer not in PITCHES:
            continue
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        if x1 != x2:
            continue
        for name, left, right in channels:
            if left <= x1 <= right:
                for low, high in spans:
                    overlap = min(max(y1, y2), high) - max(min(y1, y2), low)
                    if overlap > 0:
                        used[(name, layer)] += overlap

    # Cells beside the partitions
    cells = collections.Counter()
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"- \S+ (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        master, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if master == args.partition or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        for name, left, right in channels:
            if left <= x < right and any(low <= y < high for low, high in spans):
                cells[name] += 1

    print(f"{'channel':<16} {'width um':>9} {'track use':>10} {'M3':>7} {'M5':>7} {'M7':>7} {'cells':>7}")
    for name, left, right in channels:
        capacity = {layer: (right - left) // pitch * len(spans) * height for layer, pitch in PITCHES.items()}
        total = sum(capacity.values())
        share = 100 * sum(used[(name, layer)] for layer in PITCHES) / total if total else 0.0
        per_layer = [100 * used[(name, layer)] / capacity[layer] if capacity[layer] else 0.0 for layer in ("M3", "M5", "M7")]
        print(f"{name:<16} {(right - left) / units:>9.3f} {share:>9.1f}% "
              + " ".join(f"{value:>6.1f}%" for value in per_layer) + f" {cells[name]:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
