#!/usr/bin/env python3
"""Wiring steps of a metal-only ECO on DEF files: trim, hold and splice."""

import argparse
import re
import sys

ROUTE_LINE = re.compile(r'^(\s*)(NEW|\+ ROUTED) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \) (.*?)\s*(;?)\s*$')
SEGMENT_END = re.compile(r'^\( (\*|-?\d+) (\*|-?\d+) \)$')
PATCH = re.compile(r'^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$')
VIA_NAME = re.compile(r'^VIA(\d)(\d)$')


def fail(message):
    print(f'FAIL eco-wiring: {message}')
    sys.exit(1)


# Sections
def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f'{name} ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f'END {name}')), None)
    if start is None or end is None:
        fail(f'no {name} section')
    return start, end


def net_entries(lines):
    """Entries of the NETS section as {name: (first line, last line)}."""
    start, end = section(lines, 'NETS')
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith('- '):
            index += 1
            continue
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(';'):
            last += 1
            if last >= end:
                fail(f'net {name} has no end')
        entries[name] = (index, last)
        index = last + 1
    return entries


# Routing elements
class Element:
    def __init__(self, text, layer, kind, points, via=None):
        self.text = text
        self.layer = layer
        self.kind = kind
        self.points = points
        self.via = via

    def layers(self):
        if self.kind != 'via':
            return [self.layer]
        match = VIA_NAME.match(self.via)
        if not match:
            fail(f'via {self.via} is not a plain via between two metals')
        return [f'M{match.group(1)}', f'M{match.group(2)}']


def parse_routing(line):
    match = ROUTE_LINE.match(line)
    if not match:
        fail(f'routing line not understood: {line.strip()}')
    _, _, layer, taper, x, y, rest, _ = match.groups()
    body = f'{layer}{taper or ""} ( {x} {y} ) {rest}'.strip()
    first = (int(x), int(y))
    end = SEGMENT_END.match(rest)
    if end:
        second = (first[0] if end.group(1) == '*' else int(end.group(1)),
                  first[1] if end.group(2) == '*' else int(end.group(2)))
        if first[0] != second[0] and first[1] != second[1]:
            fail(f'diagonal segment: {line.strip()}')
        return Element(body, layer, 'segment', (first, second))
    if PATCH.match(rest):
        return Element(body, layer, 'patch', (first,))
    if re.match(r'^\S+$', rest):
        return Element(body, layer, 'via', (first,), via=rest)
    fail(f'routing line not understood: {line.strip()}')


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def contacts(first, second):
    """Points where two elements meet on a shared layer."""
    if not set(first.layers()) & set(second.layers()):
        return []
    if first.kind == 'segment' and second.kind == 'segment':
        (ax1, ay1), (ax2, ay2) = first.points
        (bx1, by1), (bx2, by2) = second.points
        x_low, x_high = max(min(ax1, ax2), min(bx1, bx2)), min(max(ax1, ax2), max(bx1, bx2))
        y_low, y_high = max(min(ay1, ay2), min(by1, by2)), min(max(ay1, ay2), max(by1, by2))
        if x_low > x_high or y_low > y_high:
            return []
        return sorted({(x_low, y_low), (x_high, y_high)})
    if first.kind == 'segment':
        return [second.points[0]] if on_segment(second.points[0], first.points) else []
    if second.kind == 'segment':
        return [first.points[0]] if on_segment(first.points[0], second.points) else []
    return [first.points[0]] if first.points[0] == second.points[0] else []


def is_leaf(element, others):
    """An element that joins the rest of its net at one place at most, pins aside."""
    if element.kind == 'patch':
        return not any(contacts(element, other) for other in others if other.kind != 'patch')
    if element.kind == 'via':
        if element.via == 'VIA12':
            return False
        touched = set()
        for other in others:
            if other.kind != 'patch' and contacts(element, other):
                touched.update(set(other.layers()) & set(element.layers()))
        return len(touched) <= 1
    places = set()
    for other in others:
        if other.kind != 'patch':
            places.update(contacts(element, other))
    return len(places) <= 1


