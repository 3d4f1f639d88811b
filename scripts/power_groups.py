#!/usr/bin/env python3
"""Power of the register groups and the saving that a clock gate at each group's load duty can bring.

Flops join the groups of the load-duty table by their RTL register names. A gate is expected to
save (1 - duty) of a group's clock-driven power, which is its flops at the clock-only floor of their
domain (the median of the report's flops whose output never toggles, or --floor-uw-per-ghz scaled by
frequency) and its share of the leaf clock buffers' power, split by register sinks.
"""

import argparse
import collections
import re
import statistics
import sys

import power_classes

NAME = 'power-groups'

# Register name (instance name without the synthesis suffix) to load-duty row and table label
RULES = [
    (r'^u_halfband_decimator_(\d)\.phase$', r'hb\1.phase', r'HB\1 phase'),
    (r'^u_halfband_decimator_(\d)\.odd_line\[', r'hb\1.odd_line', r'HB\1 odd line'),
    (r'^u_halfband_decimator_(\d)\.even_line\[', r'hb\1.even_line', r'HB\1 even line'),
    (r'^u_halfband_decimator_(\d)\.(pair_sum|center)\[', r'hb\1.pair_sum', r'HB\1 pair sums and centre'),
    (r'^u_halfband_decimator_(\d)\.staged\[\d+\]\[(\d+)\]', r'hb\1.staged.\2', r'HB\1 tree stage'),
    (r'^u_halfband_decimator_(\d)\.g_channel\[\d+\]\.g_level\[(\d+)\]\.g_node\[\d+\]\.g_register\.value\[',
     r'hb\1.level.\2', r'HB\1 tree stage'),
    (r'^u_halfband_decimator_(\d)\.out_[iq]\[', r'hb\1.output', r'HB\1 outputs'),
    (r'^u_halfband_decimator_(\d)\.(pair_valid|tree_valid|out_valid)', r'hb\1.valid', r'HB\1 valid pipeline'),
    (r'^u_cic_decimator\.integrator\[\d+\]\[(\d+)\]', r'cic.integrator\1', 'CIC integrators'),
    (r'^u_cic_decimator\.comb(_delay)?\[\d+\]\[(\d+)\]', r'cic.comb\2', 'CIC decimated section'),
    (r'^u_cic_decimator\.(integrator_valid|comb_valid|phase)', 'cic.valid', 'CIC valid bits and phase'),
    (r'^u_sample_fifo\.storage\[(\d+)\]', r'fifo.word\1', 'FIFO storage words'),
    (r'^u_sample_fifo\.(rd_data|rd_valid)', 'fifo.read', 'FIFO read side'),
    (r'^u_stream_out\.head\[', 'stream.head', 'stream_out head'),
    (r'^u_stream_out\.spare\[(\d+)\]', r'stream.spare\1', 'stream_out spare entries'),
    (r'^u_adc_registers\.(?!stats_drain_count|fifo_overflow_flag)', 'adc_registers', 'adc_registers control'),
    (r'^u_axil_regs\.(dsp_run|clear_overflow|dsp_write_seen)', 'axil_regs.dsp', 'axil_regs dsp side'),
    (r'^u_axil_regs\.', 'axil_regs', 'axil_regs control'),
    (r'^u_code_statistics_(\w+?)\.', r'statistics.\1', 'code statistics, 4 lanes'),
    (r'^u_tuning_correction_(\w+?)\.', r'tuning.\1', 'tuning correction, 4 lanes'),
]
RULES = [(re.compile(pattern), row, label) for pattern, row, label in RULES]
UNGROUPED = 'not grouped'
ADDS_PER_STAGE = 2


def register_name(instance):
    return instance.split('$', 1)[0]


def read_duty(path):
    """Rows of the load-duty table as name -> (domain, duty), and domain periods in ns."""
    rows = {}
    periods = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise power_classes.Failure(f'cannot read {path}: {error}')
    header_seen = False
    for line in lines:
        fields = line.split()
        if line.startswith('# domain') and len(fields) == 7:
            periods[fields[2]] = float(fields[5])
        elif line.startswith('#') or not fields:
            continue
        elif fields == ['group', 'domain', 'load_cycles', 'domain_cycles', 'duty']:
            header_seen = True
        elif len(fields) == 5 and header_seen:
            loads, cycles = int(fields[2]), int(fields[3])
            if cycles <= 0 or not 0 <= loads <= cycles:
                raise power_classes.Failure(f'{path}: {fields[0]} has {loads} loads in {cycles} cycles')
            rows[fields[0]] = (fields[1], loads / cycles)
        else:
            raise power_classes.Failure(f'{path}: cannot read the line "{line}"')
    if not rows:
        raise power_classes.Failure(f'{path}: no groups')
    for domain, _ in rows.values():
        if not periods.get(domain, 0.0) > 0.0:
            raise power_classes.Failure(f'{path}: no period for {domain}')
    return rows, periods


