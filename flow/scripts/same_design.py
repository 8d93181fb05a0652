#!/usr/bin/env python3
"""Compare a level's design file with design.json

A level whose design file carries no define and lists the same sources, constraints and bench as design.json
may use bega_bse's synthesized netlist and bench results. Any difference, a define included, gives the level
its own synthesis and bench run. Exit 0 when the two files are the same design, 1 when they differ, 2 when one
cannot be read.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="design.json")
    parser.add_argument("level", help="the level's design file")
    args = parser.parse_args()
    try:
        with open(args.reference) as handle:
            reference = json.load(handle)
        with open(args.level) as handle:
            level = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"Design inputs: FAIL, {error}")
        return 2
    if not isinstance(reference, dict) or not isinstance(level, dict):
        print("Design inputs: FAIL, a design file is not a JSON object")
        return 2

    differing = sorted(key for key in set(reference) | set(level) if reference.get(key) != level.get(key))
    defines = [key for key in level if "define" in key.lower()]
    if differing or defines:
        print(f"Design inputs: {args.level} differs from {args.reference} in {', '.join(differing or defines)}; "
              "the level needs its own synthesis and bench run")
        return 1
    print(f"Design inputs: {args.level} equals {args.reference} in all {len(reference)} keys "
          f"({len(reference.get('files', []))} sources, the constraints {', '.join(reference.get('flow', {}).get('sdc', []))}, "
          f"bench {reference.get('bench', {}).get('top')}, no define); the level uses bega_bse's netlist and bench results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
