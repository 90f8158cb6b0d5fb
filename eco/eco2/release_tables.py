#!/usr/bin/env python3
"""Clock insertion delay tables of the integration notes' release 1.2
section, from each 1.2 revision's hand-off views. The spare tables of the
section come from eco/eco2/spare_check.py.

    release_tables.py --doc doc/integration.rst --handoff build/handoff
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import integration_tables as base  # noqa: E402

REVISIONS = {"base-1.2": "release 1.2 base", "narrow-1.2": "release 1.2 narrowed"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder with the 1.2 revisions")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
