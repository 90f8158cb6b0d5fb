#!/usr/bin/env python3
# ============================================================================
# utilization.py : partition utilization at the floorplan, final density
# ============================================================================
"""Partition utilization as the specification defines it, from the floorplan DEF."""

import argparse
import os
import sys

import design_files as files


def areas(design, masters, with_physical):
    """Standard-cell and macro area in um2."""
    cells = macros = 0.0
    counted = 0
    for component in design["components"].values():
        kind = files.kind_of(masters, component["master"])
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        if kind == "block":
            macros += size
        elif kind == "cell" or (with_physical and not master["class"].startswith("CORE SPACER")):
            cells += size
            counted += 1
    return cells, macros, counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, with scan flops")
    parser.add_argument("--final", help="DEF of the last stage, for the density")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--target", type=float, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
    parser.add_argument("--max", type=float, help="highest utilization in percent")
    args = parser.parse_args()
    if args.target is None and args.max is None:
        parser.error("give --target, --max or both")

    try:
        masters = files.read_lef(files.platform_lefs(args.platform) + args.lef)
        floorplan = files.read_def(args.floorplan)
        core = files.core_box(floorplan)
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / floorplan["units"] ** 2
        cells, macros, counted = areas(floorplan, masters, with_physical=False)
        final = None
        if args.final:
            final_def = files.read_def(args.final)
            final_core = files.core_box(final_def)
            final_cells, final_macros, final_counted = areas(final_def, masters, with_physical=True)
            final_area = (final_core[2] - final_core[0]) * (final_core[3] - final_core[1]) / final_def["units"] ** 2
            final = (final_cells, final_area - final_macros, final_counted)
    except files.InputError as error:
        print(f"utilization: FAIL, {error}")
        return 1

    if counted == 0 or core_area <= macros:
        print(f"utilization: FAIL, {counted} cells in a core of {core_area:.1f} um2 with {macros:.1f} um2 of macros")
        return 1
    measured = 100.0 * cells / (core_area - macros)

    failures = []
    if args.target is not None and abs(measured - args.target) > args.tolerance:
        failures.append(f"{measured:.2f}% is more than {args.tolerance} points from {args.target}%")
    if args.max is not None and measured > args.max:
        failures.append(f"{measured:.2f}% is above {args.max}%")

    print(f"{'item':<38} {'value':>12}")
    print(f"{'standard cells at the floorplan':<38} {counted:>12}")
    print(f"{'standard-cell area (um2)':<38} {cells:>12.1f}")
    print(f"{'core area (um2)':<38} {core_area:>12.1f}")
    print(f"{'macro area (um2)':<38} {macros:>12.1f}")
    print(f"{'utilization':<38} {measured:>11.2f}%")
    if args.target is not None:
        print(f"{'target':<38} {args.target:>11.2f}%")
    if args.max is not None:
        print(f"{'limit':<38} {args.max:>11.2f}%")
    if final:
        print(f"{'final density, for information':<38} {100.0 * final[0] / final[1]:>11.2f}%")
        print(f"note: the final density counts {final[2]} cells, taps, tree and repair buffers included, fill and decap left out")
    print(f"utilization: {'FAIL, ' + '; '.join(failures) if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
