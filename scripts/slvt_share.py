#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z_]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S')
FILL_OR_TAP = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--limit-pct', type=float, default=35.0)
    arguments = parser.parse_args()

    counts = collections.Counter()
    try:
        with open(arguments.netlist) as handle:
            for line in handle:
                match = CELL.match(line)
                if match and not FILL_OR_TAP.match(match.group(1)):
                    counts[match.group(2)] += 1
    except OSError as error:
        print(f'FAIL slvt-share: {error}')
        sys.exit(2)

    total = sum(counts.values())
    if total == 0:
        print(f'FAIL slvt-share: no standard cells in {arguments.netlist}')
        sys.exit(2)

    share = 100.0 * counts['SL'] / total
    for flavour, name in (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'), ('SRAM', 'SRAM')):
        if counts[flavour]:
            print(f'{name:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%')
    verdict = 'PASS' if share <= arguments.limit_pct else 'FAIL'
    print(f'{verdict} slvt-share: {share:.2f}% SLVT ({counts["SL"]} of {total} cells), limit {arguments.limit_pct:g}%')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
