#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

import argparse
import glob
import os
import re
import sys

TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
SCAN_CHAINS = 16
CLOCK_CENTER_SHARE = 0.02
REPORT_WINDOW_MIN_UM = 5.0
ROUTING_TOP = "M7"

# Which way each macro's pins must face, and where it belongs
MACRO_PLAN = {
    "fakeram7_64x256": {"faces": "east", "count": 2},
    "fakeregfile_128x64": {"faces": "west", "count": 1},
    "fakeram_256x64": {"faces": "west", "count": 4},
}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# Read the settings, the LEF views and the DEF files

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(folder):
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": rect.group(1) if rect else None,
                    "rect": tuple(float(v) for v in rect.groups()[1:]) if rect else None,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x, y, count_x, step_x))
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, origin, count, step, layer = track.groups()
        design["tracks"].setdefault((layer, axis), (int(origin), int(step)))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else "N",
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        design["pins"][match.group(1)] = {
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "layer": layer.group(1) if layer else None,
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][match.group(1)] = connections

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+", section.group(1)))
    return design


def unescape(name):
    return name.replace("\\", "")


# Geometry of placed masters

def placed_box(component, master):
    width = round(master["width"] * DBU)
    height = round(master["height"] * DBU)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Edge that the signal pins face after the DEF orientation"""
    xs = [pin["rect"][0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["rect"]]
    west = sum(1 for x in xs if x < master["width"] / 2) >= len(xs) / 2
    flips_x = orient in ("S", "FN")
    if orient in ("N", "FS", "S", "FN"):
        return "west" if west != flips_x else "east"
    return "rotated"


def pin_offset_y(master, orient):
    """Height of the first signal pin's centre above the placed macro's lower edge"""
    for pin in master["pins"].values():
        if pin["use"] == "SIGNAL" and pin["rect"]:
            centre = (pin["rect"][1] + pin["rect"][3]) / 2
            if orient in ("S", "FS"):
                centre = master["height"] - centre
            return round(centre * DBU)
    return 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    boxes = [(x, y, x + count * step, y + ROW_HEIGHT) for x, y, count, step in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Checks

def check_outline(design, masters, settings):
    core = core_box(design)
    width = (core[2] - core[0]) / DBU
    height = (core[3] - core[1]) / DBU
    aspect = height / width
    report("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE and height > width,
           f"core {width:.1f} x {height:.1f} um, height over width {aspect:.3f} (target {TARGET_ASPECT})")

    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cells += area
    target = float(settings.get("core_utilization", 0.54))
    utilization = (cells + macros) / (width * height)
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of the core at the floorplan (cells {cells:.0f} um2 with scan flops, "
           f"macros {macros:.0f} um2, target {100 * target:.0f}%)")
    return core


def check_macros(design, masters, settings, core):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK"}
    for master_name, plan in MACRO_PLAN.items():
        found = [n for n, c in macros.items() if c["master"] == master_name]
        report(f"macro count {master_name}", len(found) == plan["count"], f"{len(found)} of {plan['count']}")

    halo_x, halo_y = (round(float(v) * DBU) for v in settings.get("macro_halo", "2.16 1.08").split())
    track_origin, track_step = design["tracks"].get(("M4", "Y"), (0, 1))
    boxes = {}
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = placed_box(component, master)
        boxes[name] = box
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report(f"macro inside core {unescape(name)}", inside and component["status"] in ("FIXED", "FIRM"),
               f"{component['status']} at ({box[0] / DBU:.3f}, {box[1] / DBU:.3f}) {component['orient']}")
        pin_y = box[1] + pin_offset_y(master, component["orient"])
        report(f"macro pins on M4 tracks {unescape(name)}", (pin_y - track_origin) % track_step == 0,
               f"first pin at y {pin_y / DBU:.3f} um, M4 tracks every {track_step / DBU:.3f} um")
        faces = pin_side(master, component["orient"])
        want = MACRO_PLAN.get(component["master"], {}).get("faces")
        report(f"macro orientation {unescape(name)}", faces == want, f"pins face {faces}, want {want}")

    # Check each macro's region
    core_width = core[2] - core[0]
    core_middle = (core[1] + core[3]) / 2
    site = 54
    for name, box in boxes.items():
        master = macros[name]["master"]
        if master == "fakeram7_64x256":
            corner = box[0] - core[0] < site and (box[1] - core[1] < track_step or core[3] - box[3] < track_step)
            report(f"macro region {unescape(name)}", corner, "codebook macro in a west corner")
        elif master == "fakeregfile_128x64":
            centre_x = ((box[0] + box[2]) / 2 - core[0]) / core_width
            centre_y = ((box[1] + box[3]) / 2 - core_middle) / (core[3] - core[1])
            report(f"macro region {unescape(name)}", 0.5 <= centre_x <= 0.8 and abs(centre_y) <= 0.1,
                   f"occasion macro centre at {100 * centre_x:.0f}% of the width, {100 * centre_y:+.0f}% from the middle")
        elif master == "fakeram_256x64":
            report(f"macro region {unescape(name)}", core[2] - box[2] < site, "filtered-power macro on the east edge")
    power = sorted((b for n, b in boxes.items() if macros[n]["master"] == "fakeram_256x64"), key=lambda b: b[1])
    north = [b for b in power if b[1] >= core_middle]
    south = [b for b in power if b[3] <= core_middle]
    window = (min(b[1] for b in north) - max(b[3] for b in south)) / DBU if north and south else 0.0
    report("filtered-power stacks", len(north) == 2 and len(south) == 2 and window >= REPORT_WINDOW_MIN_UM,
           f"{len(north)} north and {len(south)} south of the middle, {window:.1f} um of east edge between them")

    # Check the keep-outs between macros and cells
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report("macro overlap", not clashes, f"{len(clashes)} overlapping pairs" + (f", first {clashes[0]}" if clashes else ""))
    keepouts = {n: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for n, b in boxes.items()}
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = placed_box(component, master)
        for macro_name, keepout in keepouts.items():
            if overlaps(box, keepout):
                intruders.append((name, macro_name))
    report("macro keep-outs", not intruders,
           f"{len(intruders)} cells within {halo_x / DBU:.2f} x {halo_y / DBU:.2f} um of a macro"
           + (f", first {unescape(intruders[0][0])}" if intruders else ""))
    return window, north, south


def check_pins(design, north, south):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            sides[name] = "unplaced"
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        sides[name] = min(distances, key=distances.get)

    def group(pattern):
        return [n for n in sides if re.fullmatch(pattern, n)]

    for label, pattern, side in (("ingest", r"s_axis_\w+(\[\d+\])?|rst_n", "west"),
                                 ("report", r"m_axis_\w+(\[\d+\])?", "east"),
                                 ("clock", r"clk", "north"),
                                 ("scan", r"scan_(en|in\[\d+\]|out\[\d+\])", "south")):
        names = group(pattern)
        wrong = [n for n in names if sides[n] != side]
        report(f"pin side {label}", names and not wrong,
               f"{len(names) - len(wrong)} of {len(names)} on the {side} edge" + (f", {wrong[0]} is on the {sides[wrong[0]]}" if wrong else ""))

    west = sorted((design["pins"][n]["y"], n) for n in sides if sides[n] == "west")
    order = [n for _, n in west]
    beside = "rst_n" in order and "s_axis_tready" in order and abs(order.index("rst_n") - order.index("s_axis_tready")) == 1
    report("pin rst_n beside s_axis_tready", beside, "adjacent on the west edge" if beside else "not adjacent")

    clock = design["pins"].get("clk")
    if clock and clock["x"] is not None:
        offset = abs(clock["x"] - (die[0] + die[2]) / 2) / (die[2] - die[0])
        report("pin clk centre", offset <= CLOCK_CENTER_SHARE, f"{100 * offset:.1f}% of the width from the north centre")
    if north and south:
        low, high = max(b[3] for b in south), min(b[1] for b in north)
        outside = [n for n in group(r"m_axis_\w+(\[\d+\])?") if not low <= design["pins"][n]["y"] <= high]
        report("pin report window", not outside, f"report pins between the filtered-power stacks, {len(outside)} outside")
    supply = [n for n in ("VDD", "VSS") if n in design["pins"]]
    layers = {design["pins"][n]["layer"] for n in supply}
    report("pin supplies", len(supply) == 2 and layers == {"M9"}, f"{supply} on {sorted(l for l in layers if l)}")


def check_scan(design, masters, settings):
    enable_fanout = int(settings.get("scan_enable_cluster", "32"))
    components = design["components"]
    pin_to_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_to_net[(inst, pin)] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"])]
    report("scan flops", scan_flops and not plain,
           f"{len(scan_flops)} scan flops, {len(plain)} registers without scan" + (f", first {unescape(plain[0])}" if plain else ""))

    # Repairs may buffer a chain link, so each net is followed through buffers and inverters.
    def reached(net):
        sinks = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst != "PIN" and re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    out = pin_to_net.get((inst, "Y"))
                    if out:
                        pending.append((out, inversions + master.startswith("INV")))
                else:
                    sinks.append((inst, pin, inversions % 2))
        return sinks

    lengths = []
    seen = set()
    faults = []
    for index in range(SCAN_CHAINS):
        net = pin_to_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        while net is not None:
            sinks = reached(net)
            following = [inst for inst, pin, odd in sinks if pin == "SI" and inst in scan_flops]
            if any(odd for inst, pin, odd in sinks if pin == "SI" and inst in scan_flops):
                faults.append(f"chain {index} has an added inversion at {unescape(following[0])}")
            if len(following) != 1:
                ports = [pin for inst, pin, odd in sinks if inst == "PIN" and pin.startswith("scan_out")]
                end = ports[0] if ports else None
                if len(following) > 1:
                    faults.append(f"chain {index} forks at {net}")
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {index} loops at {unescape(flop)}")
                break
            seen.add(flop)
            length += 1
            net = pin_to_net.get((flop, "QN"))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        lengths.append(length)
    missing = len(scan_flops - seen)
    even = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", not faults and even and missing == 0,
           f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {missing} flops in no chain"
           + (f", {faults[0]}" if faults else ""))

    # Trace every SE pin back to scan_en through the buffer tree
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = inst
    enable_pins = [(n, "SE") for n, c in components.items() if c["master"].startswith(("SDFH", "ICG"))]
    unreached = 0
    levels = set()
    heavy = set()
    for inst, pin in enable_pins:
        net = pin_to_net.get((inst, pin))
        depth = 0
        while net is not None and ("PIN", "scan_en") not in design["nets"][net] and depth < 8:
            if len(design["nets"][net]) > enable_fanout + 1:
                heavy.add(net)
            driver = drivers.get(net)
            if driver is None or not components[driver]["master"].startswith("BUF"):
                net = None
                break
            net = pin_to_net.get((driver, "A"))
            depth += 1
        if net is None or depth >= 8:
            unreached += 1
        else:
            levels.add(depth)
    report("scan enable tree", unreached == 0 and not heavy and 0 not in levels,
           f"{len(enable_pins)} SE pins, {unreached} not reached from scan_en, buffer levels {sorted(levels)}, "
           f"{len(heavy)} nets over {enable_fanout} loads (scan_enable_cluster)")


def check_layers(settings, design):
    order = [f"M{i}" for i in range(1, 10)]
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        match = re.fullmatch(r"(M\d)-(M\d)", value)
        good = bool(match) and order.index(match.group(1)) <= order.index(match.group(2)) <= order.index(ROUTING_TOP)
        if key == "signal_layers":
            good = good and match.group(2) == ROUTING_TOP
        report(f"routing layers {key}", good, f"{value or 'not set'} (signals M1 to {ROUTING_TOP})")
    grid = design["special_layers"]
    report("power grid layers", {"M1", "M2", "M8", "M9"} <= grid,
           f"supply wires on {', '.join(sorted(grid, key=order.index))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--config", required=True, action="append", help="layout settings, later files over earlier ones")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    global DBU, ROW_HEIGHT
    print(f"check_floorplan: reading {args.lef}", flush=True)
    masters = read_lefs(args.lef)
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    print(f"check_floorplan: reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    DBU = floorplan["dbu"]
    ROW_HEIGHT = round(masters["TAPCELL_ASAP7_75t_L"]["height"] * DBU)
    core = check_outline(floorplan, masters, settings)

    print(f"check_floorplan: reading {args.placed}", flush=True)
    placed = read_def(args.placed)
    window, north, south = check_macros(placed, masters, settings, core_box(placed))
    check_pins(placed, north, south)
    check_scan(placed, masters, settings)
    check_layers(settings, placed)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
