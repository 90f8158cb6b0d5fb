#!/usr/bin/env python3
# ============================================================================
# power_figures.py : power of each level split by source
# ============================================================================
"""Standard-cell, SRAM Liberty and specified-SRAM power of sign-off runs, from power/instances.tsv."""

import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STD_CELL = r"_ASAP7_75t_(R|L|SL)$"
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LEVEL_RUN = re.compile(r"(\S+)/report\.json says PASS")

# Agreement with the sign-off report, in mW
TOLERANCE_MW = 0.01


class FigureError(Exception):
    pass


def specified_sram(paths):
    table = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FigureError(f"{path} is missing")
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        table.update(data.get("power", {}).get("macro_mw", {}))
    if not table:
        raise FigureError(f"no power.macro_mw in {', '.join(paths)}")
    return table


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise FigureError(f"{path} has no figure {name}")
    return report


def run_macros(folder):
    masters = set()
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        with open(path) as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    masters.add(match.group(1))
    return masters


def hardened_blocks(report):
    """Master name of each hardened block, with the run that its copies count with."""
    blocks = {}
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = LEVEL_RUN.search(item.get("text", ""))
        if not match:
            raise FigureError(f"levels item {item.get('name')!r} names no run: {item.get('text')!r}")
        blocks[item["name"]] = os.path.basename(match.group(1))
    return blocks


def read_run(folder, sram_mw, std_pattern):
    name = os.path.basename(os.path.normpath(folder))
    report = read_report(folder)
    blocks = hardened_blocks(report)
    macros = run_macros(folder)
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")

    run = {"name": name, "folder": folder, "report": report, "blocks": blocks,
           "std_w": 0.0, "std_leakage_w": 0.0, "sram_w": 0.0, "sram_specified_mw": 0.0,
           "srams": {}, "block_copies": {}, "block_w": 0.0}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            raise FigureError(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            line = "\t".join(row)[:80]
            if len(row) != len(HEADER):
                raise FigureError(f"{path}:{number}: unparsed line {line!r}")
            instance, cell = row[0], row[1]
            try:
                leakage, total = float(row[4]), float(row[5])
            except ValueError:
                raise FigureError(f"{path}:{number}: unparsed power in {line!r}")

            if cell in sram_mw:
                run["sram_w"] += total
                run["sram_specified_mw"] += sram_mw[cell]
                run["srams"][cell] = run["srams"].get(cell, 0) + 1
            elif cell in blocks:
                run["block_w"] += total
                run["block_copies"][cell] = run["block_copies"].get(cell, 0) + 1
            elif cell in macros:
                raise FigureError(f"{path}:{number}: {instance} is a macro of the run ({cell}) "
                                  f"with no entry in power.macro_mw")
            elif re.search(std_pattern, cell):
                run["std_w"] += total
                run["std_leakage_w"] += leakage
            else:
                raise FigureError(f"{path}:{number}: {instance} has master {cell}, which is no "
                                  f"standard cell, no SRAM of power.macro_mw and no hardened block")
    return run


def level_rows(runs):
    rows = []
    notes = []
    by_name = {run["name"]: run for run in runs}
    for run in runs:
        report = run["report"]["figures"]
        std = 1e3 * run["std_w"]
        liberty = 1e3 * run["sram_w"]
        specified = run["sram_specified_mw"]

        # Sign-off charges each SRAM its Liberty power plus power.macro_mw
        if not run["block_copies"]:
            total = std + liberty + specified
            if abs(total - report["power_mw"]) > TOLERANCE_MW:
                raise FigureError(f"{run['name']}: cells {std:.3f} + SRAM Liberty {liberty:.3f} + specified "
                                  f"{specified:.3f} mW differ from the report's {report['power_mw']:.3f} mW")
            count = sum(run["srams"].values())
            rows.append((run["name"], f"partition, {count} SRAMs", std, liberty, specified, total))
            continue

        # A top: its own cells, then the whole block
        rows.append((run["name"], "top's own cells", std, liberty, specified, std + liberty + specified))
        block = [std, liberty, specified, std + liberty + specified + 1e3 * run["block_w"]]
        for master, copies in sorted(run["block_copies"].items()):
            source = run["blocks"][master]
            if source not in by_name:
                raise FigureError(f"{run['name']}: each {master} counts with run {source}, "
                                  f"which is not among the run folders read")
            part = by_name[source]
            part_total = part["report"]["figures"]["power_mw"]
            block[0] += copies * 1e3 * part["std_w"]
            block[1] += copies * 1e3 * part["sram_w"]
            block[2] += copies * part["sram_specified_mw"]
            block[3] += copies * part_total
            notes.append(f"{run['name']}: {copies} copies of {master} ({1e3 * run['block_w']:.3f} mW in its "
                         f"instances.tsv), each charged the {part_total:.2f} mW of run {source}")
        if abs(block[3] - report["power_mw"]) > TOLERANCE_MW:
            raise FigureError(f"{run['name']}: own cells and partitions give {block[3]:.3f} mW, "
                              f"the report {report['power_mw']:.3f} mW")
        copies = sum(run["block_copies"].values())
        rows.append((run["name"], f"block, top and {copies} partitions", *block))
    return rows, notes


def render(rows, notes, runs, limits):
    header = ("Configuration", "Level", "Std cells", "SRAM Liberty", "SRAM specified",
              "Sign-off", "Cells + Liberty", "Cells + specified")
    table = [header]
    for name, level, std, liberty, specified, total in rows:
        table.append((name, level, f"{std:.2f}", f"{liberty:.2f}", f"{specified:.2f}", f"{total:.2f}",
                      f"{std + liberty:.2f}", f"{std + specified:.2f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    lines = ["Power by source, in mW at the workload of each sign-off run (TT). The sign-off",
             "figure charges each SRAM its Liberty power plus its power.macro_mw entry.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    lines += ["Partitions at the top:", ""] + [f"- {note}" for note in notes] + [""]
    lines += ["Run folders read:", ""] + [f"- {run['folder']}" for run in runs]
    lines += ["", f"Specified SRAM power from {', '.join(limits)}."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folder, partitions and tops in any order")
    parser.add_argument("--limits", action="append", required=True, help="file with power.macro_mw")
    parser.add_argument("--std-cells", default=STD_CELL, help="pattern of standard-cell masters")
    parser.add_argument("--out", help="file for the report, besides stdout")
    args = parser.parse_args()

    try:
        sram_mw = specified_sram(args.limits)
        runs = [read_run(folder, sram_mw, args.std_cells) for folder in args.runs]
        rows, notes = level_rows(runs)
    except (FigureError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_figures: FAIL, {error}")
        return 1

    text = render(rows, notes, runs, args.limits)
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
