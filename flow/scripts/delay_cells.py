#!/usr/bin/env python3
"""Delay cells of a layout by the check they serve"""

import argparse
import fnmatch
import re
import sys

DELAY_CELLS = "HB*_ASAP7_75t_*"
SECTIONS = ("COMPONENTS", "PINS", "NETS")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+(?:\s+\w+)?)\s*;", body, re.M)
            if size is None:
                raise InputError(f"no SIZE for {macro.group(1)} in {path}")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            width, height = float(size.group(1)), float(size.group(2))
            masters[macro.group(1)] = {"class": kind.group(1) if kind else "CORE", "width": width,
                                       "height": height, "area": width * height, "pins": pins}
    return masters


def parse_statement(section, words, design):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{section} statement not understood: {' '.join(words[:8])}")
    name = words[1]
    if section == "COMPONENTS":
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER", "FIRM")), None)
        location = None
        if place is not None:
            location = (int(words[place + 2]), int(words[place + 3]), words[place + 5])
        design["components"][name] = (words[2], location)
    elif section == "PINS":
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        design["ports"][name] = direction
    else:
        end = next((i for i, word in enumerate(words) if word in ("+", ";")), len(words))
        connections = words[2:end]
        if len(connections) % 4 or any(connections[i] != "(" or connections[i + 3] != ")"
                                       for i in range(0, len(connections), 4)):
            raise InputError(f"net {name} has connections not understood")
        pins = [(connections[i + 1], connections[i + 2]) for i in range(0, len(connections), 4)]
        use = words[words.index("USE", end) + 1] if "USE" in words[end:] else "SIGNAL"
        design["nets"].append((name, pins, use))


def read_def(path):
    design = {"dbu": 1000, "die": None, "components": {}, "ports": {}, "nets": []}
    declared = {}
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in SECTIONS:
                    section = fields[0]
                    declared[section] = int(fields[1])
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(field) for field in fields if re.fullmatch(r"-?\d+", field)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            stripped = line.strip()
            if stripped == "END " + section:
                section = None
                continue
            words += stripped.split()
            if stripped.endswith(";"):
                parse_statement(section, words, design)
                words = []

    # Check the sections against their declared counts
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    found = {"COMPONENTS": len(design["components"]), "PINS": len(design["ports"]), "NETS": len(design["nets"])}
    for name in SECTIONS:
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if found[name] != declared[name]:
            raise InputError(f"{path} declares {declared[name]} {name}, {found[name]} read")
    if design["die"] is None:
        raise InputError(f"{path} has no DIEAREA")
    return design


def endpoint_class(design, masters, instance, pin):
    if instance == "PIN":
        return "output ports"
    master = masters[design["components"][instance][0]]
    if master["class"] == "BLOCK":
        return unescape(instance) + " " + re.sub(r"\[\d+\]$", "", pin)
    if "CLK" not in master["pins"]:
        return None
    if pin == "SI":
        return "scan hops"
    if pin == "SE":
        return "scan enables"
    if "GCLK" in master["pins"]:
        return "clock gate enables"
    return "register data inputs"


