#!/usr/bin/env python3
"""Power of a layout by group and kind"""

import argparse
import fnmatch
import math
import sys
import tomllib

from delay_cells import DELAY_CELLS, InputError, read_def, unescape

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
MACROS = ("fakeram*", "fakeregfile*")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
REGISTERS = ("SDF*", "DFF*", "DHL*", "DLL*")
CLOCK_GATES = ("ICG*",)
BUFFERS = ("BUF*", "INV*", "CKINV*")
GROUPS = ["clock tree", "registers", "delay cells", "buffers and inverters", "other logic",
          "taps, fillers and decaps", "macros"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def group_of(master, on_clock):
    if matches(master, MACROS):
        return "macros"
    if matches(master, PHYSICAL):
        return "taps, fillers and decaps"
    if matches(master, REGISTERS):
        return "registers"
    if on_clock or matches(master, CLOCK_GATES):
        return "clock tree"
    if fnmatch.fnmatchcase(master, DELAY_CELLS):
        return "delay cells"
    if matches(master, BUFFERS):
        return "buffers and inverters"
    return "other logic"


def added(sums, groups):
    return [sum(sums[group][0] for group in groups),
            [sum(sums[group][1][kind] for group in groups) for kind in range(len(KINDS))]]


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path} does not start with the columns {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = [math.nan]
            if len(fields) != len(HEADER) or not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number} not understood: {line.strip()[:80]}")
            if fields[0] in rows:
                raise InputError(f"{path} line {number} repeats the instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power of every instance, TSV")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--limits", default="signoff/bega_bse.limits.toml",
                        help="sign-off limits with the stated macro power")
    parser.add_argument("--target-mw", type=float, help="largest power of the cells in mW")
    parser.add_argument("--out", help="TSV file for the table")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        rows = read_instances(args.instances)
        print(f"Cell power: read {args.instances}, {len(rows)} instances", flush=True)
        design = read_def(args.def_file)
        print(f"Cell power: read {args.def_file}, {len(design['components'])} components", flush=True)
    except (OSError, InputError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"Cell power: FAIL, {error}", flush=True)
        return 1

    # Match the table with the layout
    masters = {unescape(name): master for name, (master, _) in design["components"].items()}
    extra = sorted(set(rows) - set(masters))
    absent = sorted(set(masters) - set(rows))
    changed = sorted(name for name, (master, _) in rows.items() if masters.get(name, master) != master)
    for problem, names in (("not in the DEF", extra), ("missing from the table", absent),
                           ("of another cell in the DEF", changed)):
        if names:
            print(f"Cell power: FAIL, {len(names)} instances {problem}, first {names[0]}", flush=True)
            return 1

    # Sort the instances into groups, the cells on clock nets first
    clock = {unescape(instance) for _, pins, use in design["nets"] if use == "CLOCK"
             for instance, _ in pins if instance != "PIN"}
    sums = {group: [0, [0.0] * len(KINDS)] for group in GROUPS}
    figures = {}
    for name, (master, values) in rows.items():
        group = group_of(master, name in clock)
        sums[group][0] += 1
        sums[group][1] = [total + value for total, value in zip(sums[group][1], values)]
        if group == "macros":
            if master not in stated:
                print(f"Cell power: FAIL, no stated power for {master} in {args.limits}", flush=True)
                return 1
            figures[master] = figures.get(master, 0) + 1

    # Add up the logic, the cells and the macros with their stated figures
    logic = added(sums, ["buffers and inverters", "other logic"])
    cells = added(sums, GROUPS[:-1])
    stated_mw = sum(count * stated[master] for master, count in figures.items())
    total = 1e3 * (cells[1][3] + sums["macros"][1][3]) + stated_mw
    table = [[group] + sums[group] for group in ("clock tree", "registers", "delay cells")]
    table += [["combinational"] + logic] + [[group] + sums[group] for group in ("buffers and inverters", "other logic")]
    physical = sums["taps, fillers and decaps"]
    if any(physical[1]):
        table.append(["taps, fillers and decaps"] + physical)
    else:
        print(f"Cell power: {physical[0]} taps, fillers and decaps without power", flush=True)
    table.append(["cells"] + cells)
    table.append(["macros, models"] + sums["macros"])
    table = [[name, count] + [1e3 * value for value in values] for name, count, values in table]
    table.append(["macros, stated figures", sums["macros"][0], None, None, None, stated_mw])
    table.append(["total", len(rows), None, None, None, total])

    # Print the table in mW
    print(f"{'group':<26}{'instances':>10}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}")
    for line in table:
        numbers = "".join(f"{value:>11.3f}" if value is not None else f"{'':>11}" for value in line[2:])
        note = "  estimate: typical-only macro models" if line[0].startswith("macros") else ""
        indent = "  " if line[0] in ("buffers and inverters", "other logic") else ""
        print(f"{indent + line[0]:<26}{line[1]:>10}{numbers}{note}")
    listed = ", ".join(f"{count} x {master} at {stated[master]:g} mW" for master, count in sorted(figures.items()))
    print(f"Cell power: stated macro figures {listed}", flush=True)

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\t".join(["group", "instances"] + [kind + "_mw" for kind in KINDS]) + "\n")
            for line in table:
                handle.write("\t".join([line[0], str(line[1])] + ["" if value is None else f"{value:.6f}"
                                                                  for value in line[2:]]) + "\n")
        print(f"Cell power: wrote {args.out}", flush=True)

    cell_mw = 1e3 * cells[1][3]
    if args.target_mw is not None and cell_mw > args.target_mw:
        print(f"Cell power: FAIL {cell_mw:.3f} mW of cells, more than {args.target_mw:g} mW", flush=True)
        return 1
    target = f", at most {args.target_mw:g} mW" if args.target_mw is not None else ""
    print(f"Cell power: PASS {cell_mw:.3f} mW of cells{target}, {total:.3f} mW in total", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
