#!/usr/bin/env python3
"""Spare cells of a release 1.2 top, from its final DEF.

    spare_check.py --def build/eco2/base_spares/pusch_top/final/final.def \
        --start build/eco1/base_top/pusch_top/final/final.def --lef CELLS.lef ... \
        [--listing reports/spares_cells.txt] [--doc doc/integration.rst --block base] [--table OUT.rst]

Checks that every cluster has the partition's mix and its tie cell, that
every spare input is on its cluster's tie net and no spare output drives a
net, that each spare flop's clock is a leaf of the tree (a net that a clock
buffer drives and that reaches other registers), and that the spares are
0.4% to 0.6% of the top's own cells in the start layout. Gives the largest
Manhattan distance from any of the top's own registers to the centre of its
nearest cluster, and with --max-farthest fails when it exceeds that many um.
With --doc, rewrites the text between
'.. generated 1.2 spares BLOCK' and '.. end generated' with the table.
Exit 1 on the first failed check, with its reason.
"""
import argparse
import re
import sys
import textwrap
from collections import Counter, OrderedDict
from pathlib import Path

MIX = {"nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2), "inv": ("INVx1", 2), "buf": ("BUFx2", 1),
       "ao22": ("AO22x1", 1), "tielo": ("TIELOx1", 1)}
FLOP = "SDFHx1"
SHARE = (0.4, 0.6)
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
FILL_OR_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"spare_check: FAIL, {message}")
    sys.exit(1)


def read_pins(lefs):
    """Direction of each pin of each master."""
    pins, sizes = {}, {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for name, master, status, x, y in re.findall(
            r"\n\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS")):
        cells[name] = (master, status, int(x) / units, int(y) / units)
    nets = {}
    for entry in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return cells, nets


