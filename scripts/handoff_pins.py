#!/usr/bin/env python3
"""Compares the signal pins and size of a hand-off LEF with those of an earlier release's final DEF."""

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}

# DEF orientation as a map of a point relative to the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die size and signal pins: name to (direction, sorted (layer, box) shapes)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(value) for value in re.search(
        r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path} has no PINS section")

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unexpected text in PINS of {path}: {statement.strip()[:80]}")
        name = tokens[1]
        direction = use = None
        ports = [[[], None]]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "DIRECTION":
                direction = tokens[index + 2]
            elif keyword == "USE":
                use = tokens[index + 2]
            elif keyword == "SPECIAL":
                use = use or "POWER"
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                numbers = []
                cursor = index + 3
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[cursor]):
                        numbers.append(int(tokens[cursor]))
                    elif tokens[cursor] == "+":
                        raise ValueError(f"pin {name}: layer {layer} without a rectangle")
                    cursor += 1
                ports[-1][0].append((layer, numbers))
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name}: {keyword} shapes are not compared")
            elif keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 2
        if use in SUPPLY_USES:
            continue
        shapes = []
        for rects, placement in ports:
            if not rects:
                continue
            if placement is None:
                raise ValueError(f"pin {name} is not placed")
            px, py, orientation = placement
            transform = ORIENTATIONS[orientation]
            for layer, (ax, ay, bx, by) in rects:
                (cx, cy), (dx, dy) = transform(ax, ay), transform(bx, by)
                shapes.append((layer, (min(cx, dx) + px - x0, min(cy, dy) + py - y0,
                                       max(cx, dx) + px - x0, max(cy, dy) + py - y0)))
        pins[name] = (direction, sorted(shapes))
    return units, (x1 - x0, y1 - y0), pins


def read_lef(path, macro, units):
    """Size and signal pins of one macro, in the DEF's units."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        raise ValueError(f"{path} has no macro {macro}")

    def scaled(word):
        value = float(word) * units
        if abs(value - round(value)) > 1e-6:
            raise ValueError(f"{word} um is off the {units} unit grid")
        return round(value)

    size = None
    pins = {}
    name = None
    for line in lines[start + 1:]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["END", macro]:
            break
        if name is None:
            if words[0] == "SIZE":
                size = (scaled(words[1]), scaled(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"macro {macro} has its origin at {words[1]} {words[2]}, not 0 0")
            elif words[0] == "PIN":
                name, direction, use, shapes, layer = words[1], None, "SIGNAL", [], None
            elif words[0] == "OBS":
                name = "OBS"
            continue
        if name == "OBS":
            if words == ["END"]:
                name = None
            continue
        if words[:2] == ["END", name]:
            if use not in SUPPLY_USES:
                pins[name] = (direction, sorted(shapes))
            name = None
        elif words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(scaled(word) for word in words[1:5])))
        elif words[0] == "POLYGON":
            raise ValueError(f"pin {name}: POLYGON shapes are not compared")
    if size is None:
        raise ValueError(f"macro {macro} has no SIZE")
    return size, pins


def shape_text(shapes, units):
    return " ".join(f"{layer} ({' '.join(f'{value / units:g}' for value in box)})" for layer, box in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    try:
        units, die, reference = read_def(arguments.def_file)
        size, pins = read_lef(arguments.lef, arguments.macro, units)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"FAIL pins: cannot compare {arguments.lef} with {arguments.def_file}: {error}")
        return 1

    failures = 0
    width, height = (value / units for value in size)
    die_width, die_height = (value / units for value in die)
    same_size = size == die
    print(f"{'PASS' if same_size else 'FAIL'} pin_die: macro {width:g} x {height:g} um,"
          f" die of {arguments.def_file} {die_width:g} x {die_height:g} um")
    failures += not same_size

    differing = []
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            differing.append(f"{name} missing")
        elif name not in reference:
            differing.append(f"{name} not in the reference")
        elif pins[name][0] != reference[name][0]:
            differing.append(f"{name} {pins[name][0]} for {reference[name][0]}")
        elif pins[name][1] != reference[name][1]:
            differing.append(f"{name} at {shape_text(pins[name][1], units)} for {shape_text(reference[name][1], units)}")
    shapes = sum(len(reference[name][1]) for name in reference)
    print(f"{'FAIL' if differing else 'PASS'} pin_match: {len(pins)} signal pins of the LEF,"
          f" {len(reference)} with {shapes} shapes in the reference, name, direction, layer, shape and place"
          + (f", differing {len(differing)}: {'; '.join(differing[:5])}" if differing else " equal"))
    failures += bool(differing)

    print(f"{'FAIL' if failures else 'PASS'} pins")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
