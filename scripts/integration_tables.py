#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : outline, pin and clock tables of one revision
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

LEVELS = ("pusch_carrier", "pusch_top")
EDGES = ("north", "east", "south", "west")
CORNERS = ("SS", "TT", "FF")
CLOCK_SLEW_PS = 20.0

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Die box and pins, reading no further than the PINS section."""
    units, die, pins = None, None, []
    pin, in_pins = None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": words[1], "special": "SPECIAL" in words, "shapes": [], "place": None,
                       "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""}
                pins.append(pin)
            elif in_pins and pin and words[:2] == ["+", "LAYER"]:
                x0, y0, x1, y1 = (float(words[index]) for index in (4, 5, 8, 9))
                pin["shapes"].append((words[2], x0, y0, x1, y1))
            elif in_pins and pin and words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[3]), float(words[4]), words[6])
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the pins")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins:
        if pin["place"] is None:
            raise ValueError(f"{path}: pin {pin['name']} is not placed")
        x, y, orient = pin["place"]
        if orient != "N":
            raise ValueError(f"{path}: pin {pin['name']} has orientation {orient}")
        pin["shapes"] = [(layer, (x + x0) * scale, (y + y0) * scale, (x + x1) * scale, (y + y1) * scale)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(gaps, key=gaps.get)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_label(name, indices):
    if not indices:
        return name
    low, high = min(indices), max(indices)
    if len(indices) == high - low + 1:
        return f"{name}[{high}:{low}]"
    return f"{name}[{len(indices)} bits]"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def clock_tree_delays(path):
    """{clock: {'min': ps, 'max': ps}} of the rising edge, at CLOCK_SLEW_PS."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    delays = {}
    pin_pattern = r'pin\("(\w+)"\)\s*\{'
    for match in re.finditer(pin_pattern, text):
        start = match.end()
        following = re.search(pin_pattern, text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{{"
                            r'\s*values\("([^"]*)"\)', body)
            if not arc:
                continue
            values = [float(value) for value in arc.group(2).split(",")]
            index = templates.get(arc.group(1), [0.0])
            delays.setdefault(match.group(1), {})[kind] = interpolate(index, values, CLOCK_SLEW_PS)
    return delays


def interpolate(index, values, at):
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= at <= index[low + 1]:
            share = (at - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError(f"transition {at} ps lies outside {index}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def sentence(text):
    return textwrap.wrap(text, 79) + [""]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def outline_block(revision, dies):
    rows = []
    for level, die in dies.items():
        width, height = die[2] - die[0], die[3] - die[1]
        rows.append((f"``{level}``", f"{width:.3f}", f"{height:.3f}", f"{width * height:,.0f}",
                     f"{width / height:.3f}:1"))
    return sentence(f"The following table gives the die of each level in the {revision} revision, "
                    "from the final DEF.") + \
        rst_table(("Level", "Width (um)", "Height (um)", "Area (um2)", "Aspect"), rows)


def pin_block(revision, level, die, pins):
    groups = defaultdict(lambda: {"indices": [], "layers": set(), "spans": [], "direction": ""})
    for pin in pins:
        if pin["special"]:
            continue
        name = bus_name(pin["name"])
        index = re.search(r"\[(\d+)\]$", pin["name"])
        for shape in pin["shapes"]:
            edge = edge_of(shape, die)
            group = groups[(edge, name)]
            group["direction"] = pin["direction"].lower()
            group["layers"].add(shape[0])
            along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
            group["spans"].append(along)
        if index:
            for edge_name in {edge_of(shape, die) for shape in pin["shapes"]}:
                groups[(edge_name, name)]["indices"].append(int(index.group(1)))
    rows = []
    for edge in EDGES:
        entries = [(min(group["spans"]), name, group) for (side, name), group in groups.items() if side == edge]
        for start, name, group in sorted(entries):
            rows.append((edge, f"``{bus_label(name, group['indices'])}``", group["direction"],
                         len(group["spans"]), " ".join(sorted(group["layers"])),
                         f"{start:.3f}", f"{max(group['spans']):.3f}"))
    count = sum(1 for pin in pins if not pin["special"])
    return sentence(f"The following table gives the {count:,} signal pins of ``{level}`` in the {revision} "
                    "revision by edge, from the final DEF. Positions are pin centres along the edge, "
                    "measured from the south-west corner of the die.") + \
        rst_table(("Edge", "Pins", "Direction", "Count", "Layer", "From (um)", "To (um)"), rows)


def supply_block(revision, supplies):
    rows = []
    for level, pins in supplies.items():
        for pin in pins:
            if not pin["special"]:
                continue
            layers = sorted({shape[0] for shape in pin["shapes"]})
            widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin["shapes"]})
            vertical = [shape for shape in pin["shapes"] if shape[4] - shape[2] > shape[3] - shape[1]]
            centres = sorted((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2
                             for shape in pin["shapes"])
            pitches = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
            rows.append((f"``{level}``", pin["name"], " ".join(layers), "vertical" if vertical else "horizontal",
                         len(pin["shapes"]), " ".join(f"{width:g}" for width in widths),
                         " ".join(f"{pitch:g}" for pitch in pitches) or "-"))
    return sentence(f"The following table gives the supply pins of both levels in the {revision} revision, "
                    "from the final DEF. Pitch is the distance between neighbouring straps of one net.") + \
        rst_table(("Level", "Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)"), rows)


def insertion_block(revision, views):
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            for clock, delays in clock_tree_delays(views / level / f"{level}_{corner}.lib").items():
                rows.append((f"``{level}``", clock, corner, f"{delays['min']:.1f}", f"{delays['max']:.1f}"))
    if not rows:
        raise ValueError(f"no clock tree arcs in the views under {views}")
    return sentence(f"The following table gives the clock insertion delay that each Liberty view of the "
                    f"{revision} revision carries, for a rising edge at an input transition of "
                    f"{CLOCK_SLEW_PS:g} ps. Every figure is an estimate, because the SRAM clock pins load "
                    "the tree with their typical view at every corner, and the figures of ``pusch_top`` "
                    "also rest on the partition's timing views.") + \
        rst_table(("Level", "Clock", "Corner", "Min (ps)", "Max (ps)"), rows)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def replace_block(text, key, lines):
    begin = f".. generated {key}\n"
    end = ".. end generated\n"
    start = text.find(begin)
    if start < 0:
        raise ValueError(f"no block '{begin.strip()}' in the document")
    stop = text.find(end, start)
    if stop < 0:
        raise ValueError(f"block '{begin.strip()}' has no end")
    return text[:start] + begin + "\n" + "\n".join(lines) + "\n\n" + text[stop:]


def revision_name(revision):
    return {"narrow": "narrowed"}.get(revision, revision)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="LEVEL=FINAL_DEF, once for each level")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of the revision")
    args = parser.parse_args()

    sources = dict(entry.split("=", 1) for entry in args.defs)
    if set(sources) != set(LEVELS):
        parser.error(f"give --def for each of {', '.join(LEVELS)}")

    text = args.doc.read_text()
    dies, pins = {}, {}
    try:
        for level in LEVELS:
            dies[level], pins[level] = read_def(sources[level])
        text = replace_block(text, f"{args.revision} outline", outline_block(revision_name(args.revision), dies))
        for level in LEVELS:
            text = replace_block(text, f"{args.revision} pins {level}", pin_block(
                revision_name(args.revision), level, dies[level], pins[level]))
        text = replace_block(text, f"{args.revision} supplies", supply_block(revision_name(args.revision), pins))
        text = replace_block(text, f"{args.revision} insertion", insertion_block(revision_name(args.revision), args.views))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}")
        return 1
    args.doc.write_text(text)
    print(f"integration_tables: {args.revision} tables written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
