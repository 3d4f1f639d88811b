#!/usr/bin/env python3
"""Outline, core and signal pins of a placed DEF, written as Tcl for the floorplan stage.

The Tcl sets start_die and start_core (um) and start_pins, a list of
{port layer x0 y0 x1 y1} in database units. Supply pins are left to the grid.
"""

import argparse
import re
import sys

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def fail(text):
    sys.exit(f"def_floorplan: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    units = die = None
    rows = []
    pins = []
    current = None
    in_pins = False
    with open(args.def_file) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "SPECIAL" in match.group(3),
                               "shapes": [], "at": None}
                    pins.append(current)
                    continue
                match = LAYER.match(line)
                if match and current is not None:
                    current["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
                    continue
                match = PLACED.match(line)
                if match and current is not None:
                    current["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
                continue
            if line.startswith("PINS "):
                in_pins = True
                continue
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            match = DIEAREA.match(line)
            if match:
                die = tuple(map(int, match.groups()))
            match = ROW.match(line)
            if match:
                x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
                rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))

    if units is None or die is None or not rows or not pins:
        fail("no units, die area, rows or pins in the DEF")
    heights = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height)

    out = [f"# Written by scripts/def_floorplan.py from {args.def_file}",
           "set start_die {" + " ".join(f"{v / units:.3f}" for v in die) + "}",
           "set start_core {" + " ".join(f"{v / units:.3f}" for v in core) + "}",
           "set start_pins {"]
    signal = 0
    for pin in pins:
        if pin["special"]:
            continue
        if pin["at"] is None or len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has no place or more than one shape")
        x, y, orient = pin["at"]
        if orient != "N":
            fail(f"pin {pin['name']} has orientation {orient}")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        name = pin["name"].replace("\\", "")
        out.append(f"  {{{{{name}}} {layer} {x + x0} {y + y0} {x + x1} {y + y1}}}")
        signal += 1
    out.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"def_floorplan: die {die}, core {core}, {signal} signal pins")


if __name__ == "__main__":
    main()
