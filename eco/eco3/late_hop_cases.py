#!/usr/bin/env python3
# ============================================================================
# late_hop_cases.py : set-release cases of the latest swap RE with hopping
# ============================================================================
"""Writes the set-release cases of the latest swap RE of a slot (S = 11, L = 3,
one PRB at P1 = 10) with hop 1 at P2 = 0 to 10 and DMRS on symbols 11 and 12
or 11 and 13, each bounded by the window from the dropping marker. The cases
come from the copy's own generator, at the seed of release_late.

    late_hop_cases.py --cases COPY/tests/cases --out FOLDER
"""
import argparse
import dataclasses
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.path.insert(0, args.cases)
    import gen_cases

    seed = 2024 + list(gen_cases.CASES).index("release_late")
    for dmrs in ((11, 12), (11, 13)):
        for prb2 in range(gen_cases.SHORT_GRID_PRBS):
            name = f"late_hop_p{prb2}_d{dmrs[0]}_{dmrs[1]}"
            load = gen_cases.release_load_set(1, 10, first_sym=11, nsym=3, dmrs=dmrs)
            load = dataclasses.replace(load, prb2=prb2, hop=1)
            run = gen_cases.release_next_swap(name, seed, load, bound=gen_cases.RELEASE_WINDOW)
            run.save(args.out)
            print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
