#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : narrowed level's pins against the base's
# ============================================================================
"""Compares the pins of a narrowed layout with those of its base layout."""

import argparse
import re
import sys

import design_files as files
from check_floorplan import matches, tcl_words

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")

# Pin shape transforms by orientation, on a point relative to the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

LAYER_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                         r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------
def read_pins(path):
    """Units, die and pins of a DEF file, with every pin shape in die coordinates."""
    design = {"path": path, "units": None, "die": None, "pins": {}}
    statements = []
    with files.open_text(path) as handle:
        in_pins = False
        current = ""
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise files.InputError(f"{path}: the die is not a rectangle ({line.strip()})")
                    xs = sorted(int(point[0]) for point in points)
                    ys = sorted(int(point[1]) for point in points)
                    design["die"] = [xs[0], ys[0], xs[1], ys[1]]
                elif words[0] == "PINS":
                    in_pins = True
                    announced = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current += " " + line.strip()
            while ";" in current:
                statement, current = current.split(";", 1)
                if statement.strip():
                    statements.append(statement.strip())
        else:
            raise files.InputError(f"{path} has no complete PINS section")
    if design["units"] is None or design["die"] is None:
        raise files.InputError(f"{path} has no UNITS or DIEAREA before its pins")
    if len(statements) != announced:
        raise files.InputError(f"{path}: PINS announces {announced} and holds {len(statements)}")

    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise files.InputError(f"{path}: unparsed pin {statement[:80]!r}")
        name = match.group(1).replace("\\", "")
        body = match.group(3)
        if re.search(r"\+\s*(POLYGON|VIA)\b", body):
            raise files.InputError(f"{path}: pin {name} has a polygon or via shape, which is not compared")
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        shapes = []
        ports = re.split(r"\+\s*PORT\b", body)
        for port in ports[1:] if len(ports) > 1 else ports:
            layers = LAYER_SHAPE.findall(port)
            place = PLACEMENT.search(port)
            if not layers:
                continue
            if not place:
                raise files.InputError(f"{path}: pin {name} has shapes but no placement")
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient not in ORIENTATIONS:
                raise files.InputError(f"{path}: pin {name} has the orientation {orient}")
            turn = ORIENTATIONS[orient]
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        design["pins"][name] = {
            "net": match.group(2).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": sorted(shapes),
        }
    return design


def bounding_box(shapes):
    return [min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes)]


def edge_of(pin, die):
    """The die edge that a pin's shapes reach, or None where it is none or several."""
    if not pin["shapes"]:
        return None
    box = bounding_box(pin["shapes"])
    reached = [edge for edge, reaches in zip(EDGES, (box[0] <= die[0], box[2] >= die[2],
                                                     box[1] <= die[1], box[3] >= die[3])) if reaches]
    return reached[0] if len(reached) == 1 else None


