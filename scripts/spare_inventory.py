#!/usr/bin/env python3
"""Spare inventory of a layout with spare cells, from its final DEF and final netlist.

Items:
  clusters    every cluster holds one of each spare type and its two tie cells, in the planned cells,
              and the clusters hold as many spares as the spare stage recorded
  reach       every standard cell lies within the reach (Manhattan, centre to centre) of a complete
              cluster's centre
  ties        every spare gate input, and the spare flop's D, SI and SE, is on its own cluster's tie
              cell of the planned level, and the tie nets reach nothing else
  outputs     no spare output is loaded
  clocks      each spare flop's clock comes through buffers and inverters only from the root net of
              the domain that the spare plan gives its cluster, a domain that clocks flops within
              reach; every domain of the flops has a spare flop; no scan input is driven by a spare
  protection  every spare is fixed in the DEF, and every spare and tie net is do-not-touch in the
              final database (the flag file that scripts/spare_flags.tcl writes)

With --used, the table of the spares that a metal-only ECO put to use, the items above judge the
spares not in it, and one item more judges those in it:
  used        each listed spare is the cell and in the cluster that the table gives and drives a load;
              the inputs in its cut_ties are on signal nets, off every tie, and its other inputs stay on
              its own cluster's tie; a listed flop of a function given by --ungated sits on a leaf of
              the ungated branch (buffers, and inverters in pairs, up to the net on the clock pin of
              its domain's root gate), any other listed flop on its plan's root
A tie whose every input was cut may drive nothing, and a listed flop may drive a scan input. The
table is tab-separated, with a header line and one line per used spare:
  function  spare  master  cluster  domain  distance_um  serves  cut_ties
cut_ties is a comma-separated list of input pins taken off the tie, or "-"; distance_um is a number
or "-".

Prints PASS or FAIL for each item and exits 1 if one fails or if an input can't be read.
"""

import argparse
import collections
import re
import sys

SPARE = re.compile(r'^spare_(c\d+)_(\w+)$')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
BUFFER_OR_INVERTER = re.compile(r'^(BUF|INV|HB)\w*_ASAP7_75t_\w+$')
CLOCK_GATE = re.compile(r'^ICG\w*_ASAP7_75t_\w+$')
FLOP = re.compile(r'^S?DF\w*_ASAP7_75t_\w+$')
NOT_LOGIC = re.compile(r'^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$')
TIE = re.compile(r'^TIE(HI|LO)\w*_ASAP7_75t_\w+$')
CONSTANT = re.compile(r"^\d*'[bBhH][0-9a-fA-FxXzZ]+$")
USED_COLUMNS = ['function', 'spare', 'master', 'cluster', 'domain', 'distance_um', 'serves', 'cut_ties']


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '').strip()


def read_flags(path):
    settings = {'cells': {}, 'ties': {}, 'roots': {}, 'reach': None, 'recorded': None}
    instances = {}
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            kind = fields[0]
            if kind == 'reach' and len(fields) == 2:
                settings['reach'] = float(fields[1])
            elif kind == 'recorded' and len(fields) == 2:
                settings['recorded'] = int(fields[1])
            elif kind == 'cell' and len(fields) == 4:
                settings['cells'][fields[1]] = (fields[2], fields[3])
            elif kind == 'tie' and len(fields) == 3:
                settings['ties'][fields[1]] = fields[2]
            elif kind == 'root' and len(fields) == 4:
                settings['roots'][fields[1]] = (fields[2], fields[3])
            elif kind == 'inst' and len(fields) == 4:
                instances[fields[1]] = (fields[2], fields[3] == '1')
            elif kind == 'net' and len(fields) == 3:
                nets[fields[1]] = fields[2] == '1'
            else:
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
    if settings['reach'] is None or settings['recorded'] is None or not settings['cells'] \
            or set(settings['ties']) != {'high', 'low'} or not settings['roots']:
        raise InputError(f'{path}: settings incomplete (reach, recorded count, cells, both ties, roots)')
    return settings, instances, nets