def base_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True, help="the layout before the spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--block")
    parser.add_argument("--max-farthest", type=float, help="um; the farthest own register from a cluster centre may be no farther")
    parser.add_argument("--table")
    parser.add_argument("--listing", help="the ECO stage's reports/spares_cells.txt, for each cluster's unit and place")
    args = parser.parse_args()

    pins, sizes = read_pins(args.lef)
    cells, nets = read_def(args.def_path)
    start_cells, _ = read_def(args.start)

    # Clusters and their mix
    clusters = OrderedDict()
    for name, (master, status, x, y) in cells.items():
        match = re.fullmatch(r"(spare_\d+)_([a-z0-9]+)_(\d+|tielo)", name) or re.fullmatch(r"(spare_\d+)_(tielo)", name)
        if name.startswith("spare_") and not match:
            fail(f"spare cell {name} is named outside the scheme")
        if match:
            clusters.setdefault(match.group(1), []).append((name, match.group(2), master, status, x, y))
    if not clusters:
        fail(f"no spare cell in {args.def_path}")
    flops = 0
    for cluster, members in clusters.items():
        kinds = Counter(kind for _, kind, _, _, _, _ in members)
        for kind, (cell, count) in MIX.items():
            if kinds[kind] != count:
                fail(f"{cluster} has {kinds[kind]} {kind}, the mix has {count}")
        flops += kinds["sdfh"]
        if kinds["sdfh"] > 1 or set(kinds) - set(MIX) - {"sdfh"}:
            fail(f"{cluster} holds {dict(kinds)}, outside the mix")
        for name, kind, master, status, x, y in members:
            wanted = FLOP if kind == "sdfh" else MIX[kind][0]
            if base_master(master) != wanted:
                fail(f"{name} is a {master}, the mix has {wanted}")
            if status != "PLACED":
                fail(f"{name} is {status}")
    if flops != (len(clusters) + 1) // 2:
        fail(f"{flops} spare flops in {len(clusters)} clusters, the mix has one in every second cluster")

    # Connections
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            master = cells.get(inst, ("",))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, master)
    for cluster, members in clusters.items():
        tie = f"{cluster}_tielo"
        low = pin_net.get((tie, "L"))
        if low is None:
            fail(f"the tie cell of {cluster} drives no net")
        for name, kind, master, status, x, y in members:
            if master not in pins:
                fail(f"no LEF pin list for {master}")
            for pin, direction in pins[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and pin != "CLK" and net != low:
                    fail(f"{name}/{pin} is on {net}, not on its cluster's tie net {low}")
                if direction == "OUTPUT" and kind != "tielo" and net is not None:
                    loads = [term for term in nets[net] if term != (name, pin)]
                    if loads:
                        fail(f"{name}/{pin} drives {net}")
            if kind == "sdfh":
                clock = pin_net.get((name, "CLK"))
                driver = drivers.get(clock)
                if clock is None or driver is None or not base_master(driver[1]).startswith("BUF") \
                        or driver[0].startswith("spare_"):
                    fail(f"{name}/CLK is on {clock}, which no clock buffer of the tree drives")
                others = [inst for inst, pin in nets[clock]
                          if pin == "CLK" and not inst.startswith("spare_") and REGISTER.match(cells[inst][0])]
                if not others:
                    fail(f"{name}/CLK is on {clock}, which clocks no other register")

    # Share of the top's own cells
    def own(cell_map):
        return [name for name, (master, *_rest) in cell_map.items()
                if master in sizes and not FILL_OR_TAP.match(master) and not name.startswith("spare_")]
    own_cells = own(start_cells)
    spares = sum(len(members) for members in clusters.values())
    share = 100.0 * spares / len(own_cells)
    if not SHARE[0] <= share <= SHARE[1]:
        fail(f"{spares} spare cells are {share:.2f}% of {len(own_cells)} own cells, outside {SHARE}")

    # Farthest register
    centres = {}
    for cluster, members in clusters.items():
        xs = [x + sizes[m][0] / 2 for _, _, m, _, x, _ in members]
        ys = [y + sizes[m][1] / 2 for _, _, m, _, _, y in members]
        centres[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))
    farthest, farthest_distance = None, -1.0
    registers = 0
    for name, (master, status, x, y) in cells.items():
        if name.startswith("spare_") or master not in sizes or not REGISTER.match(master):
            continue
        registers += 1
        point = (x + sizes[master][0] / 2, y + sizes[master][1] / 2)
        distance = min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres.values())
        if distance > farthest_distance:
            farthest, farthest_distance = name, distance
    if registers == 0:
        fail("no register of the top's own")
    if args.max_farthest is not None and farthest_distance > args.max_farthest:
        fail(f"the farthest own register, {farthest.replace(chr(92), '')}, is {farthest_distance:.1f} um "
             f"from a cluster centre, over {args.max_farthest:g} um")

    places = {}
    if args.listing:
        for line in Path(args.listing).read_text().splitlines():
            match = re.match(r"(spare_\d+) (\S+) \{([^}]*)\}", line)
            if match:
                unit = {"links": "link channels"}.get(match.group(2), match.group(2).replace("_", " "))
                places[match.group(1)] = (unit, match.group(3))
    rows = []
    for cluster, members in clusters.items():
        masters = Counter(base_master(master) for _, _, master, *_ in members)
        mix = ", ".join(f"{masters[m]} {m}" for m in sorted(masters))
        cx, cy = centres[cluster]
        unit, place = places.get(cluster, ("", ""))
        rows.append((f"``{cluster}_*``", unit, place, f"{cx:.1f}, {cy:.1f}", mix))
    header = ("Cluster", "Over", "Place", "Centre (um)", "Cells")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    summary = (f"{spares} spare cells in {len(clusters)} clusters ({flops} flops), {share:.2f}% of "
               f"{len(own_cells)} own cells; farthest own register from a cluster centre "
               f"{farthest_distance:.1f} um (Manhattan), {farthest.replace(chr(92), '')}")
    table = "\n".join(lines)
    print(table)
    print(f"spare_check: pass, {summary}")
    if args.table:
        Path(args.table).write_text(table + "\n\n" + summary + "\n")
    if args.doc:
        if not args.block:
            fail("--doc needs --block")
        doc = Path(args.doc).read_text()
        begin = f".. generated 1.2 spares {args.block}\n"
        if begin not in doc:
            fail(f"no '{begin.strip()}' in {args.doc}")
        head, rest = doc.split(begin, 1)
        if ".. end generated" not in rest:
            fail(f"no end of the generated block in {args.doc}")
        tail = rest.split(".. end generated", 1)[1]
        note = (f"Generated by eco/eco2/spare_check.py from {args.def_path}. {summary}.")
        note = textwrap.fill(note, 78)
        Path(args.doc).write_text(head + begin + "\n" + note + "\n\n" + table + "\n\n" + ".. end generated" + tail)


if __name__ == "__main__":
    main()
