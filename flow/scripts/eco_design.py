#!/usr/bin/env python3
"""ECO design description"""

import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design description at the patched copy of the sources")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Take each listed file from the patched tree where a patch changed it
    moved = 0

    def patched(path):
        nonlocal moved
        candidate = os.path.join(args.tree, path)
        if os.path.isfile(candidate) and not filecmp.cmp(candidate, path, shallow=False):
            moved += 1
            print(f"eco_design: {path} is patched")
            return candidate
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["inc"] = [patched(path) for path in design.get("inc") or []]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [patched(path) for path in design["bench"].get("inc") or []]
    design["flow"]["sdc"] = [patched(path) for path in design["flow"].get("sdc") or []]
    if moved == 0:
        sys.exit(f"eco_design: no listed file is patched in {args.tree}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {moved} paths point into {args.tree}, wrote {args.out}")


if __name__ == "__main__":
    main()
