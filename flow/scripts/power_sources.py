#!/usr/bin/env python3
"""IR-drop source points of a level, from the M9 straps of its floorplan

The chip lands on every third M9 strap of each rail, starting with the second from the west, at points 48 um
apart along the strap, the first 24 um from the die's south edge. This script finds the straps in the DEF,
prints the [power] sources lines of the sign-off configuration and, with --config, fails when that
configuration's lines differ, so that a change of the grid or the outline cannot leave stale sources behind.
"""

import argparse
import re
import sys

FIRST_STRAP = 1
STRAP_STEP = 3
FIRST_Y_UM = 24.0
STEP_Y_UM = 48.0
LAYER = "M9"


def straps(text, net):
    start = text.find("SPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise ValueError("the DEF has no SPECIALNETS section")
    section = text[start:end]
    match = re.search(r"^\s*- %s\b(.*?);\s*$" % net, section, re.M | re.S)
    if not match:
        raise ValueError(f"the DEF has no special net {net}")
    found = set()
    for wire in re.finditer(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % LAYER, match.group(1)):
        width, x, y0, x1, y1 = wire.groups()
        if x1 not in ("*", x):
            raise ValueError(f"{net} has an {LAYER} stripe that is not north-south at x {x}")
        found.add((int(x), int(y0), int(y1) if y1 != "*" else int(y0)))
    if not found:
        raise ValueError(f"{net} has no {LAYER} stripes")
    return sorted(found)


def sources(text):
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    points = {}
    for net in ("VDD", "VSS"):
        chosen = straps(text, net)[FIRST_STRAP::STRAP_STEP]
        points[net] = []
        for x, y0, y1 in chosen:
            y = die[1] / dbu + FIRST_Y_UM
            while y * dbu <= y1:
                if y * dbu >= y0:
                    points[net].append([LAYER, round(x / dbu, 3), round(y, 3)])
                y += STEP_Y_UM
    return points


def toml_line(net, points):
    return f"sources.{net} = [" + ", ".join(f'["{l}", {float(x)}, {float(y)}]' for l, x, y in points) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the power grid")
    parser.add_argument("--config", help="sign-off configuration whose [power] sources must match")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            points = sources(handle.read())
    except (OSError, ValueError, AttributeError) as error:
        print(f"Power sources: FAIL, {error}")
        return 1
    lines = [toml_line(net, points[net]) for net in ("VDD", "VSS")]
    for line in lines:
        print(line)
    print(f"Power sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points on {LAYER}")
    if args.config:
        with open(args.config) as handle:
            config = [line.strip() for line in handle if line.startswith("sources.")]
        if config != lines:
            print(f"Power sources: FAIL, {args.config} differs from the points of {args.def_file}")
            return 1
        print(f"Power sources: PASS, {args.config} feeds the grid where the chip lands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