def write_routing(head, elements, tail_lines, indent):
    lines = list(head)
    for index, element in enumerate(elements):
        keyword = '+ ROUTED' if index == 0 else 'NEW'
        lines.append(f'{indent}{keyword} {element.text}')
    lines.extend(tail_lines)
    lines[-1] = lines[-1].rstrip().rstrip(';').rstrip() + ' ;'
    return lines


def split_entry(entry_lines):
    head, routing, tail = [], [], []
    for line in entry_lines:
        if ROUTE_LINE.match(line):
            routing.append(line)
        elif routing:
            tail.append(line)
        else:
            head.append(line)
    cleaned = [line.rstrip().rstrip(';').rstrip() for line in head + tail]
    head = cleaned[:len(head)]
    tail = [line for line in cleaned[len(head):] if line.strip()]
    if not routing and head:
        head[-1] = head[-1]
    return head, routing, tail


# Trim
def trim(arguments):
    lines = open(arguments.def_in).read().split('\n')
    cuts = {}
    for line in open(arguments.trim):
        if line.strip():
            name, x, y = line.split()
            cuts.setdefault(name, []).append((int(x), int(y)))
    entries = net_entries(lines)
    report = []
    replaced = {}
    for name, points in cuts.items():
        if name not in entries:
            fail(f'net {name} of the trim list is not in {arguments.def_in}')
        first, last = entries[name]
        head, routing, tail = split_entry(lines[first:last + 1])
        elements = [parse_routing(line) for line in routing]
        indent = re.match(r'^(\s*)', routing[0]).group(1)
        # Wiring above the ECO's layers stays as it is, so that its masks don't change; a branch
        # that climbs there is cut below it and left hanging on the net
        kept = set(arguments.layers.split(','))
        protected = {id(element) for element in elements
                     if is_leaf(element, [o for o in elements if o is not element])
                     or not set(element.layers()) <= kept}
        # The piece under a kept via stays too, or the via's enclosure alone breaks the minimum area
        above = [element for element in elements if not set(element.layers()) <= kept]
        protected |= {id(element) for element in elements
                      if any(contacts(element, other) for other in above)}
        removed = []
        for point in points:
            seeds = [e for e in elements if e.kind == 'via' and e.via == 'VIA12' and e.points[0] == point]
            if len(seeds) != 1:
                fail(f'{name}: {len(seeds)} vias at {point}, expected one')
            elements.remove(seeds[0])
            removed.append(seeds[0])
        while True:
            leaves = [e for e in elements if id(e) not in protected
                      and is_leaf(e, [o for o in elements if o is not e])]
            if not leaves:
                break
            for element in leaves:
                elements.remove(element)
                removed.append(element)
        replaced[name] = write_routing(head, elements, tail, indent)
        for element in removed:
            report.append(f'{name}\tremoved\t{element.text}')
        print(f'eco-wiring: trimmed {name}: {len(removed)} of {len(removed) + len(elements)} elements removed')
    out = []
    index = 0
    spans = sorted((entries[name][0], entries[name][1], name) for name in replaced)
    for first, last, name in spans:
        out.extend(lines[index:first])
        out.extend(replaced[name])
        index = last + 1
    out.extend(lines[index:])
    open(arguments.def_out, 'w').write('\n'.join(out))
    if arguments.report:
        open(arguments.report, 'w').write('\n'.join(report) + '\n')


