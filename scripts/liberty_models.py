#!/usr/bin/env python3
"""Verilog models of standard cells, written from their Liberty files."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'''
    (?P<open>[A-Za-z_][\w.]*\s*\(([^()]|\([^()]*\))*\)\s*\{)
  | (?P<close>\})
  | (?P<simple>[A-Za-z_][\w.]*\s*:\s*("[^"]*"|[^;"\n]*?)\s*;)
  | (?P<complex>[A-Za-z_][\w.]*\s*\(([^()]|"[^"]*")*\)\s*;)
''', re.VERBOSE | re.DOTALL)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.DOTALL)
    return text.replace('\\\n', ' ')


def parse_groups(text):
    """Nested dictionaries of groups: {'kind', 'name', 'attributes', 'groups'}."""
    root = {'kind': 'root', 'name': '', 'attributes': {}, 'groups': []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group('open'):
            head = match.group('open')
            kind = head[:head.index('(')].strip()
            name = head[head.index('(') + 1:head.rindex(')')].strip().strip('"')
            group = {'kind': kind, 'name': name, 'attributes': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
        elif match.group('close'):
            if len(stack) > 1:
                stack.pop()
        elif match.group('simple'):
            key, value = match.group('simple').split(':', 1)
            stack[-1]['attributes'][key.strip()] = value.strip().rstrip(';').strip().strip('"')
        elif match.group('complex'):
            body = match.group('complex')
            key = body[:body.index('(')].strip()
            stack[-1]['attributes'][key] = body[body.index('(') + 1:body.rindex(')')]
    return root


def cell_texts(text):
    """Each cell group's text with its name, so that unwanted cells are never parsed."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def expression(text):
    """Liberty Boolean function to a Verilog expression."""
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r'(~\1)', text)
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b0\b', "1'b0", text)
    text = re.sub(r'\b1\b', "1'b1", text)
    # juxtaposition means AND
    text = re.sub(r'([\w)])\s+(?=[~(A-Za-z_])', r'\1 & ', text)
    return text


def statetable_model(table, inputs, nodes):
    """An always block from a statetable; rows with N hold the node."""
    lines = ['  always @* begin']
    rows = [row.strip() for row in table.strip().strip('"').split(',') if row.strip()]
    first = True
    for row in rows:
        parts = [part.split() for part in row.split(':')]
        input_levels, next_levels = parts[0], parts[2]
        terms = []
        for signal, level in zip(inputs, input_levels):
            if level == 'L':
                terms.append(f'{signal} === 1\'b0')
            elif level == 'H':
                terms.append(f'{signal} === 1\'b1')
        condition = ' && '.join(terms) if terms else '1\'b1'
        assignments = []
        for node, level in zip(nodes, next_levels):
            if level in ('L', 'H'):
                assignments.append(f'{node} = 1\'b{1 if level == "H" else 0};')
            elif level == 'X':
                assignments.append(f"{node} = 1'bx;")
        if not assignments:
            continue
        keyword = 'if' if first else 'else if'
        first = False
        lines.append(f'    {keyword} ({condition}) begin ' + ' '.join(assignments) + ' end')
    lines.append('  end')
    return lines


