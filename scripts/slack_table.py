#!/usr/bin/env python3
"""Worst slack per mode and corner, the clock gates' enable checks, and a histogram of endpoint slack,
from the timing tables (timing/MODE/CORNER/sta.tsv) of one or more sign-off runs."""

import argparse
import collections
import os
import sys

MODES = ('func', 'shift', 'capture')
CORNERS = ('SS', 'TT', 'FF')
BINS_PS = (0, 25, 50, 100, 200)


class Failure(Exception):
    pass


def read_slacks(path):
    """Endpoint slack in ps by check kind (setup, hold, gating setup, gating hold)."""
    slacks = collections.defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) < 6:
                raise Failure(f'{path}: cannot read the line "{line.strip()[:120]}"')
            check, endpoint = fields[2], fields[5]
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f'{path}: slack "{fields[4]}" is not a number')
            if check not in ('setup', 'hold'):
                continue
            kind = f'gating {check}' if endpoint.endswith('/ENA') else check
            previous = slacks[kind].get(endpoint)
            if previous is None or value < previous:
                slacks[kind][endpoint] = value
    if not slacks.get('setup') or not slacks.get('hold'):
        raise Failure(f'{path}: no setup or no hold slack')
    return slacks


def histogram(values):
    counts = [0] * (len(BINS_PS) + 1)
    for value in values:
        index = sum(1 for edge in BINS_PS if value >= edge)
        counts[index] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', help='sign-off output folders, each with timing/MODE/CORNER/sta.tsv')
    args = parser.parse_args()

    labels = ['< 0'] + [f'{low} to {high}' for low, high in zip(BINS_PS, BINS_PS[1:])] + [f'>= {BINS_PS[-1]}']
    try:
        for run in args.runs:
            print(f'Sign-off run: {run}')
            print(f'{"mode":8} {"corner":6} {"setup":>8} {"hold":>8} {"gating setup":>13} {"gating hold":>12}  endpoints')
            tables = {}
            for mode in MODES:
                for corner in CORNERS:
                    path = os.path.join(run, 'timing', mode, corner, 'sta.tsv')
                    if not os.path.exists(path):
                        if corner == 'TT':
                            continue
                        raise Failure(f'no timing table {path}')
                    slacks = read_slacks(path)
                    tables[mode, corner] = slacks
                    worst = {kind: (min(values.values()) if values else None) for kind, values in slacks.items()}
                    cells = [f'{worst.get(kind):8.1f}' if worst.get(kind) is not None else f'{"none":>8}'
                             for kind in ('setup', 'hold')]
                    cells += [f'{worst.get(kind):13.1f}' if worst.get(kind) is not None else f'{"none":>13}'
                              for kind in ('gating setup',)]
                    cells += [f'{worst.get(kind):12.1f}' if worst.get(kind) is not None else f'{"none":>12}'
                              for kind in ('gating hold',)]
                    count = len(slacks['setup']) + len(slacks.get('gating setup', {}))
                    print(f'{mode:8} {corner:6} {" ".join(cells)}  {count}')
            print()
            print('Endpoints by slack (ps): setup in func at SS, hold in func at FF, gates included')
            print(f'{"check":8} ' + ' '.join(f'{label:>10}' for label in labels))
            for kind, corner in (('setup', 'SS'), ('hold', 'FF')):
                slacks = tables['func', corner]
                values = list(slacks[kind].values()) + list(slacks.get(f'gating {kind}', {}).values())
                print(f'{kind:8} ' + ' '.join(f'{count:10d}' for count in histogram(values)))
            print()
    except Failure as failure:
        print(f'FAIL slack-table: {failure}')
        sys.exit(1)
    print(f'PASS slack-table: {len(args.runs)} runs read')


if __name__ == '__main__':
    main()