def read_lef(paths):
    """Size and input pins of each macro."""
    sizes = {}
    inputs = collections.defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    macro, pin = fields[1], None
                elif macro and len(fields) >= 4 and fields[0] == 'SIZE' and fields[2] == 'BY':
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and len(fields) >= 2 and fields[0] == 'PIN':
                    pin = fields[1]
                elif macro and pin and len(fields) >= 2 and fields[0] == 'DIRECTION' and fields[1] == 'INPUT':
                    inputs[macro].append(pin)
    return sizes, inputs


def read_def(path, sizes):
    """Components as name -> (master, status, centre x, centre y) in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    start = text.find('\nCOMPONENTS')
    end = text.find('END COMPONENTS')
    if not units or start < 0 or end < 0:
        raise InputError(f'{path}: no units or no COMPONENTS section')
    dbu = float(units.group(1))
    components = {}
    for statement in text[start:end].split(';')[1:]:
        statement = ' '.join(statement.split())
        if not statement:
            continue
        match = re.match(r'- (\S+) (\S+)(.*)$', statement)
        if not match:
            raise InputError(f'{path}: unparsed component: {statement[:80]}')
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        place = re.search(r'\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)', rest)
        if not place:
            components[name] = (master, 'UNPLACED', None, None)
            continue
        if master not in sizes:
            raise InputError(f'{path}: no LEF size for {master}')
        width, height = sizes[master]
        components[name] = (master, place.group(1), int(place.group(2)) / dbu + width / 2,
                            int(place.group(3)) / dbu + height / 2)
    return components


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), with empty nets for open pins, assigns, and port bits by direction."""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*', '', handle.read())
    instances = {}
    assigns = []
    ports = {'input': set(), 'output': set(), 'inout': set()}
    for statement in text.split(';'):
        statement = statement.strip()
        direction = re.match(r'(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.DOTALL)
        if direction:
            for name in direction.group(4).split(','):
                name = plain(name)
                if direction.group(2) is None:
                    ports[direction.group(1)].add(name)
                    continue
                low, high = sorted((int(direction.group(2)), int(direction.group(3))))
                ports[direction.group(1)].update(f'{name}[{bit}]' for bit in range(low, high + 1))
        if not statement or statement.startswith(('wire', 'input', 'output', 'module', 'endmodule', 'inout')):
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((plain(left), plain(right)))
            continue
        match = re.match(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', statement, re.DOTALL)
        if not match:
            raise InputError(f'{path}: unparsed statement: {statement[:80]}')
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', match.group(3)):
            pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, assigns, ports


def read_plan(path):
    """Domain of each cluster from the spare stage's plan."""
    plan = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 8 and re.fullmatch(r'c\d+', fields[0]):
                plan[fields[0]] = fields[6]
    if not plan:
        raise InputError(f'{path}: no cluster lines')
    return plan


def read_used(path, ungated):
    """Rows of the table of used spares as spare -> {column: value}, with the clock a flop's function asks for."""
    rows = {}
    with open(path) as handle:
        lines = [(number, line.rstrip('\n')) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.startswith('#')]
    if not lines or lines[0][1].split('\t') != USED_COLUMNS:
        raise InputError(f'{path}: the header line is not {" ".join(USED_COLUMNS)} (tab-separated)')
    for number, line in lines[1:]:
        fields = [field.strip() for field in line.split('\t')]
        if len(fields) != len(USED_COLUMNS) or not all(fields):
            raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
        row = dict(zip(USED_COLUMNS, fields))
        if not SPARE.match(row['spare']):
            raise InputError(f'{path}:{number}: {row["spare"]} is no spare name')
        if row['spare'] in rows:
            raise InputError(f'{path}:{number}: {row["spare"]} listed twice')
        row['clock'] = 'ungated' if row['function'] in ungated else '-'
        if row['distance_um'] != '-' and not re.fullmatch(r'\d+(\.\d*)?', row['distance_um']):
            raise InputError(f'{path}:{number}: distance_um {row["distance_um"]} is no number')
        row['cut_ties'] = [] if row['cut_ties'] == '-' else row['cut_ties'].split(',')
        if len(set(row['cut_ties'])) != len(row['cut_ties']) or not all(row['cut_ties']):
            raise InputError(f'{path}:{number}: unparsed cut_ties')
        rows[row['spare']] = row
    if not rows:
        raise InputError(f'{path}: no used spares')
    missing = sorted(set(ungated) - {row['function'] for row in rows.values()})
    if missing:
        raise InputError(f'{path}: no spare of function {", ".join(missing)}')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--flags', required=True, help='settings and flags written by scripts/spare_flags.tcl')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEF files, for the cells\' sizes')
    parser.add_argument('--plan', required=True, help='spare plan of the spare stage, with each cluster\'s domain')
    parser.add_argument('--report', help='spare list to write: instance, type, cluster, place, tie, domain')
    parser.add_argument('--used', help='table of the spares in use after a metal-only ECO (tab-separated, see above)')
    parser.add_argument('--ungated', default='', help='comma-separated functions of the table whose flops run on '
                        'the ungated branch of their domain')
    arguments = parser.parse_args()

    try:
        settings, flag_instances, flag_nets = read_flags(arguments.flags)
        sizes, lef_inputs = read_lef(arguments.lef)
        components = read_def(arguments.def_file, sizes)
        instances, assigns, ports = read_netlist(arguments.netlist)
        plan = read_plan(arguments.plan)
        used = read_used(arguments.used, set(filter(None, arguments.ungated.split(',')))) if arguments.used else {}
        if arguments.ungated and not used:
            raise InputError('--ungated without --used')
    except (OSError, InputError, ValueError) as error:
        print(f'FAIL spare-inventory: {error}')
        sys.exit(1)

    results = []

    def verdict(item, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} spare-inventory {item}: {detail}")

    # Nets: drivers and loads from the netlist, with assigns as aliases
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            (drivers if pin in OUTPUT_PINS else loads)[net].append((name, pin))
    for left, right in assigns:
        loads[right].append(('assign', left))

    # Clusters
    expected_types = dict(settings['cells'])
    for tie, master in settings['ties'].items():
        expected_types['tie' + tie] = (master, None)
    clusters = collections.defaultdict(dict)
    problems = []
    spare_components = {name: value for name, value in components.items() if SPARE.match(name)}
    for name in sorted(set(spare_components) | {name for name in instances if SPARE.match(name)}):
        cluster, kind = SPARE.match(name).groups()
        if name not in components:
            problems.append(f'{name} is in the netlist, not in the DEF')
            continue
        if name not in instances:
            problems.append(f'{name} is in the DEF, not in the netlist')
            continue
        if kind not in expected_types:
            problems.append(f'{name}: no spare type {kind}')
            continue
        if components[name][0] != expected_types[kind][0] or instances[name][0] != expected_types[kind][0]:
            problems.append(f'{name} is {components[name][0]}, planned {expected_types[kind][0]}')
        clusters[cluster][kind] = name
    complete = {}
    for cluster, members in sorted(clusters.items()):
        missing = sorted(set(expected_types) - set(members))
        if missing:
            problems.append(f'cluster {cluster} lacks {", ".join(missing)}')
        else:
            places = [components[name][2:] for name in members.values()]
            if any(place[0] is None for place in places):
                problems.append(f'cluster {cluster} has an unplaced cell')
                continue
            complete[cluster] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    spare_count = sum(len(members) for members in clusters.values())
    if spare_count != settings['recorded']:
        problems.append(f'{spare_count} spares, the spare stage recorded {settings["recorded"]}')
    verdict('clusters', not problems and len(complete) > 0,
            f'{len(complete)} complete clusters of {len(expected_types)} cells, {spare_count} spares '
            f'(recorded {settings["recorded"]}); {"; ".join(problems[:4]) if problems else "each of the planned mix"}')

    # Reach
    reach = settings['reach']
    farthest = (0.0, None)
    beyond = []
    cells = 0
    for name, (master, status, x, y) in components.items():
        if SPARE.match(name) or NOT_LOGIC.match(master) or not master.endswith(('_R', '_L', '_SL')):
            continue
        if x is None:
            beyond.append(f'{name} unplaced')
            continue
        cells += 1
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in complete.values()), default=float('inf'))
        if nearest > farthest[0]:
            farthest = (nearest, name)
        if nearest > reach:
            beyond.append(f'{name} at ({x:.2f}, {y:.2f}) {nearest:.2f} um')
    verdict('reach', cells > 0 and not beyond,
            f'{cells} standard cells, the farthest {farthest[0]:.2f} um from a complete cluster ({farthest[1]}), '
            f'limit {reach:.1f} um; {len(beyond)} beyond {"; ".join(beyond[:3])}')

    # Ties
    problems = []
    tie_pins = {'high': 'H', 'low': 'L'}

    def tied_inputs(members, tie):
        """Inputs of a cluster that its tie of one level holds, less those cut from it."""
        pins = []
        for kind, name in members.items():
            if not kind.startswith('tie') and expected_types[kind][1] == tie:
                cut = used[name]['cut_ties'] if name in used else []
                pins += [pin for pin in lef_inputs.get(instances[name][0], []) if pin != 'CLK' and pin not in cut]
        return pins

    for cluster, members in sorted(clusters.items()):
        tie_nets = {}
        for tie, pin in tie_pins.items():
            name = members.get('tie' + tie)
            net = instances[name][1].get(pin, '') if name else ''
            if not net and (not name or tied_inputs(members, tie)):
                problems.append(f'cluster {cluster}: no tie-{tie} net')
            tie_nets[tie] = net
        for kind, name in members.items():
            if kind.startswith('tie') or name in used:
                continue
            cell, pins = instances[name]
            wanted = tie_nets[expected_types[kind][1]]
            if not lef_inputs.get(cell):
                problems.append(f'{name}: no input pins of {cell} in the LEF')
            for pin in lef_inputs.get(cell, []):
                net = pins.get(pin, '')
                if pin == 'CLK':
                    continue
                if not net:
                    problems.append(f'{name}/{pin} is floating')
                elif net != wanted:
                    problems.append(f'{name}/{pin} is on {net}, not on {members.get("tie" + expected_types[kind][1])}')
        for tie, net in tie_nets.items():
            for load, pin in loads.get(net, []):
                match = SPARE.match(load)
                if not match or match.group(1) != cluster:
                    problems.append(f'tie net {net} of cluster {cluster} reaches {load}/{pin}')
            if net and len(drivers.get(net, [])) != 1:
                problems.append(f'tie net {net} has {len(drivers.get(net, []))} drivers')
    verdict('ties', not problems and bool(clusters),
            f'spare inputs on their own cluster\'s ties; {"; ".join(problems[:4]) if problems else "none open or elsewhere"}')

    # Outputs
    problems = []
    for cluster, members in sorted(clusters.items()):
        for kind, name in members.items():
            if kind.startswith('tie') or name in used:
                continue
            for pin, net in instances[name][1].items():
                if pin in OUTPUT_PINS and net and (loads.get(net) or len(drivers.get(net, [])) > 1):
                    problems.append(f'{name}/{pin} drives {net} ({len(loads.get(net, []))} loads)')
    verdict('outputs', not problems and bool(clusters),
            f'no spare output loaded; {"; ".join(problems[:4]) if problems else "all open"}')

    # Clocks
    root_nets = {}
    problems = []
    for domain, (inst, pin) in settings['roots'].items():
        net = instances.get(inst, (None, {}))[1].get(pin, '')
        if not net:
            problems.append(f'no root net at {inst}/{pin} for {domain}')
        root_nets[net] = domain

    def clock_root(net, depth=0):
        """Domain of the root net that buffers and inverters alone lead back to from net, with gates."""
        gated = False
        while depth < 200:
            if net in root_nets:
                return root_nets[net], gated
            driver = drivers.get(net, [])
            if len(driver) != 1 or driver[0][0] == 'assign':
                return None, gated
            cell, pins = instances[driver[0][0]]
            if BUFFER_OR_INVERTER.match(cell):
                net = pins.get('A', '')
            elif CLOCK_GATE.match(cell):
                gated = True
                net = pins.get('CLK', '')
            else:
                return None, gated
            depth += 1
        return None, gated

    flop_domains = []
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) and not SPARE.match(name) and name in components and components[name][2] is not None:
            domain, _ = clock_root(pins.get('CLK', ''))
            if domain:
                flop_domains.append((domain, components[name][2], components[name][3]))
    domain_of = {}
    for cluster, members in sorted(clusters.items()):
        flop = members.get('flop')
        if not flop or cluster not in complete or flop in used:
            continue
        cx, cy = complete[cluster]
        counts = collections.Counter(d for d, x, y in flop_domains if abs(x - cx) + abs(y - cy) <= reach)
        domain, gated = clock_root(instances[flop][1].get('CLK', ''))
        domain_of[cluster] = domain
        if domain is None:
            problems.append(f'{flop} is clocked from no domain root')
        elif domain != plan.get(cluster):
            problems.append(f'{flop} is clocked from {domain}, the plan gives {plan.get(cluster)}')
        elif gated:
            problems.append(f'{flop} is clocked through a gate below the root of {domain}')
        elif counts[domain] == 0:
            problems.append(f'{flop} is clocked from {domain}, which clocks no flop within reach ({dict(counts)})')
    unserved = sorted({d for d, x, y in flop_domains} - set(domain_of.values()))
    if unserved:
        problems.append(f'no spare flop on {", ".join(unserved)}')
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) and not SPARE.match(name):
            source = drivers.get(pins.get('SI', ''), [])
            if source and SPARE.match(source[0][0]) and source[0][0] not in used:
                problems.append(f'{name}/SI is driven by {source[0][0]}')
    verdict('clocks', not problems and bool(domain_of),
            f'{len(domain_of)} spare flops on their region\'s root, none in a chain; '
            f'{"; ".join(problems[:4]) if problems else dict(collections.Counter(domain_of.values()))}')

    # Protection
    problems = []
    for cluster, members in sorted(clusters.items()):
        for kind, name in members.items():
            if components[name][1] != 'FIXED':
                problems.append(f'{name} is {components[name][1]} in the DEF')
            status, dont_touch = flag_instances.get(name, (None, False))
            if not dont_touch:
                problems.append(f'{name} is not do-not-touch')
            if not kind.startswith('tie'):
                continue
            net = instances[name][1].get(tie_pins[kind[3:]], '')
            if net and not flag_nets.get(net, False):
                problems.append(f'tie net {net} is not do-not-touch')
    verdict('protection', not problems and bool(clusters),
            f'every spare fixed and do-not-touch, and every tie net do-not-touch; '
            f'{"; ".join(problems[:4]) if problems else f"{spare_count} cells"}')

    # Used spares
    if used:
        problems = []
        clocking = []
        tied_nets = {net for net, driver in drivers.items() if any(TIE.match(instances[name][0]) for name, pin in driver)}

        def signal(net):
            """Whether net carries a signal: driven by a cell other than a tie, or by an input port."""
            if not net or CONSTANT.match(net) or net in tied_nets:
                return False
            return net in ports['input'] or net in ports['inout'] or bool(drivers.get(net))

        def ungated_tree(net, root):
            """Buffers and inverters between net and root, or a reason why net is not on root's tree."""
            buffers = inverters = 0
            while net != root:
                driver = drivers.get(net, [])
                if len(driver) != 1:
                    return None, f'{net or "an open pin"} has {len(driver)} drivers'
                cell, pins = instances[driver[0][0]]
                if not BUFFER_OR_INVERTER.match(cell) or buffers > 200:
                    return None, f'{net} comes from {driver[0][0]} ({cell}), not from a buffer of {root}\'s tree'
                buffers += 1
                inverters += cell.startswith('INV')
                net = pins.get('A', '')
            if buffers == 0:
                return None, f'it is on the root net {root} itself, not on a net of its tree'
            if inverters % 2:
                return None, f'{inverters} inverters invert it'
            return buffers, None

        cut_count = 0
        for name, row in sorted(used.items()):
            cluster, kind = SPARE.match(name).groups()
            if name not in components or name not in instances or kind not in expected_types or kind.startswith('tie'):
                problems.append(f'{name} is no spare gate or flop of the layout')
                continue
            cell, pins = instances[name]
            if row['master'] != cell or components[name][0] != cell:
                problems.append(f'{name} is {cell}, listed as {row["master"]}')
            if row['cluster'] != cluster:
                problems.append(f'{name} is in cluster {cluster}, listed in {row["cluster"]}')

            # Load
            outputs = [(pin, net) for pin, net in pins.items() if pin in OUTPUT_PINS and net]
            if not any(loads.get(net) or net in ports['output'] or net in ports['inout'] for pin, net in outputs):
                problems.append(f'{name} drives no load')
            for pin, net in outputs:
                if len(drivers.get(net, [])) > 1:
                    problems.append(f'{name}/{pin} drives {net}, which has {len(drivers[net])} drivers')

            # Inputs
            inputs = [pin for pin in lef_inputs.get(cell, []) if pin != 'CLK']
            strange = [pin for pin in row['cut_ties'] if pin not in inputs]
            if strange:
                problems.append(f'{name}: cut_ties {",".join(strange)} are no tied inputs of {cell}')
            tie = clusters.get(cluster, {}).get('tie' + expected_types[kind][1], '')
            wanted = instances[tie][1].get(tie_pins[expected_types[kind][1]], '') if tie else ''
            for pin in inputs:
                net = pins.get(pin, '')
                if pin in row['cut_ties']:
                    cut_count += 1
                    if net in tied_nets or CONSTANT.match(net):
                        problems.append(f'{name}/{pin} is listed as cut but is still tied ({net})')
                    elif not net:
                        problems.append(f'{name}/{pin} is cut from its tie and left open')
                    elif not signal(net):
                        problems.append(f'{name}/{pin} is cut from its tie onto {net}, which nothing drives')
                elif not net or net != wanted:
                    problems.append(f'{name}/{pin} is on {net or "no net"}, not on {tie or "its tie"}')

            # Clock
            if not FLOP.match(cell):
                if row['clock'] != '-':
                    problems.append(f'{name} is no flop, yet its function {row["function"]} asks for the ungated clock')
                continue
            clock = pins.get('CLK', '')
            if row['clock'] == '-':
                domain, gated = clock_root(clock)
                if domain != plan.get(cluster) or gated:
                    problems.append(f'{name} is clocked from {domain or "no domain root"}{" through a gate" if gated else ""}, '
                                    f'the plan gives {plan.get(cluster)}')
                else:
                    domain_of[cluster] = domain
                    clocking.append(f'{name} on the root of {domain}')
                continue
            gate = settings['roots'].get(row['domain'], ('', ''))[0]
            if gate not in instances or not CLOCK_GATE.match(instances[gate][0]):
                problems.append(f'{name}: domain {row["domain"]} has no root gate, so no ungated branch')
                continue
            root = instances[gate][1].get('CLK', '')
            buffers, reason = ungated_tree(clock, root)
            if reason:
                problems.append(f'{name}/CLK is not on the ungated branch of {row["domain"]} ({root} at {gate}/CLK): {reason}')
                continue
            domain_of[cluster] = row['domain']
            source = ', '.join(f'{driver}/{pin}' for driver, pin in drivers.get(root, [])) or 'a port'
            clocking.append(f'{name}/CLK on {clock}, {buffers} buffers below the ungated {root} from {source}')
        verdict('used', not problems,
                f'{len(used)} listed spares, {cut_count} cut inputs; ' + ('; '.join(problems[:4]) if problems else
                'each loaded, the cut inputs on signal nets and the others on their ties; ' + ('; '.join(clocking) or 'no flop')))

    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('# spare list: instance, type, cluster, cell, x and y of its centre in um, tie cell, clock domain'
                         + (', used or free' if used else '') + '\n')
            handle.write('# written by scripts/spare_inventory.py from the final DEF and netlist\n')
            if used:
                handle.write(f'# in use after the ECO ({arguments.used}): {" ".join(sorted(used))}\n')
            for cluster, members in sorted(clusters.items()):
                for kind, name in sorted(members.items()):
                    master, status, x, y = components[name]
                    tie = '-' if kind.startswith('tie') else members.get('tie' + expected_types[kind][1], '-')
                    domain = domain_of.get(cluster, '-') if kind == 'flop' else '-'
                    state = (' used' if name in used else ' free') if used else ''
                    handle.write(f'{name} {kind} {cluster} {master} {x:.3f} {y:.3f} {tie} {domain}{state}\n')

    sys.exit(0 if all(results) and len(results) == 6 + bool(used) else 1)


if __name__ == '__main__':
    main()