def position_along(pin, edge):
    """Centre of a pin along its edge, for the order of the edge's pins."""
    box = bounding_box(pin["shapes"])
    return (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2


def edge_order(design, edges, edge):
    names = [name for name, found in edges.items() if found == edge]
    return sorted(names, key=lambda name: (position_along(design["pins"][name], edge), name))


def sizes(pin):
    """Layers and shape sizes of a pin, without its place."""
    return sorted((shape[0], shape[3] - shape[1], shape[4] - shape[2]) for shape in pin["shapes"])


def settings_patterns(path, key):
    """Pin patterns of one side in the pin_sides setting of a flow settings file."""
    with files.open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+pin_sides\s+\{", text, re.M)
    if not match:
        raise files.InputError(f"{path} has no pin_sides setting")
    depth, index = 1, match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise files.InputError(f"{path}: unbalanced braces in pin_sides")
    words = tcl_words(text[match.end():index - 1])
    sides = dict(zip(words[::2], words[1::2]))
    if key not in sides:
        raise files.InputError(f"{path}: pin_sides has no {key}")
    return tcl_words(sides[key])


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail, problems=()):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        for problem in list(problems)[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
        if not ok:
            self.failed.append(name)


def um(value, units):
    return f"{value / units:.3f}"


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------
def check_pin_set(report, base, narrow):
    """True where both layouts have the same pins."""
    problems = []
    for name in sorted(set(base["pins"]) - set(narrow["pins"])):
        problems.append(f"{name} is missing from the narrowed layout")
    for name in sorted(set(narrow["pins"]) - set(base["pins"])):
        problems.append(f"{name} is not a pin of the base")
    for name in sorted(set(base["pins"]) & set(narrow["pins"])):
        old, new = base["pins"][name], narrow["pins"][name]
        for field in ("net", "use", "direction"):
            if old[field] != new[field]:
                problems.append(f"{name} {field} {old[field]} became {new[field]}")
    report.result("pin_set", not problems, f"{len(base['pins'])} pins in both layouts" if not problems
                  else f"{len(problems)} differences", problems)
    return not problems


def classify(report, base, narrow):
    """Edges of every signal pin in both layouts; None where the check fails."""
    edges = {"base": {}, "narrow": {}}
    problems = []
    for label, design in (("base", base), ("narrow", narrow)):
        for name, pin in design["pins"].items():
            if pin["use"] in SUPPLY_USES:
                continue
            edge = edge_of(pin, design["die"])
            if edge is None:
                where = "has no shape" if not pin["shapes"] else \
                    "reaches no die edge or several, at " + str(bounding_box(pin["shapes"]))
                problems.append(f"{label} {name} {where}")
            edges[label][name] = edge
    counts = {edge: sum(1 for found in edges["base"].values() if found == edge) for edge in EDGES}
    detail = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    report.result("classified", not problems, f"every signal pin on one edge, base {detail}" if not problems
                  else f"{len(problems)} pins cannot be placed on an edge", problems)
    return None if problems else edges


def check_supplies(report, base, narrow):
    problems = []
    die = narrow["die"]
    count = 0
    for label, design in (("base", base), ("narrow", narrow)):
        if not any(pin["use"] in SUPPLY_USES for pin in design["pins"].values()):
            problems.append(f"the {label} layout has no supply pin")
    for name, pin in narrow["pins"].items():
        if pin["use"] not in SUPPLY_USES or name not in base["pins"]:
            continue
        layers = {shape[0] for shape in base["pins"][name]["shapes"]}
        for shape in pin["shapes"]:
            count += 1
            if shape[0] not in layers:
                problems.append(f"{name} has a shape on {shape[0]}, where the base has {' '.join(sorted(layers))}")
            if shape[1] < die[0] or shape[2] < die[1] or shape[3] > die[2] or shape[4] > die[3]:
                problems.append(f"{name} {shape[0]} shape {shape[1:]} leaves the die")
    report.result("supply_pins", not problems, f"{count} supply shapes inside the die on the base's layers"
                  if not problems else f"{len(problems)} supply shapes out of place", problems)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top_die(report, base, narrow):
    old, new, units = base["die"], narrow["die"], base["units"]
    ok = old[0] == new[0] and old[1] == new[1] and old[3] == new[3] and new[2] < old[2]
    report.result("die", ok,
                  f"base {um(old[2] - old[0], units)} x {um(old[3] - old[1], units)} um, narrowed "
                  f"{um(new[2] - new[0], units)} x {um(new[3] - new[1], units)} um, east strip "
                  f"{um(old[2] - new[2], units)} um ({100.0 * (old[2] - new[2]) / (old[2] - old[0]):.2f}%)"
                  + ("" if ok else ", where the west, south and north edges must stay and the east edge move in"))


def check_kept(report, base, narrow, edges):
    kept = [name for name, edge in edges["base"].items() if edge in ("west", "north", "south")]
    problems = []
    for name in sorted(kept):
        old, new = base["pins"][name]["shapes"], narrow["pins"][name]["shapes"]
        if old != new:
            problems.append(f"{name} moved: base {' '.join(map(str, old))}, narrowed {' '.join(map(str, new))}")
    counts = ", ".join(f"{sum(1 for name in kept if edges['base'][name] == edge)} {edge}"
                       for edge in ("west", "north", "south"))
    report.result("kept_pins", kept and not problems,
                  f"{counts} pins with the base's layer, shape and place" if kept and not problems
                  else "no west, north or south pin in the base" if not kept
                  else f"{len(problems)} of {len(kept)} kept pins moved", problems)


def check_east(report, base, narrow, edges):
    east = [name for name, edge in edges["base"].items() if edge == "east"]
    shift = narrow["die"][2] - base["die"][2]
    problems = []
    for name in sorted(east):
        if edges["narrow"][name] != "east":
            problems.append(f"{name} is on the {edges['narrow'][name]} edge of the narrowed die")
            continue
        old, new = base["pins"][name]["shapes"], narrow["pins"][name]["shapes"]
        moved = sorted((shape[0], shape[1] + shift, shape[2], shape[3] + shift, shape[4]) for shape in old)
        if new != moved:
            problems.append(f"{name} is not the base pin moved with the edge: base "
                            f"{' '.join(map(str, old))}, narrowed {' '.join(map(str, new))}")
    report.result("east_pins", east and not problems,
                  f"{len(east)} pins on the new east edge with the base's layers and heights"
                  if east and not problems else "no east pin in the base" if not east
                  else f"{len(problems)} of {len(east)} east pins differ", problems)

    old_order = edge_order(base, edges["base"], "east")
    new_order = [name for name in edge_order(narrow, edges["narrow"], "east") if name in old_order]
    problems = [f"position {index}: base {old}, narrowed {new}"
                for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new]
    report.result("east_order", east and not problems and len(new_order) == len(old_order),
                  f"{len(old_order)} east pins in the base's order, south to north" if not problems
                  else f"east pins out of order at {len(problems)} positions", problems)


def check_west_half(report, narrow, edges, patterns):
    die = narrow["die"]
    middle = (die[0] + die[2]) / 2
    problems = []
    chosen = set()
    for pattern in patterns:
        found = [name for name in narrow["pins"] if matches(name, pattern)]
        if not found:
            problems.append(f"no pin matches {pattern}")
        chosen.update(found)
    for name in sorted(chosen):
        box = bounding_box(narrow["pins"][name]["shapes"]) if narrow["pins"][name]["shapes"] else None
        if edges["narrow"].get(name) != "south":
            problems.append(f"{name} is on the {edges['narrow'].get(name)} edge")
        elif box[2] > middle:
            problems.append(f"{name} reaches x = {um(box[2], narrow['units'])} um, east of the middle at "
                            f"{um(middle, narrow['units'])} um")
    report.result("south_west_half", not problems,
                  f"{len(chosen)} APB and test pins in the south edge's west half, west of "
                  f"{um(middle, narrow['units'])} um" if not problems
                  else f"{len(problems)} APB or test pins out of place", problems)


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def check_partition_die(report, base, narrow):
    old, new, units = base["die"], narrow["die"], base["units"]
    ok = old[0] == new[0] and old[1] == new[1] and new[2] <= old[2] and new[3] <= old[3]
    report.result("die", ok,
                  f"base {um(old[2] - old[0], units)} x {um(old[3] - old[1], units)} um, narrowed "
                  f"{um(new[2] - new[0], units)} x {um(new[3] - new[1], units)} um"
                  + ("" if ok else ", where the narrowed die must keep the origin and not grow"))


def check_partition_pins(report, base, narrow, edges):
    problems = []
    for name in sorted(edges["base"]):
        if edges["narrow"][name] != edges["base"][name]:
            problems.append(f"{name} moved from the {edges['base'][name]} edge to the {edges['narrow'][name]}")
        elif sizes(base["pins"][name]) != sizes(narrow["pins"][name]):
            problems.append(f"{name} layers and sizes {sizes(base['pins'][name])} became "
                            f"{sizes(narrow['pins'][name])}")
    report.result("pin_edges", not problems,
                  f"{len(edges['base'])} pins on their edges with the base's layers and sizes"
                  if not problems else f"{len(problems)} pins differ", problems)

    for edge in EDGES:
        old_order = edge_order(base, edges["base"], edge)
        if not old_order:
            continue
        new_order = edge_order(narrow, edges["narrow"], edge)
        problems = [f"position {index}: base {old}, narrowed {new}"
                    for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new]
        direction = "south to north" if edge in ("west", "east") else "west to east"
        report.result(f"{edge}_order", not problems and len(old_order) == len(new_order),
                      f"{len(old_order)} {edge} pins in the base's order, {direction}" if not problems
                      else f"{edge} pins out of order at {len(problems)} positions", problems)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--narrow", required=True, help="DEF of the narrowed layout")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--settings", help="flow settings whose pin_sides give the south west-half pins")
    parser.add_argument("--west-half-side", default="bottom_west_half", help="key of pin_sides for them")
    args = parser.parse_args()
    if args.level == "top" and not args.settings:
        parser.error("the top needs --settings")

    report = Report()
    try:
        base = read_pins(args.base)
        narrow = read_pins(args.narrow)
        if base["units"] != narrow["units"]:
            raise files.InputError(f"the layouts have {base['units']} and {narrow['units']} units to the um")
        patterns = settings_patterns(args.settings, args.west_half_side) if args.level == "top" else []
    except (files.InputError, ValueError) as error:
        report.result("inputs", False, str(error))
        print("pin_compare: FAIL")
        return 1
    print(f"pin_compare: {args.level}, base {args.base}, narrowed {args.narrow}")

    if args.level == "top":
        check_top_die(report, base, narrow)
    else:
        check_partition_die(report, base, narrow)
    same_pins = check_pin_set(report, base, narrow)
    edges = classify(report, base, narrow)
    if not same_pins or edges is None:
        report.result("pin_places", False, "not compared, since the pin sets differ or a pin has no edge")
    elif args.level == "top":
        check_kept(report, base, narrow, edges)
        check_east(report, base, narrow, edges)
        check_west_half(report, narrow, edges, patterns)
    else:
        check_partition_pins(report, base, narrow, edges)
    check_supplies(report, base, narrow)

    print(f"pin_compare: {'FAIL, ' + ' '.join(report.failed) if report.failed else 'pass'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
