#!/usr/bin/env python3
"""Generated tables of the integration notes' release 1.1 section: the
clock insertion delay of each 1.1 revision's views and the spare cells.
The outline, pin and supply tables of release 1.0 hold for 1.1 unchanged,
because the 1.1 layouts keep the 1.0 outlines, pins and grids.

    release_tables.py --doc doc/integration.rst --handoff build/handoff \
        --def build/eco1/pusch_carrier/final/final.def
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import integration_tables as base  # noqa: E402
import spare_table  # noqa: E402

REVISIONS = {"base-1.1": "release 1.1 base", "narrow-1.1": "release 1.1 narrowed"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder with the 1.1 revisions")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the 1.1 partition")
    args = parser.parse_args()
    text = args.doc.read_text()
    try:
        for revision, name in REVISIONS.items():
            text = base.replace_block(text, f"{revision} insertion",
                                      base.insertion_block(name, args.handoff / revision))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}")
        return 1
    args.doc.write_text(text)
    return spare_table.main_with(args.doc, args.def_path)


if __name__ == "__main__":
    sys.exit(main())
