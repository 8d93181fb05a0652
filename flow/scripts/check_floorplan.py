#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

import argparse
import glob
import os
import re
import sys

ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
SCAN_CHAINS = 16
CLOCK_CENTER_SHARE = 0.02
REPORT_WINDOW_MIN_UM = 5.0
PAIR_CENTRE_TOLERANCE = 0.12
ROUTING_TOP = "M7"

PIN_GROUPS = {
    "ingest": r"s_axis_\w+(\[\d+\])?|rst_n",
    "report": r"m_axis_\w+(\[\d+\])?",
    "clock": r"clk",
    "scan": r"scan_(en|in\[\d+\]|out\[\d+\])",
}

# Expectations of each floorplan plan (setting floorplan_plan, with power_macro_master where a level sets it)
# Each macro master lists one slot per instance, taken by the instances in order of their centre from west to
# east: the side that its pins must face and the region check that it must pass.
PLANS = {
    # bega_bse and bega_bse_fast: west and east edges long, ingest west, reports east
    "released": {
        "long_side": "north-south",
        "aspect": 1.4,
        "sites_rows": None,
        "macros": {
            "fakeram7_64x256": [("east", "west corner")] * 2,
            "fakeregfile_128x64": [("west", "centre east")],
            "fakeram_256x64": [("west", "east edge")] * 4,
        },
        "macro_group": "stacks",
        "power_master": "fakeram_256x64",
        "stack_count": 2,
        "pin_sides": {"ingest": "west", "report": "east", "clock": "north", "scan": "south"},
        "reset_edge": "west",
        "empty_edges": (),
        "scan_east_of_report": False,
        "chain_end_half": None,
    },
    # bega_bse_256x128: the outline, pins and arrangement of bega_bse, with one 128-bit macro where each pair stood
    "released, fakeram_256x128": {
        "long_side": "north-south",
        "aspect": 1.4,
        "sites_rows": None,
        "macros": {
            "fakeram7_64x256": [("east", "west corner")] * 2,
            "fakeregfile_128x64": [("west", "centre east")],
            "fakeram_256x128": [("west", "east edge")] * 2,
        },
        "macro_group": "stacks",
        "power_master": "fakeram_256x128",
        "stack_count": 1,
        "pin_sides": {"ingest": "west", "report": "east", "clock": "north", "scan": "south"},
        "reset_edge": "west",
        "empty_edges": (),
        "scan_east_of_report": False,
        "chain_end_half": None,
    },
    # bega_bse_wide: north and south edges long, ingest south, reports and scan north
    "wide": {
        "long_side": "east-west",
        "aspect": 1.4,
        "sites_rows": (3490, 498),
        "macros": {
            "fakeram7_64x256": [("east", "west edge, south"), ("west", "east edge, south")],
            "fakeregfile_128x64": [("east", "west edge, above the codebook")],
            "fakeram_256x64": [("west", "north band"), ("east", "north band")] * 2,
        },
        "macro_group": "pairs",
        "power_master": "fakeram_256x64",
        "pair_centres": (0.25, 0.75),
        "pin_sides": {"ingest": "south", "report": "north", "clock": "north", "scan": "north"},
        "reset_edge": "south",
        "empty_edges": ("east", "west"),
        "scan_east_of_report": True,
        "chain_end_half": "north",
    },
}

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def inform(name, detail):
    print(f"INFO {name}: {detail}", flush=True)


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
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        design["pins"][match.group(1)] = {
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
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


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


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

def check_outline(design, masters, settings, plan):
    core = core_box(design)
    width = (core[2] - core[0]) / DBU
    height = (core[3] - core[1]) / DBU
    if plan["long_side"] == "north-south":
        aspect, long_enough, ratio = height / width, height > width, "height over width"
    else:
        aspect, long_enough, ratio = width / height, width > height, "width over height"
    report("aspect", abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE and long_enough,
           f"core {width:.1f} x {height:.1f} um, {ratio} {aspect:.3f} (target {plan['aspect']})")

    # Compare the core with the plan's sites and rows
    if plan["sites_rows"]:
        site_width = design["rows"][0][3]
        sites = (core[2] - core[0]) / site_width
        rows = (core[3] - core[1]) / ROW_HEIGHT
        setting = tuple(int(v) for v in settings.get("core_sites_rows", "").split()) or None
        report("core sites and rows", (sites, rows) == plan["sites_rows"] and setting == plan["sites_rows"],
               f"{sites:g} sites by {rows:g} rows, want {plan['sites_rows'][0]} by {plan['sites_rows'][1]} "
               f"(core_sites_rows {' '.join(str(v) for v in setting) if setting else 'not set'})")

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


# Macro regions, each judged on the placed box against the core
# The context holds the core, its middle, the site and M4 track steps, and the boxes of each master.

def region_west_corner(box, context):
    core, step = context["core"], context["track_step"]
    corner = box[0] - core[0] < context["site"] and (box[1] - core[1] < step or core[3] - box[3] < step)
    return corner, "codebook macro in a west corner"


def region_centre_east(box, context):
    core = context["core"]
    centre_x = ((box[0] + box[2]) / 2 - core[0]) / (core[2] - core[0])
    centre_y = ((box[1] + box[3]) / 2 - context["middle_y"]) / (core[3] - core[1])
    return (0.5 <= centre_x <= 0.8 and abs(centre_y) <= 0.1,
            f"occasion macro centre at {100 * centre_x:.0f}% of the width, {100 * centre_y:+.0f}% from the middle")


def region_east_edge(box, context):
    return context["core"][2] - box[2] < context["site"], "filtered-power macro on the east edge"


def region_edge_south(edge):
    def check(box, context):
        core = context["core"]
        gap = box[0] - core[0] if edge == "west" else core[2] - box[2]
        south = box[1] - core[1]
        passed = gap < context["site"] and south < context["track_step"] and box[3] <= context["middle_y"]
        return passed, (f"codebook macro {gap / DBU:.3f} um from the {edge} edge, {south / DBU:.3f} um above the "
                        f"south edge, top {(context['middle_y'] - box[3]) / DBU:.1f} um below the middle")
    return check


def region_west_slot(box, context):
    core = context["core"]
    gap = box[0] - core[0]
    codebook = context["boxes"].get("fakeram7_64x256", [])
    band = context["boxes"].get("fakeram_256x64", [])
    if not codebook or not band:
        return False, "no codebook macro or north band to stand between"
    below, above = codebook[0], min(b[1] for b in band)
    passed = gap < context["site"] and box[1] >= below[3] and box[3] <= above
    return passed, (f"occasion macro {gap / DBU:.3f} um from the west edge, {(box[1] - below[3]) / DBU:.1f} um above "
                    f"the west codebook macro, {(above - box[3]) / DBU:.1f} um below the north band")


def region_north_band(box, context):
    north = context["core"][3] - box[3]
    return north < context["track_step"], f"filtered-power macro top {north / DBU:.3f} um below the north edge"


REGIONS = {
    "west corner": region_west_corner,
    "centre east": region_centre_east,
    "east edge": region_east_edge,
    "west edge, south": region_edge_south("west"),
    "east edge, south": region_edge_south("east"),
    "west edge, above the codebook": region_west_slot,
    "north band": region_north_band,
}


# Arrangement of the filtered-power macros, giving the window that the report pins must stand in

def group_stacks(context, plan):
    power = sorted(context["boxes"].get(plan["power_master"], []), key=lambda b: b[1])
    north = [b for b in power if b[1] >= context["middle_y"]]
    south = [b for b in power if b[3] <= context["middle_y"]]
    window = (min(b[1] for b in north) - max(b[3] for b in south)) / DBU if north and south else 0.0
    count = plan["stack_count"]
    report("filtered-power stacks", len(north) == count and len(south) == count and window >= REPORT_WINDOW_MIN_UM,
           f"{len(north)} north and {len(south)} south of the middle, {window:.1f} um of east edge between them")
    if north and south:
        return {"axis": "y", "low": max(b[3] for b in south), "high": min(b[1] for b in north), "between": "stacks"}
    return None


def group_pairs(context, plan):
    core = context["core"]
    width = core[2] - core[0]
    power = sorted(context["boxes"].get(plan["power_master"], []), key=lambda b: b[0])
    if len(power) != 4:
        report("filtered-power pairs", False, f"{len(power)} filtered-power macros, want two pairs of two")
        return None
    pairs = [power[:2], power[2:]]
    shares = [((pair[0][0] + pair[1][2]) / 2 - core[0]) / width for pair in pairs]
    gaps = [(pair[1][0] - pair[0][2]) / DBU for pair in pairs]
    window = (pairs[1][0][0] - pairs[0][1][2]) / DBU
    placed = all(abs(share - want) <= PAIR_CENTRE_TOLERANCE for share, want in zip(shares, plan["pair_centres"]))
    report("filtered-power pairs", placed and window >= REPORT_WINDOW_MIN_UM,
           f"pairs centred at {100 * shares[0]:.1f}% and {100 * shares[1]:.1f}% of the width (want "
           f"{', '.join(f'{100 * v:.0f}%' for v in plan['pair_centres'])} within {100 * PAIR_CENTRE_TOLERANCE:.0f}%), "
           f"{gaps[0]:.1f} and {gaps[1]:.1f} um inside each pair, {window:.1f} um between the pairs")
    return {"axis": "x", "low": pairs[0][1][2], "high": pairs[1][0][0], "between": "pairs"}


GROUPS = {"stacks": group_stacks, "pairs": group_pairs}


def check_macros(design, masters, settings, core, plan):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK"}
    for master_name, slots in plan["macros"].items():
        found = [n for n, c in macros.items() if c["master"] == master_name]
        report(f"macro count {master_name}", len(found) == len(slots), f"{len(found)} of {len(slots)}")

    halo_x, halo_y = (round(float(v) * DBU) for v in settings.get("macro_halo", "2.16 1.08").split())
    track_origin, track_step = design["tracks"].get(("M4", "Y"), (0, 1))
    boxes = {name: placed_box(c, masters[c["master"]]) for name, c in macros.items()}

    # Give each macro its slot, west to east
    slot = {}
    by_master = {}
    for master_name, slots in plan["macros"].items():
        found = sorted((n for n, c in macros.items() if c["master"] == master_name), key=lambda n: centre(boxes[n]))
        by_master[master_name] = [boxes[n] for n in found]
        for name, expected in zip(found, slots):
            slot[name] = expected

    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = boxes[name]
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report(f"macro inside core {unescape(name)}", inside and component["status"] in ("FIXED", "FIRM"),
               f"{component['status']} at ({box[0] / DBU:.3f}, {box[1] / DBU:.3f}) {component['orient']}")
        pin_y = box[1] + pin_offset_y(master, component["orient"])
        report(f"macro pins on M4 tracks {unescape(name)}", (pin_y - track_origin) % track_step == 0,
               f"first pin at y {pin_y / DBU:.3f} um, M4 tracks every {track_step / DBU:.3f} um")
        faces = pin_side(master, component["orient"])
        want = slot.get(name, (None, None))[0]
        report(f"macro orientation {unescape(name)}", faces == want, f"pins face {faces}, want {want}")

    # Check each macro's region
    context = {"core": core, "middle_y": (core[1] + core[3]) / 2, "site": 54, "track_step": track_step,
               "boxes": by_master}
    for name, box in boxes.items():
        region = slot.get(name, (None, None))[1]
        if region is None:
            report(f"macro region {unescape(name)}", False, f"{macros[name]['master']} has no slot in the plan")
            continue
        passed, detail = REGIONS[region](box, context)
        report(f"macro region {unescape(name)}", passed, detail)
    window = GROUPS[plan["macro_group"]](context, plan)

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
    return window


def check_pins(design, window, plan):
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

    for label, side in plan["pin_sides"].items():
        names = group(PIN_GROUPS[label])
        wrong = [n for n in names if sides[n] != side]
        report(f"pin side {label}", names and not wrong,
               f"{len(names) - len(wrong)} of {len(names)} on the {side} edge" + (f", {wrong[0]} is on the {sides[wrong[0]]}" if wrong else ""))

    # Check the edges that face a neighbour of the same kind
    for edge in plan["empty_edges"]:
        signals = sorted(n for n in sides if sides[n] == edge and design["pins"][n]["use"] == "SIGNAL")
        report(f"pin side {edge} empty", not signals,
               f"{len(signals)} signal pins on the {edge} edge" + (f", first {signals[0]}" if signals else ""))

    edge = plan["reset_edge"]
    axis = "y" if edge in ("west", "east") else "x"
    along = sorted((design["pins"][n][axis], n) for n in sides if sides[n] == edge)
    order = [n for _, n in along]
    beside = "rst_n" in order and "s_axis_tready" in order and abs(order.index("rst_n") - order.index("s_axis_tready")) == 1
    report("pin rst_n beside s_axis_tready", beside, f"adjacent on the {edge} edge" if beside else "not adjacent")

    clock = design["pins"].get("clk")
    if clock and clock["x"] is not None:
        offset = abs(clock["x"] - (die[0] + die[2]) / 2) / (die[2] - die[0])
        report("pin clk centre", offset <= CLOCK_CENTER_SHARE, f"{100 * offset:.1f}% of the width from the north centre")
    else:
        report("pin clk centre", False, "clk is missing or not placed")

    # Keep the scan pins east of the report pins
    if plan["scan_east_of_report"]:
        reports = [design["pins"][n]["x"] for n in group(PIN_GROUPS["report"]) if design["pins"][n]["x"] is not None]
        scans = [(design["pins"][n]["x"], n) for n in group(PIN_GROUPS["scan"]) if design["pins"][n]["x"] is not None]
        west = [n for x, n in sorted(scans) if reports and x <= max(reports)]
        report("pin scan east of report", reports and scans and not west,
               f"{len(scans) - len(west)} of {len(scans)} scan pins east of the {len(reports)} report pins"
               + (f", {west[0]} is not" if west else ""))

    if window:
        low, high = window["low"], window["high"]
        names = group(PIN_GROUPS["report"])
        outside = [n for n in names if design["pins"][n][window["axis"]] is None
                   or not low <= design["pins"][n][window["axis"]] <= high]
        report("pin report window", names and not outside,
               f"report pins between the filtered-power {window['between']}, {len(outside)} outside")
    else:
        report("pin report window", False, "no window between the filtered-power macros")
    supply = [n for n in ("VDD", "VSS") if n in design["pins"]]
    layers = {design["pins"][n]["layer"] for n in supply}
    report("pin supplies", len(supply) == 2 and layers == {"M9"}, f"{supply} on {sorted(l for l in layers if l)}")


def check_scan(design, masters, settings, core, plan):
    enable_fanout = int(settings.get("scan_enable_cluster", "32"))
    components = design["components"]
    pin_to_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_to_net[(inst, pin)] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = inst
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
    chains = []
    for index in range(SCAN_CHAINS):
        net = pin_to_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        flops = []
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
            flops.append(flop)
            length += 1
            net = pin_to_net.get((flop, "QN"))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        lengths.append(length)
        chains.append(flops)
    missing = len(scan_flops - seen)
    even = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", not faults and even and missing == 0,
           f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {missing} flops in no chain"
           + (f", {faults[0]}" if faults else ""))

    # Measure each chain end against its pin, from the driver of scan_out[i] as the DEF has it
    def location(inst):
        component = components.get(inst)
        master = masters.get(component["master"]) if component else None
        if master is None or component["x"] is None:
            return None
        return centre(placed_box(component, master))

    def distance(pin_name, point):
        pin = design["pins"].get(pin_name)
        if pin is None or pin["x"] is None or point is None:
            return None
        return (abs(pin["x"] - point[0]) + abs(pin["y"] - point[1])) / DBU

    middle_y = (core[1] + core[3]) / 2
    lengths_um = []
    misplaced = []
    unmeasured = []
    for index, flops in enumerate(chains):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if not flops:
            unmeasured.append(f"chain {index} has no flop")
            inform(f"scan chain {index} ends", "no flop in the chain")
            continue
        first, last = flops[0], flops[-1]
        driver = drivers.get(pin_to_net.get(("PIN", scan_out))) or last
        start = distance(scan_in, location(first))
        finish = distance(scan_out, location(driver))
        for label, value in ((scan_in, start), (scan_out, finish)):
            if value is None:
                unmeasured.append(f"{label} of chain {index}")
            else:
                lengths_um.append((value, label))
        for flop in (first, last):
            point = location(flop)
            if point is None or point[1] < middle_y:
                misplaced.append(unescape(flop))
        inform(f"scan chain {index} ends",
               f"{scan_in} to first flop {unescape(first)} "
               + (f"{start:.1f} um" if start is not None else "not measured")
               + f", {unescape(driver)} to {scan_out} "
               + (f"{finish:.1f} um" if finish is not None else "not measured"))
    total = sum(value for value, _ in lengths_um)
    worst = max(lengths_um) if lengths_um else (0.0, "none")
    summary = (f"{len(lengths_um)} ends, total {total:.1f} um, worst {worst[0]:.1f} um at {worst[1]}"
               + (f", {len(unmeasured)} not measured, first {unmeasured[0]}" if unmeasured else ""))
    inform("scan chain ends", summary)
    if plan["chain_end_half"] == "north":
        ends = 2 * len(chains)
        report("scan chain ends north", not misplaced and not unmeasured,
               f"{ends - len(misplaced)} of {ends} first and last flops in the north half of the core"
               + (f", {misplaced[0]} is not" if misplaced else "")
               + (f", {unmeasured[0]} not measured" if unmeasured else ""))

    # Trace every SE pin back to scan_en through the buffer tree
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
    plan_name = settings.get("floorplan_plan", "released")
    if "power_macro_master" in settings:
        plan_name = f"{plan_name}, {settings['power_macro_master']}"
    if plan_name not in PLANS:
        report("floorplan plan", False, f"{plan_name} is not one of {', '.join(PLANS)} (floorplan_plan)")
        return 1
    plan = PLANS[plan_name]
    print(f"check_floorplan: expectations of the {plan_name} floorplan", flush=True)
    print(f"check_floorplan: reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    DBU = floorplan["dbu"]
    ROW_HEIGHT = round(masters["TAPCELL_ASAP7_75t_L"]["height"] * DBU)
    check_outline(floorplan, masters, settings, plan)

    print(f"check_floorplan: reading {args.placed}", flush=True)
    placed = read_def(args.placed)
    core = core_box(placed)
    window = check_macros(placed, masters, settings, core, plan)
    check_pins(placed, window, plan)
    check_scan(placed, masters, settings, core, plan)
    check_layers(settings, placed)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
