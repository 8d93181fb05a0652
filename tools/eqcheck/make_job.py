#!/usr/bin/env python3
"""Equivalence job of a Bega-BSE netlist against the RTL"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def corner_libs(vt):
    return [
        f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
        f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
        f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
        f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    ]


def log(text):
    print(f"eqcheck job: {text}", flush=True)


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def unpack_libraries(folder, macros):
    # Give the checker plain Liberty inside the job folder, which it reads without links or packing.
    names = corner_libs("LVT") + corner_libs("SLVT") + corner_libs("RVT") + [m + ".lib" for m in macros]
    os.makedirs(folder, exist_ok=True)
    paths = []
    cells = set()
    for name in names:
        source = os.path.join(LIB_DIR, name)
        target = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(source, "rt") as src:
            text = src.read()
        with open(target, "w") as dst:
            dst.write(text)
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M))
        paths.append(target)
    return paths, cells


def strip_ports(text, ports):
    # Turn each removed output into an inner wire, so that whatever drives it stays legal.
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",")]
    kept = ", ".join(n for n in names if n not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", rf"wire \g<1>{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck job: no output {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--work", required=True, help="job folder, created afresh")
    parser.add_argument("--stages", help="folder of the synthesis stages, used as hints")
    parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"))
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--remove-port", action="append", default=None, help="output left out of both sides")
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    args = parser.parse_args()
    removed = args.remove_port or ["scan_out"]

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    log(f"folder {work}")

    design = read_design(args.design)
    top = design["top"]
    macros = design.get("macros") or []
    defines = design.get("defines") or []
    if not macros:
        sys.exit(f"eqcheck job: no macros in {args.design}")
    libraries, cells = unpack_libraries(os.path.join(inputs, "lib"), macros)
    log(f"{len(libraries)} libraries, {len(cells)} cells, macros {' '.join(macros)}")
    log(f"defines {' '.join(defines) or 'none'}")

    # Write the reference
    command = ["gatesyn", "ref", "--top", top, "-G", f"COLUMNS={args.columns}", "--threads", "4"]
    for library in libraries:
        command += ["--lib", library]
    for port in removed:
        command += ["--remove-port", port]
    for folder in design.get("inc") or []:
        command += ["-I", os.path.join(PROJECT, folder)]
    for define in defines:
        command += ["-D", define]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    command += [os.path.join(PROJECT, f) for f in design["files"]]
    log("writing the reference")
    status = subprocess.run(command).returncode
    if status != 0:
        sys.exit(f"eqcheck job: no reference, gatesyn ref exited with {status}")

    # Let an unknown value of the reference match anything only where the findings name one
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if loose else "free"
    log(f"findings {sorted(kinds) or 'none'}, golden_x {golden_x}")

    # Copy the netlist without the removed outputs
    with open(args.netlist) as handle:
        netlist = strip_ports(handle.read(), removed)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Leave out physical cells that no library times, such as taps
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.M)) - {"module"}
    ignored = sorted(m for m in masters if m not in cells and m not in macros)
    if ignored:
        log(f"ignoring cells without a model: {', '.join(ignored)}")

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    relative = [os.path.relpath(p, work) for p in libraries]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{p}'" for p in relative) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if ignored:
        lines.append("ignored_cells: [" + ", ".join(f"'{m}'" for m in ignored) + "]")
    if hints:
        lines.append("hints: [" + ", ".join(f"'{h}'" for h in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {os.path.join(work, 'job.yaml')}")


if __name__ == "__main__":
    main()
