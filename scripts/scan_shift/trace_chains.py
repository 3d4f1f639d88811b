#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i], and the SE pins of its clock gates."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDF([HL])x\d+_ASAP7_75t_\w+$')
BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$')
INVERTER = re.compile(r'^INV\w*_ASAP7_75t_\w+$')
CLOCK_GATE = re.compile(r'^ICG\w*_ASAP7_75t_\w+$')
TIE = re.compile(r'^TIE(HI|LO)\w*_ASAP7_75t_\w+$')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L')
CONSTANT = r"\d*'[bhdBHD][0-9a-fA-FxXzZ_]+"
NAME = r'(\\\S+\s|[A-Za-z_][\w$]*(\s*\[\d+\])?|' + CONSTANT + ')'
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*' + NAME + r'\s*\)')


def normal(net):
    return re.sub(r'\s+', '', net.strip())


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) for single-bit connections, and the width of scan_in."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = []
    assigns = []
    scan_width = None
    for statement in text.split(';'):
        statement = statement.strip()
        port = re.fullmatch(r'input\s*\[(\d+):0\]\s*scan_in', statement)
        if port:
            scan_width = int(port.group(1)) + 1
        if not statement or statement.startswith(('wire', 'input', 'output', 'module', 'endmodule')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((normal(left), normal(right)))
            continue
        match = re.match(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', statement, re.DOTALL)
        if not match:
            continue
        pins = {pin: normal(net) for pin, net, _ in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins))
    return instances, assigns, scan_width


def trace(instances, assigns, chains):
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ('A', 'SI'):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    results = []
    for index in range(chains):
        net = f'scan_in[{index}]'
        end = f'scan_out[{index}]'
        flops = []
        falling = 0
        inversions = 0
        problem = None
        visited = set()
        while True:
            if net == end or end in aliases.get(net, []):
                break
            if net in visited:
                problem = f'loop at {net}'
                break
            visited.add(net)
            steps = []
            for cell, name, pin, pins in loads.get(net, []):
                if pin == 'SI' and SCAN_FLOP.match(cell):
                    steps.append(('flop', cell, name, pins.get('QN')))
                elif pin == 'A' and (BUFFER.match(cell) or INVERTER.match(cell)):
                    steps.append(('inv' if INVERTER.match(cell) else 'buf', cell, name, pins.get('Y')))
            for alias in aliases.get(net, []):
                steps.append(('buf', 'assign', alias, alias))
            # follow the one branch that goes on to a scan input or the chain's port
            onward = [step for step in steps if step[0] == 'flop']
            if len(onward) != 1:
                onward = [step for step in steps if step[0] != 'flop' and reaches(step[3], end, loads, aliases)]
            if len(onward) != 1:
                problem = f'{len(onward)} ways on from net {net} after {len(flops)} flops'
                break
            kind, cell, name, output = onward[0]
            if kind == 'flop':
                flops.append(name)
                inversions += 1
                if SCAN_FLOP.match(cell).group(1) == 'L':
                    falling += 1
            elif kind == 'inv':
                inversions += 1
            net = output
        results.append({'chain': index, 'flops': len(flops), 'falling': falling,
                        'inverting': inversions % 2, 'problem': problem,
                        'first': flops[0] if flops else '-', 'last': flops[-1] if flops else '-'})
    return results


def trace_test_enable(instances, assigns, port):
    """Source of each clock gate's SE pin, walking back through buffers and inverters."""
    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((cell, name, pin, pins))
            else:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    sources = {}
    for left, right in assigns:
        sources.setdefault(left, []).append(right)

    results = []
    for cell, name, pins in instances:
        if not CLOCK_GATE.match(cell):
            continue
        net = pins.get('SE')
        stages = 0
        inversions = 0
        problem = None
        while problem is None and net != port:
            if net is None:
                problem = 'is not connected'
            elif re.fullmatch(CONSTANT, net):
                problem = f'is tied to {net}'
            elif net in sources:
                if len(sources[net]) > 1:
                    problem = f'net {net} is assigned more than once'
                else:
                    net = sources[net][0]
            elif net not in drivers:
                problem = f'net {net} is floating'
            elif len(drivers[net]) > 1:
                problem = f'net {net} has {len(drivers[net])} drivers'
            else:
                driver_cell, driver, _, driver_pins = drivers[net][0]
                if TIE.match(driver_cell):
                    problem = f'is tied by {driver_cell} {driver}'
                elif BUFFER.match(driver_cell) or INVERTER.match(driver_cell):
                    stages += 1
                    inversions += 1 if INVERTER.match(driver_cell) else 0
                    net = driver_pins.get('A')
                else:
                    problem = f'is driven by {driver_cell} {driver}'
            if stages > 64:
                problem = 'goes through more than 64 buffers'
        if problem is None and inversions % 2:
            problem = f'is {port} inverted ({inversions} inverters)'
        results.append({'gate': name.lstrip('\\'), 'cell': cell, 'stages': stages, 'problem': problem,
                        'clocks': clocks_registers(pins.get('GCLK'), loads)})
    return sorted(results, key=lambda result: result['gate'])


def clocks_registers(net, loads, depth=0):
    """True if buffers and inverters alone lead from net to a clock pin of a register, memory or gate."""
    if net is None or depth > 64:
        return False
    for cell, name, pin, pins in loads.get(net, []):
        if pin == 'A' and (BUFFER.match(cell) or INVERTER.match(cell)):
            if clocks_registers(pins.get('Y'), loads, depth + 1):
                return True
        elif pin == 'CLK' or pin.endswith('clk'):
            return True
    return False


def reaches(net, end, loads, aliases, depth=0):
    """True if buffers and inverters alone lead from net to a scan input or to end."""
    if net is None or depth > 64:
        return False
    if net == end or end in aliases.get(net, []):
        return True
    for cell, name, pin, pins in loads.get(net, []):
        if pin == 'SI' and SCAN_FLOP.match(cell):
            return True
        if pin == 'A' and (BUFFER.match(cell) or INVERTER.match(cell)):
            if reaches(pins.get('Y'), end, loads, aliases, depth + 1):
                return True
    return False


def read_report(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit():
                table[int(fields[0])] = (int(fields[2]), int(fields[3]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, help='number of chains (default: the width of scan_in)')
    parser.add_argument('--report', help='scan chain report of the layout, to compare lengths with')
    parser.add_argument('--scan-enable', default='scan_en', help='scan enable port (default: scan_en)')
    parser.add_argument('--header', required=True, help='SystemVerilog include with the chains\' figures')
    arguments = parser.parse_args()

    try:
        instances, assigns, scan_width = read_netlist(arguments.netlist)
        report = read_report(arguments.report) if arguments.report else {}
    except OSError as error:
        print(f'FAIL scan-shift: {error}')
        sys.exit(2)
    chains = arguments.chains or scan_width
    if not chains:
        print(f'FAIL scan-shift: no scan_in port in {arguments.netlist}')
        sys.exit(2)
    results = trace(instances, assigns, chains)

    failed = False
    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'inverting':>9}  last flop")
    for result in results:
        print(f"{result['chain']:>5} {result['flops']:>6} {result['falling']:>7} {result['inverting']:>9}  {result['last']}")
        if result['problem']:
            print(f"FAIL chain {result['chain']}: {result['problem']}")
            failed = True
        expected = report.get(result['chain'])
        if arguments.report and expected != (result['flops'], result['falling']):
            print(f"FAIL chain {result['chain']}: netlist has {result['flops']} flops ({result['falling']} falling), "
                  f"report says {expected}")
            failed = True

    # A gate ahead of a clock switch (the pulse gates) clocks no register itself, since the switch
    # takes scan_clk in shift, so its SE may be tied. Every other gate must pass scan_en.
    gates = trace_test_enable(instances, assigns, arguments.scan_enable)
    if not gates:
        print(f'FAIL scan-shift: no clock gate in {arguments.netlist}')
        failed = True
    print()
    print(f"{'clock gate':<52} {'cell':<20} {'buffers':>7}  SE")
    passing = 0
    for gate in gates:
        if gate['problem'] is None:
            source = arguments.scan_enable
            passing += 1
        elif not gate['clocks'] and gate['problem'].startswith('is tied'):
            source = f"{gate['problem'][3:]}, clocks no register"
            passing += 1
        else:
            source = gate['problem']
            print(f"FAIL clock gate {gate['gate']}: SE {gate['problem']}, not {arguments.scan_enable} through buffers")
            failed = True
        print(f"{gate['gate']:<52} {gate['cell']:<20} {gate['stages']:>7}  {source}")
    print(f'clock gates: {len(gates)}, {passing} with their test enable as it should be')

    extra = sorted(set(report) - set(range(chains)))
    if extra:
        print(f'FAIL scan-shift: {arguments.report} lists chains {extra} beyond the {chains} of the netlist')
        failed = True

    # A falling-edge flop at the head of a chain takes scan_in half a cycle early
    latency = [r['flops'] - (1 if r['falling'] else 0) for r in results]
    with open(arguments.header, 'w') as handle:
        handle.write(f'localparam int CHAINS = {chains};\n')
        handle.write(f'localparam int LONGEST_LATENCY = {max(latency)};\n')
        handle.write('localparam int CHAIN_FLOPS [CHAINS] = \'{' + ', '.join(str(r['flops']) for r in results) + '};\n')
        handle.write('localparam int CHAIN_LATENCY [CHAINS] = \'{' + ', '.join(map(str, latency)) + '};\n')
        handle.write('localparam bit CHAIN_INVERTS [CHAINS] = \'{' + ', '.join(str(r['inverting']) for r in results) + '};\n')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