# Splice
def splice(arguments):
    lines = open(arguments.def_in).read().split('\n')
    routed_lines = open(arguments.routed).read().split('\n')
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    allowed_layers = set(arguments.layers.split(','))
    entries = net_entries(lines)
    routed_entries = net_entries(routed_lines)
    replaced = {}
    lengths = {}
    for name in names:
        if name not in entries:
            fail(f'net {name} is not in {arguments.def_in}')
        if name not in routed_entries:
            fail(f'net {name} was not routed')
        first, last = routed_entries[name]
        _, routing, _ = split_entry(routed_lines[first:last + 1])
        if not routing:
            fail(f'net {name} has no wiring after routing')
        elements = [parse_routing(line) for line in routing]
        for element in elements:
            if not set(element.layers()) <= allowed_layers | {'M1'} or (element.kind != 'via' and element.layer not in allowed_layers):
                fail(f'net {name} uses {element.text} outside {sorted(allowed_layers)}')
            if element.kind == 'segment':
                (x1, y1), (x2, y2) = element.points
                lengths[element.layer] = lengths.get(element.layer, 0) + abs(x2 - x1) + abs(y2 - y1)
            elif element.kind == 'via':
                lengths[element.via] = lengths.get(element.via, 0) + 1
        first, last = entries[name]
        head, old_routing, tail = split_entry(lines[first:last + 1])
        if old_routing:
            fail(f'net {name} still has wiring in {arguments.def_in}')
        indent = re.match(r'^(\s*)', routing[0]).group(1)
        replaced[name] = write_routing(head, elements, tail, indent)

    # Vias that the router generated
    start, end = section(lines, 'VIAS')
    routed_start, routed_end = section(routed_lines, 'VIAS')
    known = {line.split()[1] for line in lines[start + 1:end] if line.strip().startswith('- ')}
    added = []
    used = {element.via for name in replaced for element in
            (parse_routing(line) for line in replaced[name] if ROUTE_LINE.match(line)) if element.via}
    index = routed_start + 1
    while index < routed_end:
        line = routed_lines[index]
        if line.strip().startswith('- ') and line.split()[1] in used and line.split()[1] not in known:
            block = [line]
            while not block[-1].rstrip().endswith(';'):
                index += 1
                block.append(routed_lines[index])
            added.extend(block)
        index += 1

    out = []
    index = 0
    for first, last, name in sorted((entries[name][0], entries[name][1], name) for name in replaced):
        out.extend(lines[index:first])
        out.extend(replaced[name])
        index = last + 1
    out.extend(lines[index:])
    if added:
        start, end = section(out, 'VIAS')
        count = int(out[start].split()[1]) + sum(1 for line in added if line.strip().startswith('- '))
        out[start] = f'VIAS {count} ;'
        out[end:end] = added
    open(arguments.def_out, 'w').write('\n'.join(out))
    summary = ', '.join(f'{key} {value / 1000:.2f} um' if key.startswith('M') else f'{key} {value}'
                        for key, value in sorted(lengths.items()))
    print(f'eco-wiring: spliced {len(replaced)} nets; {summary}')
    if arguments.report:
        with open(arguments.report, 'w') as report:
            report.write(f'nets\t{len(replaced)}\n')
            for key, value in sorted(lengths.items()):
                report.write(f'{key}\t{value / 1000:.3f}\n' if key.startswith('M') else f'{key}\t{value}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    trim_parser = commands.add_parser('trim', help='drop the wiring that served pins a net has lost')
    trim_parser.add_argument('def_in')
    trim_parser.add_argument('trim', help='lines of net, x, y: the via on each lost pin')
    trim_parser.add_argument('-o', dest='def_out', required=True)
    trim_parser.add_argument('--layers', default='M1,M2,M3,M4,M5', help='layers whose wiring may be removed')
    trim_parser.add_argument('--report')
    splice_parser = commands.add_parser('splice', help='copy the routed nets into the edited DEF')
    splice_parser.add_argument('def_in')
    splice_parser.add_argument('routed')
    splice_parser.add_argument('nets')
    splice_parser.add_argument('-o', dest='def_out', required=True)
    splice_parser.add_argument('--layers', default='M2,M3,M4,M5')
    splice_parser.add_argument('--report')
    arguments = parser.parse_args()
    trim(arguments) if arguments.command == 'trim' else splice(arguments)


if __name__ == '__main__':
    main()
