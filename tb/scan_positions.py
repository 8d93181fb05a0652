#!/usr/bin/env python3
"""Probe task for the scan shift testbench, from the layout's chain list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list: scan_in[i], its flops in shift order, scan_out[i]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["// Generated from " + args.chains, "task automatic probe_positions();"]
    flops = 0
    with open(args.chains) as chain_file:
        for line in chain_file:
            fields = line.split()
            if not fields:
                continue
            start = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
            end = re.fullmatch(r"scan_out\[(\d+)\]", fields[-1])
            if not start or not end or start.group(1) != end.group(1):
                sys.exit(f"scan_positions: bad chain line starting {fields[0]}")
            chain = int(start.group(1))

            # Refer to each flop by its escaped netlist name
            for position, name in enumerate(fields[1:-1], start=1):
                plain = name.replace("\\", "")
                lines.append(f"  check_position({chain}, {position}, dut.\\{plain} .QN, \"{plain}\");")
                flops += 1
    lines.append("endtask")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_positions: {flops} flops -> {args.out}")


if __name__ == "__main__":
    main()
