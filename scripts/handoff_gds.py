#!/usr/bin/env python3
"""Reads the hand-off GDS back in KLayout and compares it with the final DEF."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read_def(path):
    """Die in microns and the placed cells by master."""
    units = die = None
    masters = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line))
                die = (x0 / units, y0 / units, x1 / units, y1 / units)
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters[match.group(1)] += 1
    return die, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += not ok

    die, masters = read_def(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == [arguments.top], f"top cells {tops}")
    if arguments.top not in tops:
        print("FAIL gds")
        return 1
    top = layout.cell(arguments.top)

    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    verdict("outline", all(abs(a - b) < 1e-6 for a, b in zip(found, die)), f"bounding box {found} um, die {die} um")

    # Instances of the placed cells, by master, as in the DEF
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            placed[name] += instance.size()
    differing = {name: (placed[name], count) for name, count in masters.items() if placed[name] != count}
    empty = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty())
    verdict("instances", not differing, f"{sum(placed.values())} instances of {len(masters)} cells, as in the DEF"
            + (f"; differing (GDS, DEF): {differing}" if differing else "")
            + (f"; cells without layout: {empty}" if empty else ""))

    print(f"{'FAIL' if failures else 'PASS'} gds")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
