#!/usr/bin/env python3
"""Redraws the obstructions and supply pins of the block's LEF abstract."""

import argparse
import re
import sys

import klayout.db as db


def parse_macro(text):
    """Splits the abstract into its head, pins (name, lines) and tail; the obstructions are dropped."""
    lines = text.splitlines()
    head, pins, tail = [], [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("  PIN "):
            name = line.split()[1]
            block = []
            while True:
                block.append(lines[index])
                if lines[index].strip() == f"END {name}":
                    break
                index += 1
            pins.append((name, block))
        elif line.strip() == "OBS":
            while lines[index].strip() != "END":
                index += 1
        elif line.strip():
            tail.append(line)
        index += 1
    return head, pins, tail


def pin_rects(block, units):
    """Rectangles of a pin by layer, in database units."""
    rects = {}
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
            rects.setdefault(layer, []).append(db.Box(x0, y0, x1, y1))
    return rects


def layer_pitches(tech_lef, units):
    """Routing pitch of each layer of the technology LEF, in database units."""
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and re.match(r"\s*PITCH\s+[\d.]+(\s+[\d.]+)?\s*;", line):
                pitches.setdefault(layer, max(round(float(word) * units) for word in words[1:] if word != ";"))
    return pitches


def rectangles(region):
    """A merged Manhattan region as rectangles."""
    boxes = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.area() != box.area():
                raise ValueError(f"shape {part} is not Manhattan")
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def rect_line(box, units, indent):
    values = " ".join(f"{value / units:.10g}" for value in (box.left, box.bottom, box.right, box.top))
    return f"{indent}RECT  {values} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("shapes", help="supply shapes: NET LAYER x0 y0 x1 y1 in database units")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' pitches")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers blocked over the whole block")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    with open(arguments.abstract) as handle:
        head, pins, tail = parse_macro(handle.read())
    head_text = "\n".join(head)
    units = int(re.search(r"DATABASE MICRONS (\d+)", head_text).group(1))
    width, height = (round(float(value) * units) for value in re.search(r"SIZE (\S+) BY (\S+)", head_text).groups())
    die = db.Box(0, 0, width, height)

    supply = {name: {} for name in arguments.supplies}
    with open(arguments.shapes) as handle:
        first = handle.readline().split()
        if first != ["UNITS", str(units)]:
            sys.exit(f"{arguments.shapes}: units {first} differ from the abstract's {units}")
        for line in handle:
            net, layer, *corners = line.split()
            supply[net].setdefault(layer, db.Region()).insert(db.Box(*map(int, corners)))

    found = {name for name, _ in pins}
    missing = [name for name in arguments.supplies if name not in found]
    if missing:
        sys.exit(f"{arguments.abstract}: no pin {', '.join(missing)}")

    # Supply pins: the abstract's own shapes and every grid shape on the listed layers
    signal_shapes = {}
    body = []
    for name, block in pins:
        if name not in supply:
            for layer, boxes in pin_rects(block, units).items():
                signal_shapes.setdefault(layer, db.Region()).insert(boxes)
            body.extend(block)
            continue
        for layer, boxes in pin_rects(block, units).items():
            supply[name].setdefault(layer, db.Region()).insert(boxes)
        port_start = next(index for index, line in enumerate(block) if line.strip() == "PORT")
        body.extend(block[:port_start + 1])
        for layer in sorted(supply[name]):
            body.append(f"      LAYER {layer} ;")
            body.extend(rect_line(box, units, "        ") for box in rectangles(supply[name][layer]))
        body.extend(["    END", f"  END {name}"])

    # Obstructions: the whole block on each listed layer, less the signal pins on it
    # Each pin keeps one pitch clear around it, or the router of the top finds no way in.
    pitches = layer_pitches(arguments.tech, units)
    body.append("  OBS")
    for layer in arguments.obstruct:
        clear = db.Region()
        for box in signal_shapes.get(layer, db.Region()).each():
            clear.insert(box.bbox().enlarged(pitches[layer], pitches[layer]))
        free = db.Region(die) - clear
        body.append(f"    LAYER {layer} ;")
        body.extend(rect_line(box, units, "     ") for box in rectangles(free))
    body.append("  END")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(head + body + tail) + "\n")
    counts = {name: {layer: len(rectangles(region)) for layer, region in sorted(layers.items())}
              for name, layers in supply.items()}
    print(f"wrote {arguments.output}: supply rectangles {counts}")


if __name__ == "__main__":
    main()
