#!/usr/bin/env python3
"""Clock insertion delay tables of the integration notes' section on the
1.2 GHz grade, from the grade's hand-off views, and the clock arrival at the
port registers against the block's mean, from the grade's clock arrival
reports (scripts/clock_arrivals.tcl).

    release_tables.py --doc doc/integration.rst --handoff build/grade/out/handoff \
        --arrivals base=build/grade/out/checks/clock_arrivals \
        --arrivals narrow=build/grade/out/checks/narrow/clock_arrivals \
        --revision base --revision narrow
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import integration_tables as base  # noqa: E402

REVISIONS = {"base": ("grade-base", "1.2 GHz base"), "narrow": ("grade-narrow", "1.2 GHz narrowed")}

# Rows of the arrival table: the report's label and the table's
ARRIVAL_ROWS = (
    ("every register of the block", "Every register of the block"),
    ("the partitions' registers", "The partitions' registers"),
    ("the top's own registers", "The top's own registers"),
    ("the top's registers behind its inputs", "Port registers behind the inputs"),
    ("the top's registers ahead of its outputs", "Port registers ahead of the outputs"),
)
ARRIVAL_CORNERS = ("SS", "FF")
ARRIVAL_LINE = re.compile(r"^(.+?)\s+(\d+)\s+mean\s+(-?[0-9.]+)\s+least\s+(-?[0-9.]+)\s+most\s+(-?[0-9.]+)\s*$")


def read_arrivals(report):
    """{label: (count, mean, least, most)} of one clock arrival report."""
    found = {}
    for line in report.read_text().splitlines():
        match = ARRIVAL_LINE.match(line)
        if match:
            label, count, mean, least, most = match.groups()
            found[label.strip()] = (int(count), float(mean), float(least), float(most))
    missing = [label for label, _ in ARRIVAL_ROWS if label not in found]
    if missing:
        raise ValueError(f"{report} has no line for {', '.join(missing)}")
    return found


def arrival_block(name, folder):
    rows = []
    for corner in ARRIVAL_CORNERS:
        found = read_arrivals(folder / f"{corner}.rpt")
        block = found[ARRIVAL_ROWS[0][0]][1]
        for label, title in ARRIVAL_ROWS:
            count, mean, least, most = found[label]
            rows.append((corner, title, f"{count:,}", f"{mean:.1f}", f"{least:.1f}", f"{most:.1f}",
                         f"{mean - block:+.1f}"))
    return base.sentence(f"The following table gives the arrival of clk's rising edge at the registers of "
                         f"the {name} block in its flat run, midway between the early and the late arrival, "
                         "as the port budgets count it: the block's mean over every register, partitions "
                         "included, and the top's port registers against it (scripts/clock_arrivals.tcl, "
                         "mode func, the final parasitics).") + \
        base.rst_table(("Corner", "Registers", "Count", "Mean (ps)", "Least (ps)", "Most (ps)",
                        "Against the mean (ps)"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder of the grade's copy")
    parser.add_argument("--arrivals", action="append", default=[],
                        help="REVISION=FOLDER of the revision's clock arrival reports, once for each")
    parser.add_argument("--revision", action="append", choices=sorted(REVISIONS), required=True,
                        help="revision whose tables are written, once for each")
    args = parser.parse_args()
    text = args.doc.read_text()
    try:
        arrivals = dict(entry.split("=", 1) for entry in args.arrivals)
        for folder in args.revision:
            key, name = REVISIONS[folder]
            text = base.replace_block(text, f"{key} insertion", base.insertion_block(name, args.handoff / folder))
            if folder not in arrivals:
                raise ValueError(f"no --arrivals folder for {folder}")
            text = base.replace_block(text, f"{key} arrival", arrival_block(name, Path(arrivals[folder])))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}")
        return 1
    args.doc.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
