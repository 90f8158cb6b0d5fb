#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py : nets routed differently in two DEFs
# ============================================================================
"""Lists the nets whose routing differs between a start and a final DEF.

    rerouted_nets.py --start START.def --final FINAL.def [--lef CELLS.lef ...] [--out FILE]

Reads the NETS sections. A net counts as rerouted when its routing text
differs or it stands in one DEF alone. Each such net gets one line, with
its kind:

    added, removed  the net is in one DEF alone
    pins            its pins changed, so the edit meant to route it
    order           the same wires, vias and patches, written in another order
    wires           other wires: the layers and box of what changed, and
                    the nearest added cell with its gap in um (cell boxes
                    from --lef, else their origins)

The last line, 'rerouted N', is the figure to set beside the frozen check's
nets_rerouted. An analysis aid, not a check.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
NAMED_KINDS = ("added", "removed", "pins", "order", "wires")


def fail(message):
    sys.exit(f"rerouted_nets: {message}")


def section(lines, name):
    start = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = number + 1
        elif start is not None and line.startswith("END " + name):
            return lines[start:number]
    fail(f"no {name} section")


def statements(lines):
    """Each '- NAME ... ;' statement of a section, joined into one line."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("a statement without its ';'")


def split_net(statement):
    """Name, sorted pins, USE and routing text of one net."""
    if not statement.startswith("- "):
        fail(f"unparsed net '{statement[:80]}'")
    body = statement[2:].rstrip(" ;")
    name, _, body = body.partition(" ")
    match = ROUTING.search(body)
    routing = body[match.start():] if match else ""
    head = body[:match.start()] if match else body
    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])))
    use = re.search(r"\+ USE (\S+)", head)
    return name, pins, use.group(1) if use else "SIGNAL", routing


def wire_elements(routing):
    """Sorted wire segments, vias and patches of a routing text.

    A '*' repeats the coordinate before it, and a segment keeps its ends in
    order, so the same wire written from either end or anywhere in the
    statement gives the same element."""
    elements = []
    for path in ROUTING.split(routing.replace(" NEW ", " + ROUTED ")):
        words = path.split()
        if not words:
            continue
        layer, position, rule = words[0], 1, ""
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            step = 1 if words[position] == "TAPER" else 2
            rule += " ".join(words[position:position + step])
            position += step
        body = " ".join(words[position:])
        points = []
        x = y = None
        for match in POINT.finditer(body):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y, match.group(3) or ""))
        if not points:
            fail(f"unparsed path '{path[:80]}'")
        rest = POINT.sub(" ", body).split()
        if "RECT" in rest:
            elements.append(("rect", layer, rule, points[0][:2], tuple(rest)))
            continue
        for first, second in zip(points, points[1:]):
            elements.append(("wire", layer, rule) + tuple(sorted((first, second))))
        for via in rest:
            if via != "VIRTUAL":
                elements.append(("via", layer, via, points[-1][:2]))
    return sorted(elements)


def element_points(element):
    if element[0] == "wire":
        return [element[3][:2], element[4][:2]]
    return [element[3][:2]]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"no units in {path}")
    cells = {}
    for statement in statements(section(lines, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        cells[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
    nets = {}
    for statement in statements(section(lines, "NETS")):
        name, pins, use, routing = split_net(statement)
        nets[name] = (pins, use, routing)
    return units, cells, nets


def added_boxes(start_cells, final_cells, sizes, units):
    boxes = {}
    for name, (master, place) in final_cells.items():
        if name in start_cells or place is None or master.startswith("FILLER"):
            continue
        width, height = sizes.get(master, (0, 0))
        boxes[name] = (master, place + (place[0] + round(width * units), place[1] + round(height * units)))
    return boxes


def nearest_cell(points, boxes, units):
    """The added cell nearest the points; of several that touch them, the
    one that holds most of them."""
    best = None
    for name, (master, (x0, y0, x1, y1)) in boxes.items():
        gaps = [max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x, y in points]
        score = (min(gaps), -gaps.count(0))
        if best is None or score < best[0]:
            best = (score, name, master)
    if best is None:
        return "no added cell"
    return f"{best[1]} {best[2]} {best[0][0] / units:.2f}"


def compare(start, final, sizes):
    units, start_cells, start_nets = start
    _, final_cells, final_nets = final
    boxes = added_boxes(start_cells, final_cells, sizes, units)
    rows = []
    for name in sorted(set(start_nets) | set(final_nets)):
        old, new = start_nets.get(name), final_nets.get(name)
        if old is None or new is None:
            rows.append(("added" if old is None else "removed", name, (new or old)[1], ""))
            continue
        if old[2] == new[2]:
            continue
        before, after = Counter(wire_elements(old[2])), Counter(wire_elements(new[2]))
        gone, came = before - after, after - before
        change = f"-{sum(gone.values())} +{sum(came.values())} of {sum(before.values())}"
        if old[0] != new[0]:
            pins = [f"+{cell}/{pin}" for cell, pin in sorted(set(new[0]) - set(old[0]))]
            pins += [f"-{cell}/{pin}" for cell, pin in sorted(set(old[0]) - set(new[0]))]
            rows.append(("pins", name, new[1], f"{' '.join(pins)} wires {change}"))
            continue
        if not gone and not came:
            rows.append(("order", name, new[1], f"{sum(before.values())} elements"))
            continue
        changed = list(gone.elements()) + list(came.elements())
        points = [point for element in changed for point in element_points(element)]
        box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))
        layers = ",".join(sorted({element[1] for element in changed}))
        where = " ".join(f"{value / units:.3f}" for value in box)
        rows.append(("wires", name, new[1], f"{change} {layers} box {where} near {nearest_cell(points, boxes, units)}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out")
    arguments = parser.parse_args()

    rows = compare(read_def(arguments.start), read_def(arguments.final), read_sizes(arguments.lef))
    kinds = Counter(row[0] for row in rows)
    lines = [f"# {arguments.start} -> {arguments.final}", "# kind net use detail"]
    lines += [" ".join(row).rstrip() for row in rows]
    lines += [f"count {kind} {kinds[kind]}" for kind in NAMED_KINDS]
    lines.append(f"rerouted {len(rows)}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
