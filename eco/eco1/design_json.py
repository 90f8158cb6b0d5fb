#!/usr/bin/env python3
"""Design description of an ECO copy: the base level's description with its
RTL, bench, data, model and constraint paths moved into the patched copy.

    design_json.py designs/pusch_carrier.json build/eco1/source OUT.json
"""
import json
import sys


def moved(path, prefix):
    return f"{prefix}/{path}"


def main():
    base, prefix, out = sys.argv[1:4]
    with open(base) as f:
        design = json.load(f)
    design["files"] = [moved(p, prefix) for p in design["files"]]
    design["inc"] = [moved(p, prefix) for p in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(p, prefix) for p in bench.get(key, [])]
    bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    design["model"] = moved(design["model"], prefix)
    design["flow"]["sdc"] = [moved(p, prefix) for p in design["flow"]["sdc"]]
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
