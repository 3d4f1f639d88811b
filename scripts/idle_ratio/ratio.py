#!/usr/bin/env python3
"""Idle against workload standard-cell power from two power reports."""

import argparse
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')


def read_report(path):
    totals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in GROUPS:
                totals[fields[0]] = float(fields[4])
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        raise ValueError(f'{path} has no row for {", ".join(missing)}')
    return totals


def clock_toggles(saif, port):
    """Toggle count of a top-level port net in the design scope of a SAIF file."""
    pattern = re.compile(r'^\(' + port + r' .*\(TC (\d+)\)')
    with open(saif) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--workload', required=True, help='power report of the workload run')
    parser.add_argument('--idle', required=True, help='power report of the idle run')
    parser.add_argument('--idle-activity', required=True, help='SAIF of the idle window')
    parser.add_argument('--idle-window-ns', type=float, required=True)
    parser.add_argument('--limit-pct', type=float, default=15.0)
    arguments = parser.parse_args()

    failed = False

    # Both fast clocks must run through the idle window
    for port, period_ns in (('adc_clk', 0.8333), ('dsp_clk', 1.0)):
        expected = 2.0 * arguments.idle_window_ns / period_ns
        toggles = clock_toggles(arguments.idle_activity, port)
        if toggles is None or toggles < 0.98 * expected:
            print(f'FAIL idle-ratio {port}: {toggles} toggles in the idle window, about {expected:.0f} expected')
            failed = True
        else:
            print(f'PASS idle-ratio {port}: {toggles} toggles in the idle window')

    try:
        workload = read_report(arguments.workload)
        idle = read_report(arguments.idle)
    except (OSError, ValueError) as error:
        print(f'FAIL idle-ratio: {error}')
        sys.exit(2)

    # Standard-cell power leaves out the memories (Macro) and pads
    print(f"{'run':9} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macro':>9}  mW")
    cells = {}
    for name, totals in (('workload', workload), ('idle', idle)):
        cells[name] = totals['Total'] - totals['Macro'] - totals['Pad']
        print(f"{name:9} {1e3 * totals['Sequential']:11.3f} {1e3 * totals['Combinational']:14.3f} "
              f"{1e3 * totals['Clock']:9.3f} {1e3 * cells[name]:9.3f} {1e3 * totals['Macro']:9.3f}")
    if cells['workload'] <= 0:
        print('FAIL idle-ratio: no standard-cell power in the workload run')
        sys.exit(2)

    ratio = 100.0 * cells['idle'] / cells['workload']
    verdict = 'PASS' if ratio <= arguments.limit_pct and not failed else 'FAIL'
    print(f"{verdict} idle-ratio: idle {1e3 * cells['idle']:.3f} mW is {ratio:.2f}% of workload "
          f"{1e3 * cells['workload']:.3f} mW, limit {arguments.limit_pct:g}%")
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
