#!/usr/bin/env python3
"""Order of the scan flops of one chain of a stitched netlist, from scan_in to scan_out."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUTS = ('Y', 'QN', 'Q')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f'FAIL scan-order: {error}')

    driver = {}
    for master, name, pins in INSTANCE.findall(text):
        connections = dict(CONNECTION.findall(pins))
        for pin in OUTPUTS:
            if pin in connections:
                driver[connections[pin]] = (master, name.lstrip('\\'), connections)

    # Walk back from the scan output through the flops' SI pins and any buffers between them
    port = f'scan_out[{args.chain}]'
    assigned = re.search(r'assign\s+scan_out\[%d\]\s*=\s*(\S+?);' % args.chain, text)
    net = assigned.group(1) if assigned else port
    flops = []
    while net in driver:
        master, name, connections = driver[net]
        if master.startswith('SDF'):
            flops.append(name)
            net = connections.get('SI')
        elif 'A' in connections:
            net = connections['A']
        else:
            break
        if len(flops) > len(driver):
            sys.exit(f'FAIL scan-order: chain {args.chain} loops')
    if net != f'scan_in[{args.chain}]':
        sys.exit(f'FAIL scan-order: chain {args.chain} does not reach scan_in, it stops at {net}')
    if not flops:
        sys.exit(f'FAIL scan-order: no scan flops on {port}')

    flops.reverse()
    with open(args.output, 'w') as handle:
        handle.write(f'# scan chain {args.chain} of {args.netlist}, from scan_in to scan_out\n')
        handle.write('\n'.join(flops) + '\n')
    print(f'scan-order: chain {args.chain}, {len(flops)} flops, written to {args.output}')


if __name__ == '__main__':
    main()
