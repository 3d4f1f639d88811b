#!/usr/bin/env python3
"""Worst setup and hold paths per mode and corner, from the sign-off timing reports."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
INPUT_PORT = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\(in\)")


def unit_of(name):
    head = name.split("/")[0]
    return head.split(".")[0] if "." in head else "(top)"


def parse_paths(report):
    """Split a full_clock_expanded report into paths, each a dict of its figures."""
    paths = []
    for block in report.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        path = {"start": lines[0].split()[0]}
        for line in lines:
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line.split(": ", 1)[1]
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s*([-\d.]+)\s+data arrival time", block, re.M)
        if not slack or not arrival or "end" not in path:
            raise ValueError(f"unparsed path from {path['start']}")
        path["slack"] = float(slack.group(1))
        path["arrival"] = float(arrival.group(1))

        # Launch side: clock points up to the startpoint pin, then the data path
        launch_clock = 0.0
        data_cells = Counter()
        data_delay = Counter()
        in_data = False
        start_pin = None
        for line in block.split("data arrival time")[0].splitlines():
            point = POINT.match(line) or INPUT_PORT.match(line)
            if not point:
                continue
            delay, time, pin = float(point.group(2)), float(point.group(3)), point.group(4)
            if not in_data and pin.startswith(path["start"]):
                launch_clock = time
                start_pin = pin
                in_data = True
                continue
            if not in_data and pin == path["start"]:
                launch_clock = time - delay
                in_data = True
            if in_data and point.lastindex == 5:
                master = re.sub(r"_ASAP7_75t_\w+$", "", point.group(5))
                master = re.sub(r"x[\dp]+(f)?$", "", master)
                data_cells[master] += 1
                data_delay[master] += delay
        path["launch_clock"] = launch_clock
        path["data"] = path["arrival"] - launch_clock
        if data_delay:
            master, delay = data_delay.most_common(1)[0]
            path["dominant"] = f"{data_cells[master]} x {master} {delay * 1000:.0f} ps"
        else:
            path["dominant"] = "-"
        if start_pin is None and path["start"] not in block:
            raise ValueError(f"no startpoint pin for {path['start']}")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--setup", type=int, default=5)
    parser.add_argument("--hold", type=int, default=3)
    parser.add_argument("--per-group", action="store_true", help="also the worst path of each path group")
    args = parser.parse_args()

    modes = sorted(p.name for p in args.timing_dir.iterdir() if p.is_dir())
    if not modes:
        sys.exit(f"no modes in {args.timing_dir}")
    for mode in modes:
        for corner in ("SS", "FF"):
            for side, count in (("setup", args.setup), ("hold", args.hold)):
                report = args.timing_dir / mode / corner / f"{side}.rpt"
                if not report.is_file():
                    sys.exit(f"missing {report}")
                paths = sorted(parse_paths(report.read_text()), key=lambda p: p["slack"])
                if not paths:
                    sys.exit(f"no paths in {report}")
                print(f"{mode} {corner} {side}")
                print(f"  {'slack ps':>8}  {'data ps':>7}  {'group':<10}  {'unit':<24}  start -> end  [largest cell share]")
                shown = list(paths[:count])
                if args.per_group:
                    for group in sorted({path["group"] for path in paths}):
                        worst = next(path for path in paths if path["group"] == group)
                        if worst not in shown:
                            shown.append(worst)
                for path in shown:
                    print(f"  {path['slack'] * 1000:8.1f}  {path['data'] * 1000:7.1f}  {path['group']:<10}  "
                          f"{unit_of(path['end']):<24}  {path['start']} -> {path['end']}  [{path['dominant']}]")


if __name__ == "__main__":
    main()
