#!/usr/bin/env python3
"""Period of one clock in ns, from a level's design file (JSON) or the specification's limits file (TOML)."""

import argparse
import json
import sys
import tomllib


def design_period(path, clock):
    with open(path) as handle:
        design = json.load(handle)
    periods = {entry["period_ns"] for entry in design.get("clocks", []) if entry.get("port") == clock}
    return periods


def limits_period(path, clock):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = set()
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        if clock in (names if isinstance(names, list) else [names]) and "period_ns" in entry:
            periods.add(entry["period_ns"])
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", help="design.json of the level or signoff/<level>.limits.toml")
    parser.add_argument("clock", help="clock port, such as adc_clk")
    args = parser.parse_args()

    try:
        reader = limits_period if args.file.endswith(".toml") else design_period
        periods = reader(args.file, args.clock)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"clock_period: {args.file}: {error}")

    # Every mode must hold the clock to one period
    if len(periods) != 1:
        found = ", ".join(f"{period:g}" for period in sorted(periods)) or "none"
        sys.exit(f"clock_period: {args.file} gives {args.clock} {found} ns, expected one period")
    print(f"{periods.pop():g}")


if __name__ == "__main__":
    main()
