#!/usr/bin/env python3
"""Bad cases for pins_unmoved.py, made from a good top DEF.

    pin_cases.py --def build/pusch_top/final/final.def --out FOLDER

moved_pin.def has one signal pin placed one M5 track (48 units) east;
off_centre_strap.def has one VDD strap shape widened on its east side only,
which moves its centre. Exit 1 where the DEF has no such pin or strap.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = text[start:end]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    signal = re.search(r"- \S+ \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL.*?\+ PLACED \( (-?\d+) (-?\d+) \)",
                       pins, re.S)
    if not signal:
        print("pin_cases: FAIL, no placed signal pin")
        return 1
    x = int(signal.group(1))
    moved = pins[:signal.start(1)] + str(x + 48) + pins[signal.end(1):]
    (out / "moved_pin.def").write_text(text[:start] + moved + text[end:])

    strap = re.search(r"- VDD \+ NET VDD .*?\+ LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pins, re.S)
    if not strap:
        print("pin_cases: FAIL, no VDD strap on M7")
        return 1
    x2 = int(strap.group(3))
    widened = pins[:strap.start(3)] + str(x2 + 64) + pins[strap.end(3):]
    (out / "off_centre_strap.def").write_text(text[:start] + widened + text[end:])
    print(f"pin_cases: moved_pin.def and off_centre_strap.def in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
