#!/usr/bin/env python3
"""Cell count, threshold flavours and utilization of a placed DEF"""

import argparse
import fnmatch
import glob
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", macro.group(2))
            if size:
                masters[macro.group(1)] = {
                    "area": float(size.group(1)) * float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
        for site in re.finditer(r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites.setdefault(site.group(1), float(site.group(3)))
    return masters, sites, len(files)


# Read the outline, the rows and the components, a statement at a time
def read_def(path):
    design = {"dbu": 1000, "rows": [], "components": []}
    statement = ""
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    x, y, count_x, count_y, step_x = (int(fields[i]) for i in (3, 4, 7, 9, 11))
                    design["rows"].append((fields[2], x, y, count_x * step_x, count_y))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                match = COMPONENT.search(statement)
                if match:
                    place = PLACEMENT.search(match.group(3))
                    design["components"].append((match.group(1), match.group(2), place.group(1) if place else None))
                statement = ""
    return design


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="DEF of a placed, routed or final layout")
    parser.add_argument("--config", required=True, action="append", help="layout settings, later files over earlier ones")
    parser.add_argument("--lef", action="append",
                        help="LEF file or folder of LEF files (default: the kit's lef folder)")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()

    for path in [args.def_file] + args.config:
        if not os.path.isfile(path):
            print(f"CELL REPORT FAIL: {path} is missing", flush=True)
            return 1
    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")]
    masters, sites, lef_count = read_lefs(lefs)
    print(f"cell_report: {len(masters)} masters from {lef_count} LEF files", flush=True)
    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    print(f"cell_report: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    print(f"cell_report: {len(design['components'])} components, {len(design['rows'])} rows", flush=True)
    if not design["rows"] or not design["components"]:
        report("layout", False, "no rows or no components in the DEF")
        return 1

    # Sort the components into cells, taps, fill and macros
    flavours = {flavour: 0 for flavour in FLAVOUR_NAMES}
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    unplaced = []
    unknown = []
    off_convention = []
    dont_use = {}
    fill_patterns = settings.get("filler_cells", "").split()
    dont_use_patterns = settings.get("dont_use_cells", "").split()
    # Scan flops, clock gates and hold buffers are inserted on purpose although placement must not choose them.
    deliberate = ["SDFH*", "ICG*"] + settings.get("hold_delay_cells", "").split()
    allowed_flavours = settings.get("threshold_flavours", "L R SL").split()
    for name, master_name, status in design["components"]:
        master = masters.get(master_name)
        if master is None:
            unknown.append(master_name)
            continue
        if status is None:
            unplaced.append(name)
        if master["class"] == "BLOCK":
            kind = "macros"
        elif "WELLTAP" in master["class"]:
            kind = "taps"
        elif "SPACER" in master["class"] or matches(master_name, fill_patterns):
            kind = "fill"
        else:
            kind = "cells"
        counts[kind] += 1
        areas[kind] += master["area"]
        if kind != "cells":
            continue
        flavour = FLAVOUR.search(master_name)
        if flavour is None or flavour.group(1) not in allowed_flavours:
            off_convention.append(master_name)
        else:
            flavours[flavour.group(1)] += 1
        if matches(master_name, dont_use_patterns) and not matches(master_name, deliberate):
            dont_use[master_name] = dont_use.get(master_name, 0) + 1

    print(f"Cells: {counts['cells']} placed cells, {counts['taps']} taps, {counts['fill']} fill and decap cells, "
          f"{counts['macros']} macros", flush=True)
    report("masters", not unknown, f"{len(set(unknown))} masters missing from the LEF files"
           + (f", first {sorted(set(unknown))[0]}" if unknown else ""))
    report("placement", not unplaced, f"{len(unplaced)} components not placed"
           + (f", first {unplaced[0]}" if unplaced else ""))

    # Share of each threshold flavour among the cells
    cells = counts["cells"]
    shares = {flavour: 100.0 * count / cells if cells else 0.0 for flavour, count in flavours.items()}
    print("Flavours: " + ", ".join(f"{FLAVOUR_NAMES[f]} {flavours[f]} ({shares[f]:.1f}%)" for f in FLAVOUR_NAMES),
          flush=True)
    report("cell names", not off_convention and cells > 0,
           f"{len(off_convention)} cells outside the flavours {' '.join(allowed_flavours)}"
           + (f", first {off_convention[0]}" if off_convention else ""))
    report("SLVT share", cells > 0 and shares["SL"] <= args.slvt_limit,
           f"{shares['SL']:.2f}% of {cells} cells, limit {args.slvt_limit:g}%")

    # Utilization of the core, the box of the rows
    missing_sites = sorted({row[0] for row in design["rows"]} - set(sites))
    if missing_sites:
        report("rows", False, f"no LEF gives the site {missing_sites[0]}")
        return 1
    boxes = [(x, y, x + width, y + round(count * sites[site] * dbu)) for site, x, y, width, count in design["rows"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = used / (core_width * core_height)
    print(f"Utilization: {100 * utilization:.1f}% of the core {core_width:.3f} x {core_height:.3f} um "
          f"(cells {areas['cells']:.0f} um2, taps {areas['taps']:.0f} um2, macros {areas['macros']:.0f} um2)",
          flush=True)

    # Compare with the settings of the flow
    target = float(settings.get("core_utilization", "nan"))
    density = float(settings.get("place_density", "nan"))
    print(f"Settings: floorplan utilization {100 * target:.0f}%, placement density {100 * density:.0f}%, "
          f"{100 * (utilization - target):+.1f} points since the floorplan", flush=True)
    report("utilization", utilization <= density,
           f"{100 * utilization:.1f}%, at most the placement density {100 * density:.0f}%")
    listed = ", ".join(f"{name} {count}" for name, count in sorted(dont_use.items())[:5])
    report("dont-use cells", not dont_use,
           f"{sum(dont_use.values())} cells of dont_use_cells besides scan flops, clock gates and hold buffers"
           + (f" ({listed})" if dont_use else ""))

    failed = results.count(False)
    print(f"CELL REPORT {'PASS' if failed == 0 else 'FAIL'}: {os.path.basename(args.def_file)}, "
          f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
