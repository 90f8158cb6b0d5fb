#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : synthesized cells and area by unit
# ============================================================================
"""Cells and area of a flat synthesized netlist by unit, and unread or constant registers."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def unit_of(name, depth):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if len(parts) == 1:
        return "(top level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], help="hardened block without a LEF here")
    args = parser.parse_args()

    try:
        masters = files.read_lef(files.platform_lefs(args.platform))
        for block in args.block:
            masters[block] = {"class": "BLOCK", "width": 0.0, "height": 0.0}
        top = files.top_module(files.read_netlist(args.netlist), args.top)
    except files.InputError as error:
        print(f"unit_cells: FAIL, {error}")
        return 1

    # Drivers and loads of every net bit
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(top.instances):
        for pin, bits in pins.items():
            for bit in bits:
                if is_output(pin):
                    driver[bit] = index
                else:
                    loads[bit].append(index)
    for left, right in top.assigns:
        for target, source in zip(left, right):
            loads[source].append(("assign", target))

    # Sinks carry the unit of their name; logic goes to the nearest sink behind it
    unit = {}
    frontier = []
    for index, (master, name, pins) in enumerate(top.instances):
        if REGISTER.match(master) or master not in masters or masters[master]["class"].startswith("BLOCK"):
            unit[index] = unit_of(name, args.depth)
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            master, name, pins = top.instances[index]
            for pin, bits in pins.items():
                if is_output(pin):
                    continue
                for bit in bits:
                    source = driver.get(bit)
                    if source is not None and source not in unit:
                        unit[source] = unit[index]
                        following.append(source)
        frontier = following

    # Area by unit
    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    unknown = 0
    for index, (master, name, pins) in enumerate(top.instances):
        if master not in masters:
            print(f"unit_cells: FAIL, no LEF has the master {master}")
            return 1
        if masters[master]["class"].startswith("BLOCK"):
            continue
        owner = unit.get(index, "(output logic)")
        cells[owner] += 1
        area[owner] += masters[master]["width"] * masters[master]["height"]
        if REGISTER.match(master):
            registers[owner] += 1

    # Registers that nothing reads or that hold a constant
    unread, constant = [], []
    for index, (master, name, pins) in enumerate(top.instances):
        if not REGISTER.match(master) or master.startswith("ICG"):
            continue
        outputs = [bit for pin, bits in pins.items() if is_output(pin) for bit in bits]
        if not any(loads.get(bit) or re.sub(r"\[\d+\]$", "", bit) in top.ports for bit in outputs):
            unread.append(name)
        data = [bit for pin, bits in pins.items() if pin == "D" for bit in bits]
        if data and all(bit.startswith("1'b") for bit in data):
            constant.append(name)

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print(f"{'unit':<32} {'cells':>8} {'registers':>10} {'area um2':>10} {'share':>7}")
    for owner, count in sorted(cells.items(), key=lambda item: -area[item[0]]):
        print(f"{owner:<32} {count:>8} {registers[owner]:>10} {area[owner]:>10.1f} {100 * area[owner] / total_area:>6.1f}%")
    print(f"{'total':<32} {total_cells:>8} {sum(registers.values()):>10} {total_area:>10.1f} {100.0:>6.1f}%")
    print(f"registers without a load: {len(unread)}")
    for name in unread[:20]:
        print(f"  {name}")
    print(f"registers with a constant data input: {len(constant)}")
    for name in constant[:20]:
        print(f"  {name}")
    status = "pass" if not unread and not constant else "FAIL"
    print(f"unit_cells: {status}")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