def tree_stages(nodes):
    """Stage of each registered adder-tree node, from the root's index (two adder levels per stage)."""
    root = max(nodes)
    for leaves in range(2, 4096):
        levels = max(1, (leaves - 1).bit_length())
        counts = [(leaves + (1 << level) - 1) >> level for level in range(levels + 1)]
        offsets = [sum(counts[:level]) for level in range(levels + 1)]
        if offsets[levels] == root:
            break
        if offsets[levels] > root:
            raise power_classes.Failure(f'no adder tree has its root at node {root}')
    registered = [level for level in range(1, levels + 1) if level % ADDS_PER_STAGE == 0 or level == levels]
    stage_of = {}
    for stage, level in enumerate(registered):
        for node in range(offsets[level], offsets[level] + counts[level]):
            stage_of[node] = stage
    stray = sorted(node for node in nodes if node not in stage_of)
    if stray:
        raise power_classes.Failure(f'adder-tree nodes {stray[:5]} are on no registered level of {leaves} leaves')
    return stage_of


def assign_groups(flops):
    """Load-duty row and label of every flop."""
    rows = {}
    labels = {}
    staged = collections.defaultdict(dict)
    for instance in flops:
        name = register_name(instance)
        for pattern, row, label in RULES:
            match = pattern.match(name)
            if match:
                rows[instance] = match.expand(row)
                labels[instance] = match.expand(label)
                if '.level.' in rows[instance]:
                    # release 1.3 names each node's register by its level, level 2(s + 1) or the last being stage s
                    unit, level = rows[instance].split('.level.')
                    stage = (int(level) - 1) // ADDS_PER_STAGE
                    rows[instance] = f'{unit}.tree{stage}'
                    labels[instance] = f'{labels[instance]} {stage}'
                if '.staged.' in rows[instance]:
                    unit, node = rows[instance].split('.staged.')
                    staged[unit][instance] = int(node)
                break
        else:
            rows[instance] = None
            labels[instance] = UNGROUPED
    for unit, nodes in staged.items():
        stage_of = tree_stages(set(nodes.values()))
        for instance, node in nodes.items():
            rows[instance] = f'{unit}.tree{stage_of[node]}'
            labels[instance] = f'{labels[instance]} {stage_of[node]}'
    return rows, labels


def clock_floors(rows, design, flops, periods, floor_per_ghz):
    """Clock-only power of one flop in each domain, W."""
    floors = {}
    quiet = collections.defaultdict(list)
    by_name = {row[0]: row for row in rows}
    for instance in flops:
        _, _, internal, switching, _, _ = by_name[instance]
        if switching == 0.0 and internal > 0.0:
            quiet[design.clock_port.get(design.clock_pin_net(instance))].append(internal)
    for domain, period in periods.items():
        if floor_per_ghz is not None:
            floors[domain] = (floor_per_ghz * 1e-6 / period, 'given')
        elif len(quiet[domain]) >= 10:
            floors[domain] = (statistics.median(quiet[domain]), f'median of {len(quiet[domain])} quiet flops')
    measured = [(domain, floors[domain][0] * periods[domain]) for domain in floors]
    for domain, period in periods.items():
        if domain not in floors:
            if not measured:
                raise power_classes.Failure(f'no quiet flops to take a clock floor from in {domain}')
            reference, energy = measured[0]
            floors[domain] = (energy / period, f'scaled from {reference}')
    return floors


def group_table(rows, design, classes, duty_path, floor_per_ghz):
    duty, periods = read_duty(duty_path)
    by_name = {row[0]: row for row in rows}
    flops = [name for name, cell_class in classes.items() if cell_class == 'registers']
    row_of, label_of = assign_groups(flops)
    floors = clock_floors(rows, design, flops, periods, floor_per_ghz)

    # Leaf buffers' dynamic power, split over their register sinks
    leaf_share = collections.defaultdict(float)
    leaf_count = collections.defaultdict(set)
    for buffer, sinks in design.leaf_buffers().items():
        _, _, internal, switching, _, _ = by_name[buffer]
        for sink in sinks:
            leaf_share[sink] += (internal + switching) / len(sinks)
            leaf_count[label_of.get(sink, UNGROUPED)].add(buffer)

    groups = collections.OrderedDict()
    for instance in flops:
        label = label_of[instance]
        row = row_of[instance]
        _, _, internal, switching, _, _ = by_name[instance]
        domain = design.clock_port.get(design.clock_pin_net(instance))
        group = groups.setdefault(label, {'domain': set(), 'flops': 0, 'power': 0.0, 'clock': 0.0,
                                          'leaf': 0.0, 'saving': 0.0, 'rows': set()})
        group['flops'] += 1
        group['power'] += internal + switching
        group['leaf'] += leaf_share[instance]
        group['domain'].add(domain)
        if row is None:
            continue
        if row not in duty:
            raise power_classes.Failure(f'{instance} belongs to {row}, which {duty_path} does not hold')
        row_domain, row_duty = duty[row]
        if row_domain != domain:
            raise power_classes.Failure(f'{instance} is clocked from {domain}, its group {row} from {row_domain}')
        clock = min(floors[domain][0], internal + switching)
        group['clock'] += clock
        group['saving'] += (1.0 - row_duty) * (clock + leaf_share[instance])
        group['rows'].add(row)
    unused = sorted(set(duty) - {row for group in groups.values() for row in group['rows']}
                    - {'adc_root_gate', 'dsp_root_gate'})
    return groups, floors, leaf_count, unused


