#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points of partition and top
# ============================================================================
"""Feed points where the supply straps of the level above cross a level's own
supply wires, written as the [power] sources of a sign-off configuration."""

import argparse
import bisect
import os
import re
import sys

import design_files as files


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def tcl_settings(paths):
    """Plain 'set NAME VALUE' lines of the layout settings, by name."""
    values = {}
    for path in paths:
        with files.open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


def stripe_settings(path, layer, values):
    """Width, spacing, pitch and offset of the add_pdn_stripe line on LAYER."""
    found = []
    with files.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "add_pdn_stripe" or "-layer" not in words:
                continue
            if words[words.index("-layer") + 1] != layer:
                continue
            options = {}
            for key in ("width", "spacing", "pitch", "offset"):
                if f"-{key}" not in words:
                    raise files.InputError(f"{path}: the {layer} stripe has no -{key}")
                text = words[words.index(f"-{key}") + 1]
                if text.startswith("$"):
                    if text[1:] not in values:
                        raise files.InputError(f"{path}: {text} is set in no settings file")
                    text = values[text[1:]]
                options[key] = float(text)
            found.append(options)
    if len(found) != 1:
        raise files.InputError(f"{path}: {len(found)} add_pdn_stripe lines on {layer}, expected one")
    return found[0]


# ----------------------------------------------------------------------------
# LEF supply pins
# ----------------------------------------------------------------------------
def supply_pins(path, master, layer):
    """Rectangles in um of each supply pin of MASTER on LAYER, by pin name."""
    pins = {}
    inside = False
    pin = use = current_layer = None
    shapes = []
    with files.open_text(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == master
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, use, shapes = words[1], None, []
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                current_layer = words[1]
            elif words[0] == "RECT" and pin and current_layer == layer:
                shapes.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND") and shapes:
                    pins[pin] = shapes
                pin = None
    if not pins:
        raise files.InputError(f"{path}: {master} has no supply pin on {layer}")
    return pins


# ----------------------------------------------------------------------------
# DEF supply wiring
# ----------------------------------------------------------------------------
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)"


def special_wiring(path):
    """Straight wires and vias of every special net, in database units."""
    with files.open_text(path) as handle:
        text = handle.read()
    via_layers = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if layers:
            via_layers[match.group(1)] = {layers.group(1), layers.group(2)}
        else:
            via_layers[match.group(1)] = set(re.findall(r"\+\s+RECT\s+(\S+)", statement))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise files.InputError(f"{path} has no SPECIALNETS section")
    wires, vias = [], []
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        net = net.group(1)
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+\s+SHAPE\s+\S+\s*)?(.*)$", segment, re.S)
            if not head:
                continue
            layer, width, rest = head.group(1), int(head.group(2)), head.group(3)
            points = re.findall(POINT, rest)
            tail = re.sub(POINT, " ", rest).split()
            if len(points) == 2 and not tail:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append({"net": net, "layer": layer, "width": width,
                              "start": (int(x1), int(y1)), "end": (int(x2), int(y2))})
            elif len(points) == 1 and tail and tail[0] in via_layers:
                vias.append({"net": net, "name": tail[0], "layers": via_layers[tail[0]],
                             "at": (int(points[0][0]), int(points[0][1]))})
    return wires, vias


def straps_on(wires, layer, path):
    """Upright straps on LAYER as (net, x centre, y low, y high, width)."""
    straps = []
    for wire in wires:
        if wire["layer"] != layer:
            continue
        (x1, y1), (x2, y2) = wire["start"], wire["end"]
        if x1 != x2:
            raise files.InputError(f"{path}: a {layer} strap of {wire['net']} is not upright")
        straps.append((wire["net"], x1, min(y1, y2), max(y1, y2), wire["width"]))
    if not straps:
        raise files.InputError(f"{path} has no {layer} straps")
    return sorted(straps, key=lambda strap: strap[1])


def check_straps(straps, stripe, core, units, layer):
    """Every strap in the DEF lies on a slot of the settings, and each slot has one."""
    pitch = round(stripe["pitch"] * units)
    width = round(stripe["width"] * units)
    first = core[0] + round(stripe["offset"] * units)
    second = first + width + round(stripe["spacing"] * units)
    slots = {}
    for index, start in enumerate((first, second)):
        x = start
        while x + width // 2 <= core[2]:
            slots[x] = index
            x += pitch
    faults = []
    nets = [set(), set()]
    seen = set()
    for net, x, _, _, strap_width in straps:
        if x not in slots:
            faults.append(f"{net} {layer} strap at x {x / units:.3f} lies on no slot of the settings")
            continue
        if strap_width != width:
            faults.append(f"{net} {layer} strap at x {x / units:.3f} is {strap_width / units:.3f} wide, "
                          f"the settings give {width / units:.3f}")
        nets[slots[x]].add(net)
        seen.add(x)
    for x in sorted(set(slots) - seen):
        faults.append(f"no {layer} strap at slot x {x / units:.3f}")
    for index, names in enumerate(nets):
        if len(names) > 1:
            faults.append(f"{layer} slot {index} carries {' and '.join(sorted(names))}")
    return faults


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_shape(box, component, size):
    """A master's box (database units) in the top's coordinates."""
    x1, y1, x2, y2 = box
    width, height = size
    orient = component["orient"]
    if orient == "N":
        shape = (x1, y1, x2, y2)
    elif orient == "FS":
        shape = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        shape = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        shape = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise files.InputError(f"orientation {orient} is not handled")
    return (shape[0] + component["x"], shape[1] + component["y"],
            shape[2] + component["x"], shape[3] + component["y"])


