#!/usr/bin/env python3
"""Floorplan picture of the block for the README, drawn from the final DEF."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

LANES = ("ia", "ib", "qa", "qb")

# Unit groups: legend text, colour, top-level instances
GROUPS = [
    ("lane ia", "#d7263d", ["u_counter_capture_ia", "u_front_end_ia", "u_tuning_correction_ia", "u_code_statistics_ia"]),
    ("lane ib", "#f49d37", ["u_counter_capture_ib", "u_front_end_ib", "u_tuning_correction_ib", "u_code_statistics_ib"]),
    ("lane qa", "#1b65c4", ["u_counter_capture_qa", "u_front_end_qa", "u_tuning_correction_qa", "u_code_statistics_qa"]),
    ("lane qb", "#3fc1d6", ["u_counter_capture_qb", "u_front_end_qb", "u_tuning_correction_qb", "u_code_statistics_qb"]),
    ("split pair ia/ib", "#7a1f2b", ["u_split_pair_i"]),
    ("split pair qa/qb", "#16305e", ["u_split_pair_q"]),
    ("CIC and FIFO", "#2e9e44", ["u_cic_decimator", "u_sample_fifo"]),
    ("half-bands and stream port", "#e3cf6b", ["u_halfband_decimator_1", "u_halfband_decimator_2", "u_stream_out"]),
    ("registers and controllers", "#8e44ad", [
        "u_axil_regs", "u_access_bridge", "u_adc_registers", "u_run_control_adc", "u_run_control_dsp",
        "u_adc_clock_controller", "u_dsp_clock_controller", "u_adc_root_gate", "u_adc_macro_gate",
        "u_dsp_root_gate", "u_axi_clock_mux", "u_adc_reset_sync", "u_dsp_reset_sync", "u_axi_reset_sync",
        "u_dither_gen"]),
]
OTHER = ("clock tree, repair, top level", "#8a8a8a")
FILL = ("fill, tap and decap", "#ebebeb")
STRAP_COLOUR = "#7f9cc8"
STRAP_EDGE = "#cfdaea"
MEMORY_FILL = "#fbfbfb"
MARK_COLOUR = "#e0119d"
MARK_MARGIN = 1.2
ROUTE_COLOUR = "#a6f000"
ROUTE_EDGE = "#101010"
ROUTE_WIDTH = 1.0
OUTLINE_COLOUR = "#202020"
CORE_COLOUR = "#9a9a9a"
PIN_COLOUR = "#202020"
OVERSAMPLING = 2

FILL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MEMORY_MASTER = "fakeregfile_128x64"
MEMORY_NAME = re.compile(r"^u_\w+_(ia|ib|qa|qb)\.u_(\w+)\.")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+(STRIPE|RING)\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
ROUTE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
ROUTE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def route_segments(words):
    # A path of one point is a via or a patch
    segments = []
    index = 0
    while index < len(words):
        if words[index] not in ROUTE_START:
            index += 1
            continue
        index += 2
        while index < len(words) and words[index] in ROUTE_OPTIONS:
            index += 1 + ROUTE_OPTIONS[words[index]]
        points = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            x, y = words[index + 1:index + 3]
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            index = end + 1
        segments.extend(zip(points, points[1:]))
    return segments


def read_def(path, routed_nets=None):
    design = {"units": None, "die": None, "rows": [], "components": [], "straps": [], "pins": [], "routes": {}}
    section = None
    supply = False
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    match = ROW.match(line)
                    if not match:
                        fail(f"unparsed row: {line.strip()}")
                    design["rows"].append(match.groups())
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    if not routed_nets:
                        break
                    section = words[0]
            elif section == "COMPONENTS":
                if words[0] == "-":
                    match = COMPONENT.match(line)
                    if not match:
                        fail(f"unplaced or unparsed component: {line.strip()}")
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "PINS":
                if words[0] == "-":
                    supply = "SPECIAL" in words
                if ("PLACED" in words or "FIXED" in words) and not supply:
                    index = words.index("(")
                    design["pins"].append((int(words[index + 1]), int(words[index + 2])))
            elif section == "SPECIALNETS":
                match = WIRE.search(line)
                if match:
                    layer, width, shape, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    statement = [] if name in routed_nets else None
                    if statement is not None:
                        design["routes"][name] = statement
                if statement is not None:
                    statement.extend(words)
                    if words[-1] == ";":
                        statement = None
    for key in ("units", "die"):
        if design[key] is None:
            fail(f"no {key} in {path}")
    for key in ("rows", "components", "straps"):
        if not design[key]:
            fail(f"no {key} in {path}")
    for name, words in design["routes"].items():
        design["routes"][name] = route_segments(words)
    return design


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"no names in {path}")
    return names


def group_of(name, master, prefixes):
    if FILL_MASTER.match(master):
        return FILL[0]
    if "." not in name:
        return OTHER[0]
    unit = name.split(".", 1)[0]
    if unit not in prefixes:
        fail(f"instance {name} belongs to unit {unit}, which has no group")
    return prefixes[unit]


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    magnification = height * dbu / generator.dheight()
    return generator.text(text, dbu, magnification, False, 0.15 * generator.dline_width() * magnification)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--height", type=int, default=800)
    marks = parser.add_mutually_exclusive_group()
    marks.add_argument("--mark", help="regular expression of instances to mark, such as ^spare_; "
                       "their clusters (the name's first two parts) are drawn as enlarged boxes")
    marks.add_argument("--mark-file", help="file of spare cells to mark one by one, one name a line, "
                       "such as the spares an ECO used")
    parser.add_argument("--wires", help="file of nets whose wiring to draw, one name a line, "
                        "such as the nets an ECO routed")
    args = parser.parse_args()
    start = time.time()

    # Design
    sizes = read_lef_sizes(args.lefs)
    mark_names = set(read_names(args.mark_file)) if args.mark_file else set()
    wire_names = read_names(args.wires) if args.wires else []
    design = read_def(args.def_file, set(wire_names))
    units = design["units"]
    dbu = 1.0 / units
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)

    core = db.Box()
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sizes:
            fail(f"site {site} not in the LEFs")
        site_width, site_height = (round(value * units) for value in sizes[site])
        x, y = int(x), int(y)
        span_x = max(int(count_x) * int(step_x), site_width)
        span_y = max(int(count_y) * int(step_y), site_height)
        core += db.Box(x, y, x + span_x, y + span_y)

    # Cells by group
    prefixes = {unit: name for name, _, units_of_group in GROUPS for unit in units_of_group}
    names = [name for name, _, _ in GROUPS] + [OTHER[0], FILL[0]]
    boxes = {name: [] for name in names}
    area = collections.Counter()
    memories = []
    unit_seen = set()
    marked = collections.defaultdict(db.Box)
    mark = re.compile(args.mark) if args.mark else None
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"master {master} of {name} not in the LEFs")
        width, height = (round(value * units) for value in sizes[master])
        box = placed_box(x, y, orient, width, height)
        if master == MEMORY_MASTER:
            match = MEMORY_NAME.match(name)
            if not match:
                fail(f"memory {name} has no lane in its name")
            memories.append((match.group(1), match.group(2), box))
            continue
        if mark and mark.search(name):
            marked["_".join(name.split("_")[:2])] += box
        if name in mark_names:
            marked[name] += box
        group = group_of(name, master, prefixes)
        if "." in name:
            unit_seen.add(name.split(".", 1)[0])
        boxes[group].append(box)
        area[group] += box.area()

    missing = [unit for unit in prefixes if unit not in unit_seen]
    if missing:
        fail(f"no cells found for {', '.join(missing)}")
    if len(memories) != 8 or sorted(lane for lane, _, _ in memories) != sorted(LANES * 2):
        fail(f"expected two memories per lane, found {len(memories)}")

    # Share of cells
    logic = [name for name in names if name != FILL[0]]
    cell_total = sum(len(boxes[name]) for name in logic)
    area_total = sum(area[name] for name in logic)
    print(f"{'group':32} {'cells':>7} {'share':>6} {'area':>6}")
    for name in logic:
        print(f"{name:32} {len(boxes[name]):7d} {100.0 * len(boxes[name]) / cell_total:5.1f}% "
              f"{100.0 * area[name] / area_total:5.1f}%")
    print(f"{FILL[0]:32} {len(boxes[FILL[0]]):7d}   (not counted)")
    print(f"{'memories':32} {len(memories):7d}")
    if mark:
        if not marked:
            fail(f"no instance matches {args.mark}")
        print(f"{'marked clusters':32} {len(marked):7d}")
    if mark_names:
        absent = sorted(mark_names - set(marked))
        if absent:
            fail(f"{len(absent)} cells of {args.mark_file} not in the DEF: {' '.join(absent)}")
        print(f"{'marked cells':32} {len(marked):7d}")

    wires = db.Region()
    if wire_names:
        absent = [name for name in wire_names if name not in design["routes"]]
        if absent:
            fail(f"{len(absent)} nets of {args.wires} not in the DEF: {' '.join(absent)}")
        unrouted = [name for name in wire_names if not design["routes"][name]]
        if unrouted:
            fail(f"{len(unrouted)} nets of {args.wires} without wiring: {' '.join(unrouted)}")
        # Drawn at a fixed width, as the real one is below a pixel
        width = round(ROUTE_WIDTH * units)
        for segments in design["routes"].values():
            for start_point, end_point in segments:
                wires.insert(db.Path([db.Point(*start_point), db.Point(*end_point)], width, width // 2, width // 2))
        wires.merge()
        print(f"{'wired nets':32} {len(design['routes']):7d}")
        print(f"{'wire segments':32} {sum(len(segments) for segments in design['routes'].values()):7d}")

    # Drawing, bottom to top: one layer per item, later layers on top
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    layers = []

    def add_layer(colour, pattern="solid", line_width=1, edge=None):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, colour, edge or colour, pattern, line_width))
        return top.shapes(index)

    fill = add_layer(FILL[1])
    for box in boxes[FILL[0]]:
        fill.insert(box)

    for name, colour in [(name, colour) for name, colour, _ in GROUPS] + [OTHER]:
        shapes = add_layer(colour)
        region = db.Region(boxes[name])
        shapes.insert(region.merged())

    memory_fill = add_layer(MEMORY_FILL)
    for _, _, box in memories:
        memory_fill.insert(box)

    # A checkerboard stipple, averaged by the oversampling, draws the straps at half strength
    straps = add_layer(STRAP_COLOUR, "checker", edge=STRAP_EDGE)
    for _, width, sx0, sy0, sx1, sy1 in design["straps"]:
        half = width // 2
        straps.insert(db.Box(min(sx0, sx1) - half, min(sy0, sy1) - half, max(sx0, sx1) + half, max(sy0, sy1) + half))

    memory_frame = add_layer(OUTLINE_COLOUR, "hollow", 2)
    memory_text = add_layer(OUTLINE_COLOUR)
    label_height = round(2.6 * units)
    for lane, kind, box in memories:
        memory_frame.insert(box)
        label = text_region(f"{lane} {kind}", label_height, dbu)
        label.transform(db.Trans(db.Trans.R90, db.Vector(0, 0)))
        label.move(box.center() - label.bbox().center())
        memory_text.insert(label)

    if wire_names:
        add_layer(ROUTE_COLOUR, edge=ROUTE_EDGE).insert(wires)

    if marked:
        mark_shapes = add_layer(MARK_COLOUR, edge=OUTLINE_COLOUR)
        enlarged = [box.enlarged(round(MARK_MARGIN * units), round(MARK_MARGIN * units)) for box in marked.values()]
        if mark_names:
            mark_shapes.insert(db.Region(enlarged).merged())
        else:
            for box in enlarged:
                mark_shapes.insert(box)

    pins = add_layer(PIN_COLOUR)
    pin_size = round(0.8 * units)
    for x, y in design["pins"]:
        pins.insert(db.Box(x - pin_size // 2, y - pin_size // 2, x + pin_size // 2, y + pin_size // 2))

    add_layer(CORE_COLOUR, "hollow", 1).insert(core)
    add_layer(OUTLINE_COLOUR, "hollow", 2).insert(die)

    # Legend, right of the die
    legend = add_layer(OUTLINE_COLOUR)
    margin = round(4 * units)
    swatch = round(3.2 * units)
    pitch = round(5.2 * units)
    text_height = round(2.8 * units)
    legend_x = die.right + 2 * margin
    legend_y = die.top - swatch
    entries = [(name, colour) for name, colour, _ in GROUPS] + [OTHER, FILL,
                                                                 ("memory", MEMORY_FILL),
                                                                 ("M8/M9 supply straps", STRAP_COLOUR)]
    if mark_names:
        entries.append((f"used spare cells ({len(marked)})", MARK_COLOUR))
    elif marked:
        entries.append((f"spare clusters ({len(marked)})", MARK_COLOUR))
    if wire_names:
        entries.append((f"new wiring, {len(design['routes'])} nets", ROUTE_COLOUR))
    for row, (name, colour) in enumerate(entries):
        y = legend_y - row * pitch
        box = db.Box(legend_x, y, legend_x + swatch, y + swatch)
        if name == "memory":
            add_layer(OUTLINE_COLOUR, "hollow", 2).insert(box)
        elif name.startswith("M8"):
            add_layer(colour, "checker", edge=STRAP_EDGE).insert(box)
        elif colour == ROUTE_COLOUR:
            add_layer(colour, edge=ROUTE_EDGE).insert(box)
        else:
            add_layer(colour).insert(box)
        label = text_region(name, text_height, dbu)
        label.move(db.Vector(legend_x + swatch + margin // 2, y + (swatch - text_height) // 2) - label.bbox().p1)
        legend.insert(label)
    size_y = legend_y - len(entries) * pitch - pitch // 2
    caption = text_region(f"die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um", text_height, dbu)
    caption.move(db.Vector(legend_x, size_y) - caption.bbox().p1)
    legend.insert(caption)

    # Picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    checker = view.add_stipple("checker", [0b01, 0b10], 2)
    patterns = {"solid": 0, "hollow": 1, "checker": checker}
    for number, colour, edge, pattern, line_width in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(edge[1:], 16)
        node.dither_pattern = patterns[pattern]
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    extent = (die + top.bbox()).enlarged(margin, margin).to_dtype(dbu)
    width = round(args.height * extent.width() / extent.height())
    if os.path.exists(args.png):
        os.remove(args.png)
    view.save_image_with_options(args.png, width, args.height, 0, OVERSAMPLING, 0, extent, False)
    if not os.path.exists(args.png):
        fail(f"no picture written to {args.png}")
    print(f"{args.png}: {width} x {args.height} px, {os.path.getsize(args.png) // 1024} KB, "
          f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