def format_groups(groups, floors, leaf_count, standard_power):
    lines = ['Register groups, expected saving of a clock gate at the measured load duty (mW)', '']
    lines.append(f'{"group":28} {"domain":8} {"flops":>6} {"power":>8} {"duty":>6} {"clock":>8} '
                 f'{"leaves":>6} {"leaf mW":>8} {"saving":>8}')
    grouped = [(label, group) for label, group in groups.items() if label != UNGROUPED]
    grouped.sort(key=lambda item: -item[1]['saving'])
    for label, group in grouped:
        active = group['clock'] + group['leaf']
        duty = 1.0 - group['saving'] / active if active else 1.0
        lines.append(f'{label:28} {"/".join(sorted(group["domain"])):8} {group["flops"]:6d} {1e3 * group["power"]:8.3f} '
                     f'{duty:6.3f} {1e3 * group["clock"]:8.3f} {len(leaf_count[label]):6d} {1e3 * group["leaf"]:8.3f} '
                     f'{1e3 * group["saving"]:8.3f}')
    if UNGROUPED in groups:
        group = groups[UNGROUPED]
        lines.append(f'{UNGROUPED:28} {"":8} {group["flops"]:6d} {1e3 * group["power"]:8.3f} {"":>6} {"":>8} '
                     f'{len(leaf_count[UNGROUPED]):6d} {1e3 * group["leaf"]:8.3f}')
    saving = sum(group['saving'] for _, group in grouped)
    lines.append(f'{"all groups":28} {"":8} {sum(group["flops"] for _, group in grouped):6d} '
                 f'{1e3 * sum(group["power"] for _, group in grouped):8.3f} {"":>6} '
                 f'{1e3 * sum(group["clock"] for _, group in grouped):8.3f} {"":>6} '
                 f'{1e3 * sum(group["leaf"] for _, group in grouped):8.3f} {1e3 * saving:8.3f}')
    lines.append('')
    lines.append('Clock floor of one flop: ' + ', '.join(
        f'{domain} {1e6 * floor:.3f} uW ({source})' for domain, (floor, source) in sorted(floors.items())))
    lines.append(f'Standard cells {1e3 * standard_power:.3f} mW, {1e3 * (standard_power - saving):.3f} mW '
                 f'after the expected saving of {1e3 * saving:.3f} mW')
    return lines, saving


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    power_classes.add_common_arguments(parser)
    parser.add_argument('load_duty', help='load-duty table of the groups (make lp-load-duty)')
    parser.add_argument('--floor-uw-per-ghz', type=float,
                        help='clock-only power of a flop at 1 GHz in uW, instead of the quiet flops of the report')
    parser.add_argument('-o', '--output', help='also write the class, unit and group tables here')
    arguments = parser.parse_args()

    try:
        rows, design, classes = power_classes.load(arguments)
        by_class, by_unit, flops, file_total = power_classes.tables(rows, classes)
        class_sum = power_classes.check_sum(by_class, file_total)
        stated = power_classes.stated_macro_power(rows, arguments.macro_mw)
        groups, floors, leaf_count, unused = group_table(rows, design, classes, arguments.load_duty,
                                                         arguments.floor_uw_per_ghz)
    except power_classes.Failure as failure:
        print(f'FAIL {NAME}: {failure}')
        sys.exit(1)

    standard = class_sum - by_class['memories'][1]
    lines = [f'Power report: {arguments.report}', f'Netlist: {arguments.netlist}', f'Load duty: {arguments.load_duty}', '']
    lines += power_classes.format_tables(by_class, by_unit, flops, stated, len(design.leaf_buffers()))
    group_lines, saving = format_groups(groups, floors, leaf_count, standard)
    lines += [''] + group_lines
    print('\n'.join(lines))
    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    for row in unused:
        print(f'NOTE {NAME}: load-duty row {row} has no flops in the netlist')
    grouped = sum(group['flops'] for label, group in groups.items() if label != UNGROUPED)
    print(f'PASS {NAME}: {grouped} of {by_class["registers"][0]} flops in {len(groups) - (UNGROUPED in groups)} groups, '
          f'expected saving {1e3 * saving:.3f} mW')


if __name__ == '__main__':
    main()
