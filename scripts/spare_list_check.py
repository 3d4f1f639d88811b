#!/usr/bin/env python3
"""Read back a handed-off spare list against the final DEF of its layout.

Every spare instance of the DEF (names starting with spare_) must be listed once, with its cell and the
centre of its place as the DEF gives them, a type and cluster that its name gives, a tie cell of its own
cluster for every spare but the ties, and a clock domain for every spare flop. Prints PASS or FAIL lines
and exits 1 on any FAIL.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spare_list')
    parser.add_argument('def_file')
    arguments = parser.parse_args()
    failed = []
    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
        units = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
        placed = {}
        for line in text.splitlines():
            match = COMPONENT.match(line)
            if match:
                placed[match.group(1)] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units)
        listed = {}
        states = {}
        with open(arguments.spare_list) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith('#') or not line.strip():
                    continue
                # after a metal-only fix each line ends in used or free
                fields = line.split()
                if len(fields) == 9 and fields[8] in ('used', 'free'):
                    states[fields[0]] = fields.pop()
                if len(fields) != 8:
                    failed.append(f'line {number}: {len(fields)} fields, not 8 (or 9 with used or free)')
                    continue
                if fields[0] in listed:
                    failed.append(f'{fields[0]} listed twice')
                listed[fields[0]] = fields[1:]
    except (OSError, AttributeError, ValueError) as error:
        print(f'FAIL spare-list: {error}')
        sys.exit(1)

    for name, (master, x, y) in sorted(placed.items()):
        if name not in listed:
            failed.append(f'{name} is not listed')
            continue
        kind, cluster, cell, centre_x, centre_y, tie, domain = listed[name]
        if name != f'spare_{cluster}_{kind}':
            failed.append(f'{name}: type {kind} and cluster {cluster} do not give its name')
        if cell != master:
            failed.append(f'{name}: listed as {cell}, the DEF has {master}')
        # the list gives the centre, the DEF the lower left corner: within the cell's own size
        if not (0 <= float(centre_x) - x <= 2.0 and 0 <= float(centre_y) - y <= 0.3):
            failed.append(f'{name}: listed at ({centre_x}, {centre_y}), placed at ({x:.3f}, {y:.3f})')
        if not kind.startswith('tie') and not tie.startswith(f'spare_{cluster}_tie'):
            failed.append(f'{name}: tie {tie} is not of its cluster')
        if kind == 'flop' and domain not in ('adc_clk', 'dsp_clk', 'axi_clk'):
            failed.append(f'{name}: clock domain {domain}')
    if states and len(states) != len(listed):
        failed.append(f'{len(states)} of {len(listed)} lines say used or free')
    for name in sorted(set(listed) - set(placed)):
        failed.append(f'{name} is listed, not in the DEF')
    if not placed:
        failed.append('no spare in the DEF')
    for problem in failed[:10]:
        print(f'FAIL spare-list: {problem}')
    if not failed:
        used = sorted(name for name, state in states.items() if state == 'used')
        print(f'PASS spare-list: {len(listed)} spares listed, each as placed in the final DEF, with its tie and domain'
              + (f'; {len(used)} marked used' if states else ''))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
