#!/usr/bin/env python3
"""Power of a sign-off per-instance report by cell class and by unit."""

import argparse
import collections
import fnmatch
import gzip
import math
import re
import sys

NAME = 'power-classes'
COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

STANDARD_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$')
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
CLOCK_GATE = re.compile(r'^ICG')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
LOGIC = re.compile(r'^(A2O1A1|AND|AO|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OR|TIE|XNOR|XOR)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
DEFAULT_CLOCKS = ['adc_clk', 'dsp_clk', 'axi_clk', 'scan_clk']
DEFAULT_HOLD = r'^(\w+_)?hold\d+$'
DEFAULT_MEMORY = 'fakeregfile_*'

CLASSES = ['registers', 'clock gates', 'clock buffers', 'hold buffers', 'combinational', 'physical', 'memories', 'leakage']


class Failure(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_report(path):
    rows = []
    try:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            header = handle.readline().rstrip('\n').split('\t')
            if header == ['']:
                raise Failure(f'{path} is empty')
            if header != COLUMNS:
                raise Failure(f'{path}: header {header}, expected {COLUMNS}')
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip('\n').split('\t')
                if fields == ['']:
                    continue
                if len(fields) != len(COLUMNS):
                    raise Failure(f'{path}:{number}: {len(fields)} fields')
                try:
                    internal, switching, leakage, total = (float(value) for value in fields[2:])
                except ValueError:
                    raise Failure(f'{path}:{number}: power is not a number')
                if not all(math.isfinite(value) and value >= 0.0 for value in (internal, switching, leakage, total)):
                    raise Failure(f'{path}:{number}: power out of range')
                rows.append((fields[0], fields[1], internal, switching, leakage, total))
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def split_connection(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        text = text[1:-1]
    nets = []
    for part in re.split(r',(?![^\[]*\])', text):
        part = part.strip()
        if part and not re.match(r"^\d*'[bhd]", part):
            nets.append(unescape(part))
    return nets


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), from a flat structural netlist."""
    try:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')

    instances = {}
    pin_pattern = re.compile(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)')
    statement_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$', re.S)
    for statement in text.split(';'):
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {pin: split_connection(nets) for pin, nets in pin_pattern.findall(match.group(3))}
        instances[unescape(match.group(2))] = (match.group(1), pins)
    # Nets joined by assign statements take one name
    alias = {}
    for left, right in re.findall(r'\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;', text):
        alias[unescape(left)] = unescape(right)
    if alias:
        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net
        for cell, pins in instances.values():
            for pin in pins:
                pins[pin] = [root(net) for net in pins[pin]]
    if not instances:
        raise Failure(f'{path}: no instances')
    return instances


def cell_kind(cell, memory_cells):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in memory_cells):
        return 'memory'
    match = STANDARD_CELL.match(cell)
    if not match:
        return None
    base = match.group(1)
    if REGISTER.match(base):
        return 'register'
    if CLOCK_GATE.match(base):
        return 'clock gate'
    if PHYSICAL.match(base):
        return 'physical'
    if LOGIC.match(base):
        return 'logic'
    return None


class Design:
    """Netlist connectivity with the clock network traced from the clock ports."""

    def __init__(self, instances, clocks, memory_cells):
        self.instances = instances
        self.memory_cells = memory_cells
        self.kinds = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            kind = cell_kind(cell, memory_cells)
            if kind is None:
                raise Failure(f'unknown cell class: {cell} ({name})')
            self.kinds[name] = kind
            for pin, nets in pins.items():
                for net in nets:
                    if kind != 'memory' and pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

        # Clock nets: everything reached from the ports through cells other than registers and memories
        self.clock_nets = set()
        self.clock_port = {}
        for port in clocks:
            pending = [port]
            while pending:
                net = pending.pop()
                if net in self.clock_nets:
                    continue
                self.clock_nets.add(net)
                self.clock_port[net] = port
                for name, pin in self.loads.get(net, []):
                    if self.kinds[name] in ('register', 'memory'):
                        continue
                    for out_pin, nets in self.instances[name][1].items():
                        if out_pin in OUTPUT_PINS:
                            pending.extend(nets)
        if not any(self.loads.get(port) for port in clocks):
            raise Failure(f'none of the clock ports {" ".join(clocks)} has a load in the netlist')

        self.clock_cells = {name for net, (name, pin) in self.drivers.items()
                            if net in self.clock_nets and self.kinds[name] in ('logic', 'clock gate')}

    def clock_pin_net(self, name):
        pins = self.instances[name][1]
        for pin in ('CLK', 'clk'):
            if pin in pins and pins[pin]:
                return pins[pin][0]
        return None

    def leaf_buffers(self):
        """Clock cells that drive register clock pins, with those registers."""
        leaves = {}
        for name in self.clock_cells:
            if self.kinds[name] != 'logic':
                continue
            sinks = []
            for pin, nets in self.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    sinks.extend(load for load, load_pin in self.loads.get(net, [])
                                 if self.kinds[load] == 'register' and load_pin == 'CLK')
            if sinks:
                leaves[name] = sinks
        return leaves


def classify(rows, design, hold_pattern):
    """Class of each reported instance; leakage of standard cells is kept apart."""
    hold = re.compile(hold_pattern)
    classes = {}
    for instance, cell, *_ in rows:
        if instance in design.instances:
            kind = design.kinds[instance]
            if design.instances[instance][0] != cell:
                raise Failure(f'{instance}: {cell} in the report, {design.instances[instance][0]} in the netlist')
        else:
            kind = cell_kind(cell, design.memory_cells)
            if kind is None:
                raise Failure(f'unknown cell class: {cell} ({instance})')
            if kind != 'physical':
                raise Failure(f'{instance} ({cell}) is in the report but not in the netlist')
        if kind == 'memory':
            classes[instance] = 'memories'
        elif kind == 'register':
            classes[instance] = 'registers'
        elif kind == 'clock gate':
            classes[instance] = 'clock gates'
        elif instance in design.clock_cells:
            classes[instance] = 'clock buffers'
        elif kind == 'logic' and hold.match(instance):
            classes[instance] = 'hold buffers'
        elif kind == 'physical':
            classes[instance] = 'physical'
        else:
            classes[instance] = 'combinational'
    missing = [name for name in design.instances if name not in classes]
    if missing:
        raise Failure(f'{len(missing)} netlist instances missing from the report, first {missing[0]}')
    return classes


def unit_of(instance, cell_class):
    if cell_class in ('clock gates', 'clock buffers'):
        return 'clock tree'
    head = instance.split('.', 1)[0]
    if head.startswith('u_') and '.' in instance:
        return head
    return 'others'


def tables(rows, classes):
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    file_total = 0.0
    for instance, cell, internal, switching, leakage, total in rows:
        cell_class = classes[instance]
        unit = unit_of(instance, cell_class)
        file_total += total
        if cell_class == 'memories':
            by_class['memories'][0] += 1
            by_class['memories'][1] += total
            by_unit[unit]['memories'] += total
        else:
            by_class[cell_class][0] += 1
            by_class[cell_class][1] += internal + switching
            by_class['leakage'][1] += leakage
            column = {'registers': 'registers', 'clock gates': 'clock', 'clock buffers': 'clock'}.get(cell_class, 'logic')
            by_unit[unit][column] += internal + switching
            by_unit[unit]['leakage'] += leakage
        by_unit[unit]['total'] += total
        if cell_class == 'registers':
            flops[unit] += 1
    return by_class, by_unit, flops, file_total


def format_tables(by_class, by_unit, flops, stated, leaves):
    lines = ['Power by class (mW)', '']
    lines.append(f'{"class":22} {"cells":>7} {"mW":>9} {"share":>7}')
    class_sum = sum(by_class[name][1] for name in CLASSES)
    all_power = class_sum + stated
    for name in CLASSES:
        count = '' if name == 'leakage' else str(by_class[name][0])
        power = by_class[name][1]
        lines.append(f'{name:22} {count:>7} {1e3 * power:9.3f} {100.0 * power / all_power:6.1f}%')
    if stated:
        lines.append(f'{"memories, stated":22} {"":>7} {1e3 * stated:9.3f} {100.0 * stated / all_power:6.1f}%')
    standard = class_sum - by_class['memories'][1]
    lines.append(f'{"standard cells":22} {"":>7} {1e3 * standard:9.3f}')
    lines.append(f'{"all":22} {"":>7} {1e3 * all_power:9.3f}')
    lines.append(f'{"flops":22} {by_class["registers"][0]:>7}')
    lines.append(f'{"leaf clock buffers":22} {leaves:>7}')
    lines += ['', 'Power by unit (mW)', '']
    columns = ['registers', 'clock', 'logic', 'memories', 'leakage', 'total']
    lines.append(f'{"unit":26} {"flops":>6} ' + ' '.join(f'{column:>9}' for column in columns))
    order = sorted(by_unit, key=lambda unit: (unit in ('clock tree', 'others'), -by_unit[unit]['total']))
    for unit in order:
        lines.append(f'{unit:26} {flops[unit]:6d} ' + ' '.join(f'{1e3 * by_unit[unit][column]:9.3f}' for column in columns))
    lines.append(f'{"all":26} {sum(flops.values()):6d} '
                 + ' '.join(f'{1e3 * sum(by_unit[unit][column] for unit in by_unit):9.3f}' for column in columns))
    return lines


def check_sum(by_class, file_total):
    class_sum = sum(by_class[name][1] for name in CLASSES)
    if not math.isclose(class_sum, file_total, rel_tol=1e-6, abs_tol=1e-12):
        raise Failure(f'class sum {1e3 * class_sum:.6f} mW differs from the file total {1e3 * file_total:.6f} mW')
    return class_sum


def stated_macro_power(rows, settings):
    """Power in W that the sign-off adds per memory instance, as in its limits (power.macro_mw)."""
    per_cell = {}
    for setting in settings:
        cell, _, value = setting.partition('=')
        try:
            per_cell[cell] = 1e-3 * float(value)
        except ValueError:
            raise Failure(f'--macro-mw {setting}: expected CELL=MW')
    counts = collections.Counter(cell for _, cell, *_ in rows)
    for cell in per_cell:
        if not counts[cell]:
            raise Failure(f'--macro-mw names {cell}, which the report does not hold')
    return sum(per_cell[cell] * counts[cell] for cell in per_cell)


def add_common_arguments(parser):
    parser.add_argument('report', help='per-instance power (instance, cell, internal_w, switching_w, leakage_w, total_w)')
    parser.add_argument('netlist', help='final Verilog netlist of the same layout')
    parser.add_argument('--clock', action='append', help=f'clock port (default {" ".join(DEFAULT_CLOCKS)})')
    parser.add_argument('--memory-cell', action='append', help=f'memory master, glob (default {DEFAULT_MEMORY})')
    parser.add_argument('--hold-pattern', default=DEFAULT_HOLD, help='instance names of hold buffers, regex')
    parser.add_argument('--macro-mw', action='append', default=[], metavar='CELL=MW',
                        help='power that the sign-off adds to each instance of a memory beyond its Liberty')


def load(arguments):
    rows = read_report(arguments.report)
    design = Design(read_netlist(arguments.netlist), arguments.clock or DEFAULT_CLOCKS,
                    arguments.memory_cell or [DEFAULT_MEMORY])
    classes = classify(rows, design, arguments.hold_pattern)
    return rows, design, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_common_arguments(parser)
    parser.add_argument('-o', '--output', help='also write the tables here')
    arguments = parser.parse_args()

    try:
        rows, design, classes = load(arguments)
        by_class, by_unit, flops, file_total = tables(rows, classes)
        class_sum = check_sum(by_class, file_total)
        stated = stated_macro_power(rows, arguments.macro_mw)
    except Failure as failure:
        print(f'FAIL {NAME}: {failure}')
        sys.exit(1)

    lines = format_tables(by_class, by_unit, flops, stated, len(design.leaf_buffers()))
    print('\n'.join(lines))
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print(f'PASS {NAME}: {len(rows)} instances, {1e3 * class_sum:.3f} mW in {len(CLASSES)} classes, '
          f'{by_class["registers"][0]} flops, equal to the file total {1e3 * file_total:.3f} mW')
    if stated:
        print(f'NOTE {NAME}: {1e3 * stated:.3f} mW stated for the memories added, {1e3 * (class_sum + stated):.3f} mW in all')


if __name__ == '__main__':
    main()
