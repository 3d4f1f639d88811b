#!/usr/bin/env python3
"""Failing endpoint classes from the TSV files of scripts/period_timing.tcl.

A class is the unit (lane suffix dropped, so the four copies of a unit form one class) and the
register that ends the path (indices dropped), or the port for an output. For each class and check
the table gives the endpoint count over all modes and corners, the worst slack with its mode and
corner, the logic depth of the worst path and the range of depths, and the worst path's start.
A line that does not parse fails the script.
"""

import argparse
import re
import sys
from collections import defaultdict

LANE = re.compile(r"_(ia|ib|qa|qb|i|q)$")
FIELDS = ["check", "mode", "corner", "slack_ps", "endpoint", "startpoint", "start_clock",
          "end_clock", "depth", "data_ps"]


def register_of(pin):
    """Instance and register stem of an endpoint pin, or the port name."""
    if "/" not in pin:
        return "(port)", re.sub(r"\[\d+\]$", "", pin)
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    head, _, rest = instance.partition(".")
    if not rest:
        head, rest = "(top)", instance
    unit = LANE.sub("", head)
    stem = re.sub(r"\$_\w+$", "", rest)
    stem = re.sub(r"\[\d+\]", "", stem)
    return unit, stem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", nargs="+")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    classes = defaultdict(list)
    header = []
    for path in args.tsv:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("#"):
            sys.exit(f"period_classes: {path} has no header line")
        header.append(lines[0][2:])
        if lines[1].split("\t") != FIELDS:
            sys.exit(f"period_classes: {path} has unexpected columns")
        for number, line in enumerate(lines[2:], 3):
            parts = line.split("\t")
            if len(parts) != len(FIELDS):
                sys.exit(f"period_classes: {path}:{number} does not parse")
            row = dict(zip(FIELDS, parts))
            row["slack_ps"] = float(row["slack_ps"])
            row["depth"] = int(row["depth"])
            unit, stem = register_of(row["endpoint"])
            classes[(row["check"], unit, stem)].append(row)

    out = ["sessions: " + "; ".join(header), ""]
    out.append(f"{'check':6} {'class (unit: register)':54} {'ends':>5} {'worst':>7}  {'at':11} "
               f"{'depth':>5} {'range':>7}  worst start")
    for key in sorted(classes, key=lambda k: min(r["slack_ps"] for r in classes[k])):
        rows = classes[key]
        worst = min(rows, key=lambda r: r["slack_ps"])
        ends = len({(r["endpoint"]) for r in rows})
        depths = [r["depth"] for r in rows]
        name = f"{key[1]}: {key[2]}"
        out.append(f"{key[0]:6} {name[:54]:54} {ends:5d} {worst['slack_ps']:7.1f}  "
                   f"{worst['mode'] + ' ' + worst['corner']:11} {worst['depth']:5d} "
                   f"{min(depths):3d}-{max(depths):<3d}  {worst['startpoint']}")
    total = sum(len({r['endpoint'] for r in rows}) for rows in classes.values())
    out.append("")
    out.append(f"{len(classes)} classes, {total} endpoints listed (each counted once per class)")
    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
