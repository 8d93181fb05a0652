#!/usr/bin/env python3
"""Delay cell picture of a layout"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from delay_cells import InputError, classify, read_def, read_lefs, unescape
from floorplan_image import BACKGROUND, CHAR_WIDTH, GAP, INK, LEGEND_ROW, MACRO_FILL, MACRO_FRAME, MACROS, SWATCH, text

# Colours in legend order, macro pin groups first
COLOURS = [
    ("macro write data", 0x4E79A7),
    ("macro write mask", 0x49B6C4),
    ("macro address", 0xF28E2B),
    ("macro control", 0xE15759),
    ("register data inputs", 0x59A14F),
    ("scan hops", 0x8E6BB8),
    ("scan enables", 0xB6992D),
    ("clock gate enables", 0x9C755F),
    ("output ports", 0xF19CBB),
    ("shared", 0x202020),
    ("no endpoint", 0xB0B0B0),
]
ROTATED = ("E", "W", "FE", "FW")

# Dot radius and margins, in pixels
DOT = 1.6
LEFT = 20
TOP = 30
BOTTOM = 30


def colour_group(kind, macros):
    if kind.startswith("shared") or kind in dict(COLOURS):
        return kind.split(":")[0]
    instance, _, bus = kind.rpartition(" ")
    if instance not in macros:
        raise InputError(f"class {kind} has no colour")
    if re.fullmatch(r"w(d|data)_in", bus):
        return "macro write data"
    if "mask" in bus:
        return "macro write mask"
    if "addr" in bus:
        return "macro address"
    return "macro control"


def macro_label(name):
    for pattern, label in MACROS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of cells and macros")
    parser.add_argument("--height", type=int, default=800, help="picture height in pixels")
    parser.add_argument("--out", required=True, help="PNG file to write")
    args = parser.parse_args()

    # Classify the delay cells
    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        cells, _ = classify(design, masters)
        components = design["components"]
        macros = {unescape(name) for name, (master, _) in components.items() if masters[master]["class"] == "BLOCK"}
        groups = {name: colour_group(kind, macros) for name, (kind, _) in cells.items()}
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"Delay cell image: FAIL, {error}", flush=True)
        return 1
    if not cells:
        print(f"Delay cell image: FAIL, no delay cells in {args.def_file}", flush=True)
        return 1
    dbu = design["dbu"]
    die = db.DBox(*(value / dbu for value in design["die"]))
    print(f"Delay cell image: read {args.def_file}, die {die.width():.3f} x {die.height():.3f} um, "
          f"{len(cells)} delay cells", flush=True)

    # Start the picture's own layout, one layer for each kind of shape
    picture = db.Layout()
    picture.dbu = 1.0 / dbu
    canvas = picture.create_cell("delay_cells")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0, name)
        return canvas.shapes(layers[name])

    # Fix the scale from the picture height, leaving room on the right for the legend
    counts = dict.fromkeys((group for group, _ in COLOURS), 0)
    for group in groups.values():
        counts[group] += 1
    entries = [(group, f"{group} ({count})") for group, count in counts.items() if count] + [("macros", "macro")]
    notes = [f"{len(cells)} delay cells", f"die {die.width():.1f} x {die.height():.1f} um"]
    right = 4 * GAP + SWATCH + CHAR_WIDTH * max(len(label) for label in [label for _, label in entries] + notes)
    scale = (args.height - TOP - BOTTOM) / die.height()
    pixel = 1.0 / scale
    width = round(die.width() * scale + LEFT + right)
    view_box = db.DBox(die.left - LEFT * pixel, die.bottom - BOTTOM * pixel,
                       die.right + right * pixel, die.top + TOP * pixel)
    shapes("die").insert(die)

    # Draw the macros with their names, a letter a line where the name is wider than the macro
    for name, (master_name, location) in components.items():
        master = masters[master_name]
        if master["class"] != "BLOCK" or location is None:
            continue
        x, y, orient = location
        size = (master["height"], master["width"]) if orient in ROTATED else (master["width"], master["height"])
        box = db.DBox(x / dbu, y / dbu, x / dbu + size[0], y / dbu + size[1])
        shapes("macros").insert(box)
        label = macro_label(unescape(name))
        if len(label) * CHAR_WIDTH > box.width() * scale - 2:
            label = "\n".join(label.replace(" ", ""))
        centre = box.center()
        text(shapes("macro labels"), label, centre.x, centre.y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Draw every delay cell as a dot at its centre
    radius = DOT * pixel
    for name, group in groups.items():
        master_name, location = components[name]
        if location is None:
            print(f"Delay cell image: FAIL, {unescape(name)} is not placed", flush=True)
            return 1
        master = masters[master_name]
        centre = db.DPoint(location[0] / dbu + master["width"] / 2, location[1] / dbu + master["height"] / 2)
        dot = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
        shapes(group).insert(db.DPolygon.ellipse(dot, 12))
    for group, count in counts.items():
        if count:
            print(f"Delay cell image: {group}, {count} cells", flush=True)

    # Draw the legend at the die's north-east corner, for the groups that have cells
    x = die.right + 3 * GAP * pixel
    y = die.top
    for layer, label in entries:
        swatch = db.DBox(x, y - SWATCH * pixel, x + SWATCH * pixel, y)
        shapes(layer).insert(swatch)
        text(shapes("legend labels"), label, x + (SWATCH + GAP) * pixel, swatch.center().y,
             db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        y -= LEGEND_ROW * pixel
    y -= 0.5 * LEGEND_ROW * pixel
    for line in notes:
        text(shapes("legend labels"), line, x, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        y -= LEGEND_ROW * pixel

    # Style the layers in drawing order, later ones on top
    # Every text leaves a dot at its origin in its layer's frame colour, so that colour is the one behind the text.
    styles = [("die", BACKGROUND, INK), ("macros", MACRO_FILL, MACRO_FRAME)]
    styles += [(group, colour, colour) for group, colour in COLOURS if group in layers]
    styles += [("macro labels", None, MACRO_FILL), ("legend labels", None, BACKGROUND)]
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{INK:06x}")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "0")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.max_hier()
    for name, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0"
        properties.name = name
        properties.frame_color = frame
        properties.fill_color = frame if fill is None else fill
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # Save the picture
    view.save_image_with_options(args.out, width, args.height, 0, 1, 0, view_box, False)
    print(f"Delay cell image: wrote {args.out}, {width} x {args.height} pixels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
