#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of release 1.3
# ============================================================================
"""Release 1.3 shares the grade's layout, so its design description takes the
RTL and bench from the grade's copy and the 1.125 GHz constraints from the
1.3 copy.

    design_json.py --design DESIGN.json --rtl GRADE_COPY --constraints COPY --out OUT.json
"""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as f:
        design = json.load(f)

    design["files"] = [f"{args.rtl}/{path}" for path in design["files"]]
    design["inc"] = [f"{args.rtl}/{path}" for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{args.rtl}/{path}" for path in bench.get(key, [])]
    bench["plusargs"] = [f"{run} +cases={args.rtl}/tests/cases" for run in bench["plusargs"]]
    design["model"] = f"{args.rtl}/{design['model']}"
    design["flow"]["sdc"] = [f"{args.constraints}/{path}" for path in design["flow"]["sdc"]]

    with open(args.out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
