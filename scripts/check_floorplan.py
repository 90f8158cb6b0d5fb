#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Holds a level's DEF files and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth == 0:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth != 0:
        raise InputError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Reads 'set NAME VALUE' lines; any other statement is refused."""
    if not os.path.isfile(path):
        raise InputError(f"settings file {path} is missing")
    settings = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        while line.count("{") > line.count("}") and index < len(lines):
            line += " " + lines[index].strip()
            index += 1
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise InputError(f"{path}: unparsed line {line!r}")
        words = tcl_words(match.group(2))
        if len(words) != 1:
            raise InputError(f"{path}: unparsed value in {line!r}")
        settings[match.group(1)] = words[0]
    return settings


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bits."""
    escaped = pattern.replace("[", "\x00").replace("]", "[]]").replace("\x00", "[[]")
    return fnmatch.fnmatchcase(name.replace("\\", ""), escaped)


def setting(settings, name, path="settings"):
    if name not in settings:
        raise InputError(f"{path} has no {name}")
    return settings[name]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"LEF file {path} is missing")
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["width"], macro["height"] = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append([float(value) for value in words[1:5]])
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in masters:
            macro = None


def pin_edge(master):
    """The edge of a macro's own frame on which its signal pins lie."""
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values()
          if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    return "west" if middle < master["width"] / 2 else "east"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF file {path} is missing")
    text = open(path).read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path} has no UNITS")
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise InputError(f"{path} has no rectangular DIEAREA")
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise InputError(f"{path} has no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed component {statement[:60]!r}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed pin {statement[:60]!r}")
        body = match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted(set(re.findall(r"\+ LAYER (\w+)", body))),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for statement in blockages.group(1).split(";"):
            match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
            if match:
                design["blockages"].append({
                    "partial": "PARTIAL" in match.group(1) or "SOFT" in match.group(1),
                    "box": [int(value) for value in match.groups()[1:]],
                })
    for statement in section("NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed net {statement[:60]!r}")
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def component_box(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width = round(master["width"] * design["units"])
    height = round(master["height"] * design["units"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def core_box(design):
    """The bounding box of the rows, which is the core."""
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    boxes = [(x, y, x + count_x * step_x, y + max(count_y, 1) * (step_y or 270))
             for x, y, count_x, count_y, step_x, step_y in design["rows"]]
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def is_macro(masters, master):
    return masters[master]["class"].startswith("BLOCK")


def check_utilization(report, settings, design, masters):
    if "planned_utilization" not in settings:
        return
    target = float(settings["planned_utilization"])
    units2 = design["units"] ** 2
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += size
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cells += size
    core = area(core_box(design)) / units2
    measured = cells / (core - macros)
    report.result("utilization", abs(measured - target) <= 0.005,
                  f"{100 * measured:.2f}% of the core less macros at the floorplan, target {100 * target:.1f}%"
                  f" ({cells:.0f} um2 of cells, {core:.0f} um2 core, {macros:.0f} um2 macros)")


def report_density(design, masters):
    units2 = design["units"] ** 2
    cells = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                for c in design["components"].values() if not is_macro(masters, c["master"]))
    macros = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                 for c in design["components"].values() if is_macro(masters, c["master"]))
    core = area(core_box(design)) / units2
    print(f"INFO final density: {100 * cells / (core - macros):.1f}% of the core less macros,"
          f" taps, tree and repair included")


def macro_facing(design, masters, name):
    """The side of the die that a macro's pins face, after its orientation."""
    component = design["components"][name]
    edge = pin_edge(masters[component["master"]])
    if component["orient"] in ("FN", "S"):
        edge = {"west": "east", "east": "west"}[edge]
    return edge


def check_macros(report, settings, design, masters):
    allowed = tcl_words(setting(settings, "macro_orientations"))
    macros = [name for name, c in design["components"].items() if is_macro(masters, c["master"])]
    if not macros:
        report.result("macro_orientation", False, "no macros in the design")
        return
    wrong = [f"{name} {design['components'][name]['orient']}" for name in macros
             if design["components"][name]["orient"] not in allowed]
    report.result("macro_orientation", not wrong,
                  f"{len(macros)} macros in {' '.join(allowed)}" if not wrong else "; ".join(wrong[:8]))

    # Pins face a channel of rows, never a neighbour's back or the core edge.
    if "min_pin_channel" not in settings:
        return
    min_channel = float(settings["min_pin_channel"]) * design["units"]
    core = core_box(design)
    boxes = {name: component_box(design, masters, name) for name in macros}
    blocked = []
    for name in macros:
        box = boxes[name]
        side = macro_facing(design, masters, name)
        if side is None:
            continue
        if side == "west":
            channel = [box[0] - min_channel, box[1], box[0], box[3]]
        else:
            channel = [box[2], box[1], box[2] + min_channel, box[3]]
        if channel[0] < core[0] or channel[2] > core[2]:
            blocked.append(f"{name} faces the core edge")
        for other in macros:
            if other != name and overlap(channel, boxes[other]):
                blocked.append(f"{name} faces {other} within {float(settings['min_pin_channel']):.1f} um")
    report.result("macro_pin_channels", not blocked,
                  "every macro's pins face a channel of rows" if not blocked else "; ".join(blocked[:8]))


def check_keepouts(report, settings, floorplan, placed, masters):
    halo = float(setting(settings, "macro_halo")) * placed["units"]
    keepout = float(settings["hold_keepout"]) * placed["units"] if "hold_keepout" in settings else None
    macros = [name for name, c in placed["components"].items() if is_macro(masters, c["master"])]
    problems = []
    for name in macros:
        box = component_box(placed, masters, name)
        grown = [box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1]
        for other, component in placed["components"].items():
            if other == name or component["x"] is None:
                continue
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK"):
                continue
            if overlap(grown, component_box(placed, masters, other)):
                problems.append(f"{other} lies in the halo of {name}")
                break
        side = macro_facing(placed, masters, name)
        if keepout is None or side is None:
            continue
        if side == "west":
            strip = [box[0] - halo - keepout, box[1], box[0], box[3]]
        else:
            strip = [box[2], box[1], box[2] + halo + keepout, box[3]]
        covered = sum(area([max(strip[0], b["box"][0]), max(strip[1], b["box"][1]),
                            min(strip[2], b["box"][2]), min(strip[3], b["box"][3])])
                      for b in floorplan["blockages"] if b["partial"])
        if covered < 0.5 * area(strip):
            problems.append(f"{name} has no hold keep-out on its pin edge")
    kind = "halo and hold keep-out" if keepout is not None else "halo"
    report.result("keepouts", not problems,
                  f"{len(macros)} macros with {kind}" if not problems else "; ".join(problems[:8]))


def check_west_region(report, settings, design, masters):
    """Every register of the extractors' datapath stands west of the first column."""
    if "extractor_cells" not in settings:
        return
    patterns = tcl_words(settings["extractor_cells"])
    macros = [component_box(design, masters, name) for name, c in design["components"].items()
              if is_macro(masters, c["master"]) and c["x"] is not None]
    if not macros:
        raise InputError("the placed DEF has no partitions")
    edge = min(box[0] for box in macros)
    found = [name for name in design["components"] if any(matches(name, p) for p in patterns)]
    outside = [name for name in found if component_box(design, masters, name)[2] > edge]
    report.result("west_region", found and not outside,
                  f"{len(found)} datapath registers west of {edge / design['units']:.2f} um" if found and not outside
                  else f"{len(outside)} of {len(found)} datapath registers east of the west channel: "
                  + " ".join(outside[:4]))


def check_channels(report, settings, design, masters):
    if "max_channel" not in settings:
        return
    limit = float(settings["max_channel"]) * design["units"]
    die = design["die"]
    boxes = [component_box(design, masters, name) for name, c in design["components"].items()
             if is_macro(masters, c["master"])]
    problems = []
    for box in boxes:
        # The gap to the next partition, or to the die edge, on each side.
        gaps = {
            "west": box[0] - max([b[2] for b in boxes if b[2] <= box[0] and overlap([0, box[1], die[2], box[3]], b)] + [die[0]]),
            "east": min([b[0] for b in boxes if b[0] >= box[2] and overlap([0, box[1], die[2], box[3]], b)] + [die[2]]) - box[2],
            "south": box[1] - max([b[3] for b in boxes if b[3] <= box[1] and overlap([box[0], 0, box[2], die[3]], b)] + [die[1]]),
            "north": min([b[1] for b in boxes if b[1] >= box[3] and overlap([box[0], 0, box[2], die[3]], b)] + [die[3]]) - box[3],
        }
        for side, gap in gaps.items():
            if gap > limit:
                problems.append(f"{gap / design['units']:.2f} um channel {side} of a partition at {box[0] / design['units']:.1f}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if "aspect_ratio" in settings and abs(aspect - float(settings["aspect_ratio"])) > 0.01:
        problems.append(f"outline {aspect:.3f}:1, planned {settings['aspect_ratio']}:1")
    report.result("channels", not problems,
                  f"every channel at most {float(settings['max_channel']):.1f} um, outline {aspect:.3f}:1"
                  if not problems else "; ".join(problems[:8]))


def pin_side(design, pin):
    die = design["die"]
    x, y = pin["x"], pin["y"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, settings, design):
    rules = tcl_words(setting(settings, "pin_sides"))
    if len(rules) % 2:
        raise InputError("pin_sides needs pairs of edge and patterns")
    rules = [(rules[i], tcl_words(rules[i + 1])) for i in range(0, len(rules), 2)]
    problems = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        expected = next((edge for edge, patterns in rules
                         if any(matches(name, pattern) for pattern in patterns)), None)
        if expected is None:
            problems.append(f"{name} has no planned edge")
            continue
        side = pin_side(design, pin)
        if side != expected.split("_")[0]:
            problems.append(f"{name} on {side}, planned {expected}")
        if expected.endswith("_west_half") and pin["x"] > (design["die"][0] + design["die"][2]) / 2:
            problems.append(f"{name} east of the middle, planned {expected}")
    if "north_to_south" in settings:
        heights = []
        for pattern in tcl_words(settings["north_to_south"]):
            ys = [pin["y"] for name, pin in signal_pins.items() if pin["y"] is not None and matches(name, pattern)]
            if not ys:
                problems.append(f"no pins named {pattern}")
                continue
            heights.append((pattern, min(ys), max(ys)))
        for upper, lower in zip(heights, heights[1:]):
            if upper[1] <= lower[2]:
                problems.append(f"{upper[0]} not wholly north of {lower[0]}")
    report.result("pin_sides", not problems,
                  f"{len(signal_pins)} pins on their planned edges" if not problems else "; ".join(problems[:8]))


def check_layers(report, settings, limits, design):
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise InputError("the limits have no [routing] top_layer and top_supply_layer")
    problems = []
    if setting(settings, "max_routing_layer") != routing["top_layer"]:
        problems.append(f"routing up to {settings['max_routing_layer']}, limit {routing['top_layer']}")
    if setting(settings, "supply_pin_layer") != routing["top_supply_layer"]:
        problems.append(f"supply pins on {settings['supply_pin_layer']}, limit {routing['top_supply_layer']}")
    top = int(routing["top_layer"].lstrip("M"))
    for name, pin in design["pins"].items():
        levels = [int(layer.lstrip("M")) for layer in pin["layers"] if layer.startswith("M")]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != [routing["top_supply_layer"]]:
                problems.append(f"supply pin {name} on {' '.join(pin['layers'])}")
        elif any(level > top for level in levels):
            problems.append(f"pin {name} on {' '.join(pin['layers'])}")
    report.result("routing_layers", not problems,
                  f"signals up to {routing['top_layer']}, supply pins on {routing['top_supply_layer']}"
                  if not problems else "; ".join(problems[:8]))


def check_scan(report, settings, design, masters):
    chains = int(setting(settings, "scan_chains"))
    first_stage = setting(settings, "sync_first_stages")
    max_fanout = int(setting(settings, "scan_enable_fanout"))
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}

    # Pin to net, for the pins that the chains use.
    net_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def reached(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    found.append(("port", pin))
                elif pin == "SI":
                    found.append(("flop", component))
                elif is_macro(masters, components[component]["master"]) and pin.startswith("scan_in["):
                    output = net_of.get((component, pin.replace("scan_in", "scan_out")))
                    if output:
                        queue.append(output)
                elif re.match(r"(BUF|HB|INV)", components[component]["master"]) and pin == "A":
                    output = net_of.get((component, "Y"))
                    if output:
                        queue.append(output)
        return found

    problems = []
    seen = set()
    lengths = []
    for index in range(chains):
        scan_in = port_net.get(f"scan_in[{index}]")
        scan_out = port_net.get(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            problems.append(f"scan ports of chain {index} missing")
            continue
        net = scan_in
        length = 0
        last = None
        ends_at_port = False
        for _ in range(len(flops) + 1):
            hops = [hop for hop in reached(net) if hop != ("port", f"scan_in[{index}]")]
            flop_hops = [name for kind, name in hops if kind == "flop"]
            if len(flop_hops) > 1:
                problems.append(f"chain {index} forks after {last}")
                break
            if not flop_hops:
                ends_at_port = ("port", f"scan_out[{index}]") in hops
                break
            what = flop_hops[0]
            if what in seen:
                problems.append(f"{what} is in two chains")
                break
            seen.add(what)
            length += 1
            last = what
            net = net_of.get((what, "QN"))
        if not ends_at_port:
            problems.append(f"chain {index} does not reach scan_out[{index}] ({length} flops traced)")
        if last is not None and first_stage and matches(last, first_stage):
            problems.append(f"chain {index} ends on synchronizer stage {last}")
        lengths.append(length)
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * sum(lengths) / len(lengths)):
        problems.append(f"chains not balanced: {' '.join(str(length) for length in lengths)}")
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    if plain:
        problems.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    report.result("scan_chains", not problems,
                  f"{chains} chains of {' '.join(str(length) for length in lengths)} flip-flops"
                  if not problems else "; ".join(problems[:8]))

    # scan_en reaches the scan inputs through a buffer tree.
    widest = max((sum(1 for c, p in pins if p == "SE") for pins in loads.values()), default=0)
    report.result("scan_enable_tree", 0 < widest <= max_fanout,
                  f"at most {widest} scan enable pins on one net, limit {max_fanout}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level")
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--case", help="a folder with settings.tcl, limits.toml, floorplan.def, placed.def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()
    if options.case:
        options.settings = os.path.join(options.case, "settings.tcl")
        options.limits = os.path.join(options.case, "limits.toml")
        options.floorplan = os.path.join(options.case, "floorplan.def")
        options.placed = os.path.join(options.case, "placed.def")
        options.level = os.path.basename(os.path.normpath(options.case))
    for name in ("settings", "limits", "floorplan", "placed"):
        if not getattr(options, name):
            parser.error(f"--{name} or --case is needed")

    try:
        settings = read_settings(options.settings)
        if not os.path.isfile(options.limits):
            raise InputError(f"limits file {options.limits} is missing")
        with open(options.limits, "rb") as handle:
            limits = tomllib.load(handle)
        masters = {}
        lef_dir = os.path.join(options.platform, "lef")
        for name in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                     "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]:
            read_lef(os.path.join(lef_dir, name), masters)
        for path in options.lef:
            read_lef(path, masters)
        floorplan = def_sections(options.floorplan)
        placed = def_sections(options.placed)
        unknown = {c["master"] for d in (floorplan, placed) for c in d["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"cells without LEF: {' '.join(sorted(unknown)[:5])}")

        print(f"INFO level {options.level}")
        report = Report()
        check_utilization(report, settings, floorplan, masters)
        check_macros(report, settings, placed, masters)
        check_keepouts(report, settings, floorplan, placed, masters)
        check_channels(report, settings, placed, masters)
        check_west_region(report, settings, placed, masters)
        check_pins(report, settings, placed)
        check_layers(report, settings, limits, placed)
        check_scan(report, settings, placed, masters)
        report_density(placed, masters)
    # An input that is missing or cannot be read fails the run as well.
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"{'FAIL' if report.failed else 'PASS'} {report.failed} of the checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
