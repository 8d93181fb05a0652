#!/usr/bin/env python3
"""Cell models for gate-level simulation of a netlist."""

import argparse
import pathlib
import re
import sys

CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+([A-Za-z0-9_]+).*?^endprimitive", re.M | re.S)
REGISTER_OUTPUT = re.compile(r"^(\s*)buf\s*\((Q|QN),")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def netlist_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters


def kit_models(kit_dir):
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


# Delay the register outputs by a step that no chain of zero-delay buffers reaches
# The clock tree has no delay in this simulation, so without it a flop behind a deeper branch
# would take the value that its neighbour has just loaded.
def delayed_register(body, delay):
    lines = []
    for line in body.splitlines():
        match = REGISTER_OUTPUT.match(line)
        if match:
            line = line.replace("buf", f"buf #({delay})", 1)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models (RVT)")
    parser.add_argument("--clock-gate", required=True, help="the project's clock-gate cell model")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="masters modelled elsewhere")
    parser.add_argument("--register-delay", default="0.01", help="register clock-to-output in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = netlist_masters(args.netlist) - set(args.ignore)
    modules, primitives = kit_models(args.kit)
    gate_text = pathlib.Path(args.clock_gate).read_text()
    gate_match = re.search(r"^module\s+([A-Za-z0-9_]+)", gate_text, re.M)
    if not gate_match:
        sys.exit(f"cell_models: no module in {args.clock_gate}")

    # Write every primitive once, then one module a master
    output = ["`timescale 1ns/1ps", ""]
    output += [text + "\n" for text in primitives.values()]
    missing = []
    counts = {"kit": 0, "clock gate": 0, "empty": 0}
    for master in sorted(masters):
        match = CELL_NAME.match(master)
        if not match:
            missing.append(master)
            continue
        base = match.group(1)

        # Take every size of clock gate from the project's own model
        if base.startswith("ICG"):
            text = re.sub(r"\b" + re.escape(gate_match.group(1)) + r"\b", master, gate_text)
            output += ["`celldefine", text.strip(), "`endcelldefine", ""]
            counts["clock gate"] += 1
            continue
        if base.startswith(PHYSICAL_ONLY):
            output += [f"module {master};", "endmodule", ""]
            counts["empty"] += 1
            continue

        # Rename the kit's RVT model to the flavour of the netlist
        kit = modules.get(f"{base}_ASAP7_75t_R")
        if kit is None:
            missing.append(master)
            continue
        body = kit.group(3)
        if "altos_dff" in body:
            body = delayed_register(body, args.register_delay)
        output += ["`celldefine", f"module {master} ({kit.group(2)});{body}endmodule", "`endcelldefine", ""]
        counts["kit"] += 1

    if missing:
        sys.exit("cell_models: no model for " + " ".join(sorted(missing)))
    pathlib.Path(args.out).write_text("\n".join(output))
    print(f"cell_models: {len(masters)} masters, {counts['kit']} from the kit, "
          f"{counts['clock gate']} clock gates, {counts['empty']} empty -> {args.out}")


if __name__ == "__main__":
    main()
