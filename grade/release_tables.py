#!/usr/bin/env python3
"""Clock insertion delay tables of the integration notes' section on the
1.2 GHz grade, from the grade's hand-off views.

    release_tables.py --doc doc/integration.rst --handoff build/grade/out/handoff \
        --revision base --revision narrow
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import integration_tables as base  # noqa: E402

REVISIONS = {"base": ("grade-base", "1.2 GHz base"), "narrow": ("grade-narrow", "1.2 GHz narrowed")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder of the grade's copy")
    parser.add_argument("--revision", action="append", choices=sorted(REVISIONS), required=True,
                        help="revision whose table is written, once for each")
    args = parser.parse_args()
    text = args.doc.read_text()
    try:
        for folder in args.revision:
            key, name = REVISIONS[folder]
            text = base.replace_block(text, f"{key} insertion", base.insertion_block(name, args.handoff / folder))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}")
        return 1
    args.doc.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