def classify(design, masters):
    """Class of every delay cell, and every endpoint of the layout by class"""
    components = design["components"]
    missing = sorted({master for master, _ in components.values()} - set(masters))
    if missing:
        raise InputError(f"{len(missing)} masters missing from the LEF files, first {missing[0]}")

    # Sort the pins of every net into drivers and loads
    driven = {}
    loads = []
    endpoints = {}
    for index, (net, pins, use) in enumerate(design["nets"]):
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                direction = design["ports"].get(pin)
                if direction is None:
                    raise InputError(f"net {net} names the missing port {pin}")
            else:
                direction = masters[components[instance][0]]["pins"].get(pin)
                if direction is None:
                    raise InputError(f"net {net} names the missing pin {pin} of {instance}")
            if (direction == "OUTPUT") == (instance != "PIN"):
                driven.setdefault(instance, []).append(index)
                continue
            kind = endpoint_class(design, masters, instance, pin)
            sinks.append((instance, pin, kind))
            if kind and use != "CLOCK":
                endpoints.setdefault(kind, set()).add((instance, pin))
        loads.append(sinks)

    # Follow each delay cell through the logic to the endpoints it reaches
    cells = {}
    for name, (master, _) in components.items():
        if not fnmatch.fnmatchcase(master, DELAY_CELLS):
            continue
        reached = set()
        seen = {name}
        stack = [name]
        while stack:
            for net in driven.get(stack.pop(), []):
                for instance, pin, kind in loads[net]:
                    if kind:
                        reached.add((kind, instance, pin))
                    elif instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
        kinds = sorted({kind for kind, _, _ in reached})
        if not kinds:
            kind = "no endpoint"
        elif len(kinds) == 1:
            kind = kinds[0]
        else:
            kind = "shared: " + " + ".join(kinds)
        cells[name] = (kind, {(instance, pin) for _, instance, pin in reached})
    return cells, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of cells and macros")
    parser.add_argument("--max", type=int, help="largest number of delay cells")
    parser.add_argument("--out", help="TSV file for the table")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        print(f"Delay cells: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        design = read_def(args.def_file)
        print(f"Delay cells: read {args.def_file}, {len(design['components'])} components, "
              f"{len(design['nets'])} nets", flush=True)
        cells, endpoints = classify(design, masters)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"Delay cells: FAIL, {error}", flush=True)
        return 1
    if not cells:
        print(f"Delay cells: FAIL, no {DELAY_CELLS} cells in {args.def_file}", flush=True)
        return 1

    # Count the delay cells and their area by class
    rows = {}
    for name, (kind, reached) in cells.items():
        row = rows.setdefault(kind, {"cells": 0, "area": 0.0, "padded": set()})
        row["cells"] += 1
        row["area"] += masters[design["components"][name][0]]["area"]
        row["padded"] |= reached
    for kind in endpoints:
        rows.setdefault(kind, {"cells": 0, "area": 0.0, "padded": set()})
    for kind, row in rows.items():
        row["endpoints"] = len(endpoints.get(kind, row["padded"]))

    # Print the table, shared classes and cells without endpoints last
    order = sorted(rows, key=lambda kind: (kind.startswith(("shared", "no endpoint")), kind))
    width = max(len(kind) for kind in order + ["class"])
    header = ["class", "delay_cells", "area_um2", "endpoints", "padded", "cells_per_endpoint"]
    lines = []
    for kind in order:
        row = rows[kind]
        mean = row["cells"] / row["endpoints"] if row["endpoints"] else 0.0
        lines.append([kind, row["cells"], f"{row['area']:.2f}", row["endpoints"], len(row["padded"]), f"{mean:.2f}"])
    total_area = sum(row["area"] for row in rows.values())
    padded = set().union(*(row["padded"] for row in rows.values()))
    every = set().union(*endpoints.values()) | padded
    lines.append(["total", len(cells), f"{total_area:.2f}", len(every), len(padded),
                  f"{len(cells) / len(every):.2f}" if every else "0.00"])
    print(f"{header[0]:<{width}}  {'cells':>6}  {'area um2':>9}  {'endpoints':>9}  {'padded':>6}  "
          f"{'per endpoint':>12}")
    for line in lines:
        print(f"{line[0]:<{width}}  {line[1]:>6}  {line[2]:>9}  {line[3]:>9}  {line[4]:>6}  {line[5]:>12}")

    # Compare with every placed cell, leaving out macros, taps and fill
    placed = [masters[master] for master, _ in design["components"].values()
              if masters[master]["class"] not in ("BLOCK", "CORE WELLTAP", "CORE SPACER")]
    placed_area = sum(master["area"] for master in placed)
    print(f"Delay cells: {len(cells)} of {len(placed)} placed cells ({100 * len(cells) / len(placed):.1f}%), "
          f"{total_area:.1f} of {placed_area:.1f} um2 ({100 * total_area / placed_area:.1f}%)", flush=True)

    if args.out:
        with open(args.out, "w") as handle:
            for line in [header] + lines:
                handle.write("\t".join(str(field) for field in line) + "\n")
        print(f"Delay cells: wrote {args.out}", flush=True)

    if args.max is not None and len(cells) > args.max:
        print(f"Delay cells: FAIL {len(cells)} delay cells, more than {args.max}", flush=True)
        return 1
    limit = f", at most {args.max}" if args.max is not None else ""
    print(f"Delay cells: PASS {len(cells)} delay cells, {total_area:.1f} um2{limit}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