def local_point(x, y, component, size):
    """A top point (database units) in the master's own coordinates."""
    width, height = size
    x -= component["x"]
    y -= component["y"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return x, y


def reach(points, pins, units):
    """Longest stretch of supply pin, in um, from its nearest feed point."""
    worst = 0.0
    for net, rects in pins.items():
        for rect in rects:
            xs = sorted(x for layer_net, x, y in points
                        if layer_net == net and rect[1] * units <= y <= rect[3] * units)
            if not xs:
                return float("inf")
            gaps = [xs[0] - rect[0] * units, rect[2] * units - xs[-1]]
            gaps += [(upper - lower) / 2 for lower, upper in zip(xs, xs[1:])]
            worst = max(worst, max(gaps) / units)
    return worst


# ----------------------------------------------------------------------------
# Partition feed
# ----------------------------------------------------------------------------
def partition_feed(args):
    top = tcl_settings([args.top_settings, args.top_floorplan])
    partition = tcl_settings([args.partition_settings])
    strap_layer = top["supply_pin_layer"]
    pin_layer = partition["supply_pin_layer"]
    master = top["partition_master"]
    stripe = stripe_settings(args.top_floorplan, strap_layer, top)

    design = files.read_def(args.top_def)
    units = design["units"]
    wires, vias = special_wiring(args.top_def)
    straps = straps_on(wires, strap_layer, args.top_def)
    faults = check_straps(straps, stripe, files.core_box(design), units, strap_layer)

    sizes = files.read_lef([args.lef])
    if master not in sizes:
        raise files.InputError(f"{args.lef} has no MACRO {master}")
    size = (round(sizes[master]["width"] * units), round(sizes[master]["height"] * units))
    pins = supply_pins(args.lef, master, pin_layer)
    instances = sorted(name for name, component in design["components"].items()
                       if component["master"] == master)
    if not instances:
        raise files.InputError(f"{args.top_def} places no {master}")

    # Crossings of each copy, checked against the vias that the top has there
    cuts = {}
    for via in vias:
        if {pin_layer, strap_layer} <= via["layers"]:
            cuts.setdefault(via["net"], []).append(via["at"])
    for found in cuts.values():
        found.sort()
    feeds = {}
    for name in instances:
        component = design["components"][name]
        points = []
        for net, rects in pins.items():
            for rect in rects:
                box = placed_shape(tuple(round(value * units) for value in rect), component, size)
                for strap_net, x, low, high, width in straps:
                    if strap_net != net:
                        continue
                    cross = (max(box[0], x - width // 2), max(box[1], low),
                             min(box[2], x + width // 2), min(box[3], high))
                    if cross[0] >= cross[2] or cross[1] >= cross[3]:
                        continue
                    found = cuts.get(net, [])
                    start = bisect.bisect_left(found, (cross[0], cross[1]))
                    joined = [at for at in found[start:bisect.bisect_right(found, (cross[2], cross[3]))]
                              if cross[1] <= at[1] <= cross[3]]
                    if not joined:
                        faults.append(f"{name}: no {pin_layer}-{strap_layer} via of {net} at "
                                      f"({(cross[0] + cross[2]) / 2 / units:.3f}, {(cross[1] + cross[3]) / 2 / units:.3f})")
                    local = local_point((cross[0] + cross[2]) // 2, (cross[1] + cross[3]) // 2, component, size)
                    points.append((net, *local))
        feeds[name] = sorted(points)

        outline = placed_shape((0, 0) + size, component, size)
        crossings = {(net, x, y) for net, x, y in points}
        stray = [at for found in cuts.values() for at in found
                 if outline[0] <= at[0] <= outline[2] and outline[1] <= at[1] <= outline[3]]
        if len(stray) != len(crossings):
            faults.append(f"{name}: {len(stray)} {pin_layer}-{strap_layer} vias over it for {len(crossings)} crossings")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL feed: {fault}")
        print(f"feed: {len(faults)} faults, no file written")
        return 1

    # Copies that share a feed, and the one with the longest unfed stretch
    groups = {}
    for name in instances:
        groups.setdefault(tuple(feeds[name]), []).append(name)
    print(f"feed: {len(instances)} copies of {master}, {len(groups)} distinct feeds")
    ranked = []
    for points, names in groups.items():
        stretch = reach(points, pins, units)
        ranked.append((stretch, -len(points), names))
        counts = ", ".join(f"{net} {sum(1 for point in points if point[0] == net)}" for net in sorted(pins))
        print(f"  {' '.join(names):<52} points {counts:<16} longest unfed stretch {stretch:.3f} um")
    stretch, _, names = max(ranked)
    chosen = args.instance or names[0]
    if chosen not in feeds:
        raise files.InputError(f"{args.top_def}: no copy {chosen}")
    print(f"feed: writing the feed of {chosen}")

    placed = design["components"][chosen]
    header = [f"{master} fed at the crossings of the top's {strap_layer} straps over its {pin_layer} supply pins,",
              f"as the top places {chosen} ({placed['orient']} at "
              f"{placed['x'] / units:.3f}, {placed['y'] / units:.3f})."]
    own = reach(tuple(feeds[chosen]), pins, units)
    if own == stretch:
        header += [f"Of the {len(groups)} distinct feeds among the copies this one leaves the longest stretch",
                   f"of supply pin from a feed point ({own:.3f} um)."]
    else:
        header += [f"It leaves {own:.3f} um of supply pin from a feed point, where the worst of the",
                   f"{len(groups)} distinct feeds among the copies leaves {stretch:.3f} um."]
    write_sources(args.out, feeds[chosen], pin_layer, units, header, args)
    return 0


# ----------------------------------------------------------------------------
# Top feed
# ----------------------------------------------------------------------------
def top_feed(args):
    top = tcl_settings([args.top_settings, args.top_floorplan])
    strap_layer = top["supply_pin_layer"]
    stripe = stripe_settings(args.top_floorplan, strap_layer, top)

    design = files.read_def(args.top_def)
    units = design["units"]
    wires, _ = special_wiring(args.top_def)
    straps = straps_on(wires, strap_layer, args.top_def)
    faults = check_straps(straps, stripe, files.core_box(design), units, strap_layer)
    nets = args.nets.split(",")
    if sorted(nets) != sorted({strap[0] for strap in straps}):
        faults.append(f"the upper straps carry {', '.join(nets)}, the {strap_layer} straps "
                      f"{', '.join(sorted({strap[0] for strap in straps}))}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL feed: {fault}")
        print(f"feed: {len(faults)} faults, no file written")
        return 1

    # Upper straps alternate between the nets, each net at the full pitch
    pitch = round(args.pitch * units)
    die = design["die"]
    rails = []
    for index, net in enumerate(nets):
        y = die[1] + round(args.offset * units) + index * pitch // len(nets)
        while y <= die[3]:
            rails.append((net, y))
            y += pitch

    points = sorted((net, x, y) for net, x, low, high, _ in straps
                    for rail_net, y in rails if rail_net == net and low <= y <= high)
    for net in nets:
        count = sum(1 for point in points if point[0] == net)
        print(f"feed: {net} {count} points, {sum(1 for rail in rails if rail[0] == net)} upper straps")

    header = [f"The top fed where upper straps at a pitch of {args.pitch:g} um per net, alternating "
              f"{', '.join(nets)},",
              f"the first {args.offset:g} um above the die's south edge, cross its {strap_layer} straps."]
    write_sources(args.out, points, strap_layer, units, header, args)
    return 0


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_sources(path, points, layer, units, header, args):
    rule = "# " + "=" * 76
    lines = ["# Generated by scripts/feed_points.py from the built layout (make feed-points), do not edit",
             rule, f"# {os.path.basename(path)} : supply feed points of the {args.level}", rule]
    lines += [f"# {line}" for line in header]
    lines += ["", "[power]"]
    for net in sorted({point[0] for point in points}):
        lines.append(f"sources.{net} = [")
        for _, x, y in (point for point in points if point[0] == net):
            lines.append(f'    ["{layer}", {x / units:.3f}, {y / units:.3f}],')
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"feed: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("partition", "top"))
    parser.add_argument("--top-def", required=True, help="DEF of the top with its supply wiring")
    parser.add_argument("--top-settings", default="flow/pusch_top.tcl")
    parser.add_argument("--top-floorplan", default="flow/floorplan_pusch_top.tcl")
    parser.add_argument("--partition-settings", default="flow/pusch_carrier.tcl")
    parser.add_argument("--lef", help="abstract of the partition")
    parser.add_argument("--instance", help="copy whose feed is written (default: the worst)")
    parser.add_argument("--pitch", type=float, help="upper strap pitch of one net, um")
    parser.add_argument("--offset", type=float, help="first upper strap above the die's south edge, um")
    parser.add_argument("--nets", default="VDD,VSS", help="nets of the upper straps in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.level == "partition":
            if not args.lef:
                parser.error("partition needs --lef")
            return partition_feed(args)
        if args.pitch is None or args.offset is None:
            parser.error("top needs --pitch and --offset")
        return top_feed(args)
    except files.InputError as error:
        print(f"FAIL feed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
