#!/usr/bin/env python3
"""Floorplan picture of a layout"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order, each with the instance name prefix of its cells
# A cell that matches no prefix counts as "other" (hold, repair, port and scan buffers, top-level flops).
UNITS = [
    ("ingest", r"u_ingest\.", 0x4E79A7),
    ("codebook", r"u_codebook\.", 0xF28E2B),
    ("array columns", r"g_column\[\d+\]\.u_array_column\.", 0x59A14F),
    ("reference table", r"u_reference_table\.", 0xB6992D),
    ("correlators", r"g_column\[\d+\]\.u_correlator\.", 0x49B6C4),
    ("accumulate", r"u_accumulate\.", 0x8E6BB8),
    ("filter", r"u_filter\.", 0xE15759),
    ("ranker", r"u_ranker\.", 0xF19CBB),
    ("report", r"u_report\.", 0x9C755F),
    ("clock tree", r"clkbuf_|clock_macro_buffer_", 0x202020),
    ("other", None, 0xB0B0B0),
]

MACROS = [
    (r"u_codebook\.g_macro\[(\d+)\]\.", "codebook {}"),
    (r"u_filter\.power_bank\[(\d+)\]\.", "power {}"),
    (r"u_filter\.power_pair\[(\d+)\]\.", "power {}"),
    (r"u_accumulate\.u_sums\.", "sums"),
]

MACRO_MASTERS = ("fakeram", "fakeregfile")
PHYSICAL_MASTERS = r"(DECAP|FILLER|TAPCELL)"
SUPPLY_PINS = {"VDD", "VSS"}

# Depth of the band over a macro's signal pins, in database units
PIN_STRIP = 800

BACKGROUND = 0xFFFFFF
INK = 0x000000
MACRO_FILL = 0xE8E8E8
MACRO_FRAME = 0x404040
PIN_COLOUR = 0xB00000

# Character width of the bitmap font, and the margins, in pixels
CHAR_WIDTH = 8
TICK = 6
GAP = 4
LEFT = 64
RIGHT = 186
TOP = 30
BOTTOM = 30
SWATCH = 12
LEGEND_ROW = 17


def read_layout(def_file, lef_files):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    for option in ("routing", "special_routing", "via_geometry", "obstructions", "blockages", "fills",
                   "regions", "placement_blockages", "labels", "lef_labels"):
        setattr(config, "produce_" + option, False)
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def pin_region(layout, cell):
    pins = db.Region()
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in cell.shapes(index).each():
            if shape.property("pin") not in SUPPLY_PINS:
                pins.insert(shape.polygon)
    return pins


def free_side(box, strip):
    if strip.height() >= strip.width():
        if strip.left == box.left:
            return db.Box(strip.right, box.bottom, box.right, box.top)
        if strip.right == box.right:
            return db.Box(box.left, box.bottom, strip.left, box.top)
    else:
        if strip.bottom == box.bottom:
            return db.Box(box.left, strip.top, box.right, box.top)
        if strip.top == box.top:
            return db.Box(box.left, box.bottom, box.right, strip.bottom)
    return box


def group_name(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    return re.sub(r"_t(data|user|valid|ready|last)$", "", base)


def text(shapes, string, x, y, halign, valign):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    parser.add_argument("--placed", action="store_true", help="a placed DEF, before the clock tree is built")
    parser.add_argument("--out", required=True, help="PNG file to write")
    args = parser.parse_args()

    # Read the placement
    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()
    die = top.dbbox()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            die = top.dbbox(index)
    print(f"Floorplan image: read {args.def_file}, die {die.width():.3f} x {die.height():.3f} um", flush=True)

    # Start the picture's own layout, one layer for each kind of shape
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0, name)
        return canvas.shapes(layers[name])

    # Sort the cells by unit and draw the macros with the side that holds their signal pins
    patterns = [(name, re.compile(prefix)) for name, prefix, _ in UNITS if prefix]
    counts = dict.fromkeys((name for name, _, _ in UNITS), 0)
    macros = []
    for instance in top.each_inst():
        master = instance.cell
        name = instance.property("name")
        if name is None or re.match(PHYSICAL_MASTERS, master.name):
            continue
        box = instance.bbox()
        if master.name.startswith(MACRO_MASTERS):
            labels = [label.format(*match.groups()) for pattern, label in MACROS
                      for match in [re.match(pattern, name)] if match]
            if not labels:
                sys.exit(f"Floorplan image: FAIL, no label for macro {name}")
            shapes("macros").insert(box)
            pins = pin_region(layout, master).transformed(instance.trans)
            strip = (pins.sized(PIN_STRIP) & db.Region(box)).merged()
            shapes("macro pins").insert(strip)
            macros.append((labels[0], free_side(box, strip.bbox())))
            continue
        unit = next((unit for unit, pattern in patterns if pattern.match(name)), "other")
        shapes(unit).insert(box)
        counts[unit] += 1
    for unit, count in counts.items():
        print(f"Floorplan image: {unit}, {count} cells", flush=True)
    empty = [unit for unit, count in counts.items() if count == 0 and not (args.placed and unit == "clock tree")]
    if empty:
        sys.exit(f"Floorplan image: FAIL, no cells for {', '.join(empty)}")
    print(f"Floorplan image: {len(macros)} macros, {', '.join(label for label, _ in macros)}", flush=True)

    # Fix the scale from the picture width, leaving the margins for labels and the legend
    scale = (args.width - LEFT - RIGHT) / die.width()
    pixel = 1.0 / scale
    height = round(die.height() * scale + TOP + BOTTOM)
    view_box = db.DBox(die.left - LEFT * pixel, die.bottom - BOTTOM * pixel,
                       die.right + RIGHT * pixel, die.top + TOP * pixel)

    # Label the macros in the part beside their pins, a letter a line where the name is wider than the macro
    for label, box in macros:
        centre = box.center().to_dtype(picture.dbu)
        if len(label) * CHAR_WIDTH > box.width() * picture.dbu * scale - 2:
            label = "\n".join(label.replace(" ", ""))
        text(shapes("macro labels"), label, centre.x, centre.y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Draw the ports as ticks outside the die and gather them into groups by edge
    edges = {}
    tick = TICK * pixel
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            pin = shape.property("pin")
            if pin is None or pin in SUPPLY_PINS:
                continue
            box = shape.dbbox()
            centre = box.center()
            if box.left <= die.left:
                edge, mark = "west", db.DBox(die.left - tick, centre.y - 0.25, die.left, centre.y + 0.25)
            elif box.right >= die.right:
                edge, mark = "east", db.DBox(die.right, centre.y - 0.25, die.right + tick, centre.y + 0.25)
            elif box.bottom <= die.bottom:
                edge, mark = "south", db.DBox(centre.x - 0.25, die.bottom - tick, centre.x + 0.25, die.bottom)
            else:
                edge, mark = "north", db.DBox(centre.x - 0.25, die.top, centre.x + 0.25, die.top + tick)
            shapes("ports").insert(mark)
            groups = edges.setdefault(edge, {})
            group = group_name(pin)
            groups[group] = groups.get(group, db.DBox()) + centre

    # Name the port groups beside their ticks, merging groups whose spans overlap
    offset = (TICK + GAP) * pixel
    for edge, groups in edges.items():
        vertical = edge in ("west", "east")
        spans = []
        ordered = sorted(groups.items(), key=lambda item: item[1].center().y if vertical else item[1].center().x)
        for group, span in ordered:
            if spans and spans[-1][1].overlaps(span.enlarged(1.0, 1.0)):
                spans[-1][0].append(group)
                spans[-1][1] += span
            else:
                spans.append([[group], span])
        for names, span in spans:
            centre = span.center()
            if vertical:
                string = "\n".join(reversed(names))
                x = die.left - offset if edge == "west" else die.right + offset
                align = db.HAlign.HAlignRight if edge == "west" else db.HAlign.HAlignLeft
                text(shapes("port labels"), string, x, centre.y, align, db.VAlign.VAlignCenter)
            else:
                string = ", ".join(names)
                y = die.bottom - offset if edge == "south" else die.top + offset
                align = db.VAlign.VAlignTop if edge == "south" else db.VAlign.VAlignBottom
                text(shapes("port labels"), string, centre.x, y, db.HAlign.HAlignCenter, align)

    # Draw the legend at the die's north-east corner
    x = die.right + (TICK + 3 * GAP) * pixel
    y = die.top
    entries = [(name, name) for name, _, _ in UNITS]
    entries += [("macros", "macro"), ("macro pins", "macro pins"), ("ports", "ports")]
    for layer, label in entries:
        swatch = db.DBox(x, y - SWATCH * pixel, x + SWATCH * pixel, y)
        shapes(layer).insert(swatch)
        text(shapes("legend labels"), label, x + (SWATCH + GAP) * pixel, swatch.center().y,
             db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        y -= LEGEND_ROW * pixel
    y -= 0.5 * LEGEND_ROW * pixel
    text(shapes("legend labels"), f"die {die.width():.1f} x {die.height():.1f} um", x, y,
         db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    shapes("die").insert(die)

    # Style the layers in drawing order, later ones on top
    # Every text leaves a dot at its origin in its layer's frame colour, so that colour is the one behind the text.
    styles = [("die", BACKGROUND, INK)] + [(name, colour, colour) for name, _, colour in UNITS] + [
        ("macros", MACRO_FILL, MACRO_FRAME),
        ("macro pins", MACRO_FRAME, MACRO_FRAME),
        ("ports", PIN_COLOUR, PIN_COLOUR),
        ("macro labels", None, MACRO_FILL),
        ("port labels", None, BACKGROUND),
        ("legend labels", None, BACKGROUND),
    ]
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
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, view_box, False)
    print(f"Floorplan image: wrote {args.out}, {args.width} x {height} pixels", flush=True)


if __name__ == "__main__":
    main()