def cell_model(cell, delay, start):
    pins = [group for group in cell['groups'] if group['kind'] == 'pin']
    ports = [pin for pin in pins if pin['attributes'].get('direction') in ('input', 'output', 'inout')]
    body = []
    names = ', '.join(pin['name'] for pin in ports)
    body.append(f"module {cell['name']} ({names});")
    for pin in ports:
        body.append(f"  {pin['attributes']['direction']} {pin['name']};")

    for group in cell['groups']:
        if group['kind'] not in ('ff', 'latch'):
            continue
        state, state_bar = [name.strip() for name in group['name'].split(',')]
        attributes = group['attributes']
        body.append(f'  reg {state};')
        body.append(f'  wire {state_bar} = ~{state};')
        if start == 'random':
            body.append(f'  initial {state} = 1\'($urandom);')
        clear = expression(attributes['clear']) if 'clear' in attributes else None
        preset = expression(attributes['preset']) if 'preset' in attributes else None
        both = attributes.get('clear_preset_var1', 'X')
        both_value = {'L': "1'b0", 'H': "1'b1"}.get(both, "1'bx")
        if group['kind'] == 'ff':
            clock = attributes['clocked_on'].strip()
            edge = 'negedge' if clock.startswith('!') else 'posedge'
            clock_pin = clock.lstrip('!').strip('() ')
            data = expression(attributes['next_state'])
            events = [f'{edge} {clock_pin}']
            if clear:
                body.append(f'  wire clear_active = {clear};')
                events.append('posedge clear_active')
            if preset:
                body.append(f'  wire preset_active = {preset};')
                events.append('posedge preset_active')
            body.append(f"  always @({' or '.join(events)}) begin")
            if clear and preset:
                body.append(f'    if (clear_active && preset_active) {state} <= #{delay} {both_value};')
                body.append(f"    else if (clear_active) {state} <= #{delay} 1'b0;")
                body.append(f"    else if (preset_active) {state} <= #{delay} 1'b1;")
                body.append(f'    else {state} <= #{delay} {data};')
            elif clear:
                body.append(f"    if (clear_active) {state} <= #{delay} 1'b0;")
                body.append(f'    else {state} <= #{delay} {data};')
            elif preset:
                body.append(f"    if (preset_active) {state} <= #{delay} 1'b1;")
                body.append(f'    else {state} <= #{delay} {data};')
            else:
                body.append(f'    {state} <= #{delay} {data};')
            body.append('  end')
        else:
            enable = expression(attributes['enable'])
            data = expression(attributes['data_in'])
            body.append(f'  always @* if ({enable}) {state} = {data};')

    for group in cell['groups']:
        if group['kind'] != 'statetable':
            continue
        inputs, nodes = [part.strip().strip('"').split() for part in group['name'].split(',')]
        for node in nodes:
            body.append(f'  reg {node};')
            if start == 'random':
                body.append(f'  initial {node} = 1\'($urandom);')
        body.extend(statetable_model(group['attributes']['table'], inputs, nodes))

    for pin in ports:
        attributes = pin['attributes']
        function = attributes.get('function') or attributes.get('state_function')
        if attributes['direction'] == 'output' and function:
            body.append(f"  assign {pin['name']} = {expression(function)};")
    body.append('endmodule')
    return '\n'.join(body)


def used_cells(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*([A-Za-z_]\w*)\s+[\\A-Za-z_]', line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--netlist', action='append', default=[], help='write only the cells that these files use')
    # Register outputs change 1 ps after the clock edge. Gates have no delay, so without it a flop
    # behind more clock buffers than its neighbour would take the neighbour's new value.
    parser.add_argument('--clock-to-q', default='1', help='delay of every register output in ps')
    parser.add_argument('--start', choices=('unknown', 'random'), default='unknown',
                        help='state of every register and latch at time 0')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist) if arguments.netlist else None
    models = {}
    for path in arguments.liberty:
        for name, text in cell_texts(read_text(path)):
            if name in models or (wanted is not None and name not in wanted):
                continue
            for cell in parse_groups(text)['groups']:
                if cell['kind'] == 'cell':
                    models[cell['name']] = cell_model(cell, arguments.clock_to_q, arguments.start)

    with open(arguments.output, 'w') as handle:
        handle.write('`timescale 1ps/1ps\n')
        for name in sorted(models):
            handle.write(models[name] + '\n\n')
    if wanted is not None:
        kit = {name for name in wanted if '_ASAP7_' in name}
        missing = sorted(kit - set(models))
        if missing:
            sys.exit('no Liberty model for: ' + ' '.join(missing))
    print(f'{len(models)} cell models in {arguments.output}')


if __name__ == '__main__':
    main()
