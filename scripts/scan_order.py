#!/usr/bin/env python3
"""Order of the scan flops of one chain of a stitched netlist, from scan_in to scan_out, or the length of
every chain by scan port."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUTS = ('Y', 'QN', 'Q')


def trace(text, driver, chain):
    """Scan flops of one chain, from scan_in to scan_out."""
    port = f'scan_out[{chain}]'
    assigned = re.search(r'assign\s+scan_out\[%d\]\s*=\s*(\S+?);' % chain, text)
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
            sys.exit(f'FAIL scan-order: chain {chain} loops')
    if net != f'scan_in[{chain}]':
        sys.exit(f'FAIL scan-order: chain {chain} does not reach scan_in, it stops at {net}')
    if not flops:
        sys.exit(f'FAIL scan-order: no scan flops on {port}')
    flops.reverse()
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument('--chain', type=int, help='write the order of this chain')
    choice.add_argument('--lengths', type=int, metavar='CHAINS', help='write the length of each of this many chains')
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

    with open(args.output, 'w') as handle:
        if args.chain is not None:
            flops = trace(text, driver, args.chain)
            handle.write(f'# scan chain {args.chain} of {args.netlist}, from scan_in to scan_out\n')
            handle.write('\n'.join(flops) + '\n')
            print(f'scan-order: chain {args.chain}, {len(flops)} flops, written to {args.output}')
        else:
            lengths = [len(trace(text, driver, chain)) for chain in range(args.lengths)]
            handle.write(f'# length of scan chains 0 to {args.lengths - 1} of {args.netlist}\n')
            handle.write(' '.join(str(length) for length in lengths) + '\n')
            print(f'scan-order: {args.lengths} chains of {sum(lengths)} flops, written to {args.output}')


if __name__ == '__main__':
    main()
