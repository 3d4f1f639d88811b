#!/usr/bin/env python3
"""Idle against workload standard-cell power from the power reports of the runs."""

import argparse
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
ROOT_GATES = (('adc', 'u_adc_root_gate.u_icg'), ('dsp', 'u_dsp_root_gate.u_icg'))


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


def read_toggles(saif):
    """Toggle count of every net of the SAIF file, by its unescaped name, first scope that names it."""
    pattern = re.compile(r'^\((\S+) \(T0 .*\(TC (\d+)\)')
    toggles = {}
    with open(saif) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                toggles.setdefault(match.group(1).replace('\\', ''), int(match.group(2)))
    return toggles


def sdc_periods(sdc):
    """Period in ns of every clock that the layout's SDC creates, from its periods in ps."""
    pattern = re.compile(r'^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)')
    periods = {}
    with open(sdc) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2)) / 1000.0
    return periods


def gated_clock_nets(netlist):
    """Net on the GCLK pin of each root clock gate of the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    nets = {}
    for domain, instance in ROOT_GATES:
        match = re.search(r'\\' + re.escape(instance) + r'\s+\((.*?)\);', text, re.DOTALL)
        pin = match and re.search(r'\.GCLK\(\s*(\\\S+|[^\s)]+)\s*\)', match.group(1))
        if not pin:
            raise ValueError(f'{netlist} has no {instance} with a GCLK net')
        nets[domain] = pin.group(1).lstrip('\\')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--workload', nargs=2, required=True, metavar=('REPORT', 'SAIF'),
                        help='power report and activity of the workload run')
    parser.add_argument('--idle', nargs=5, action='append', required=True,
                        metavar=('NAME', 'REPORT', 'SAIF', 'START_NS', 'END_NS'),
                        help='one idle run: its power report, activity and window')
    parser.add_argument('--netlist', required=True, help='netlist that holds the root clock gates')
    parser.add_argument('--clock', nargs=2, action='append', required=True, metavar=('PORT', 'PERIOD_NS'),
                        help='port clock that runs through the idle windows, with the period the bench drives')
    parser.add_argument('--sdc', required=True, help="the layout's SDC, whose periods the given ones must match")
    parser.add_argument('--limit-pct', type=float, default=15.0)
    arguments = parser.parse_args()

    failed = False
    try:
        port_clocks = [(port, float(period_ns)) for port, period_ns in arguments.clock]
        constrained = sdc_periods(arguments.sdc)
        gated = gated_clock_nets(arguments.netlist)
        workload = read_report(arguments.workload[0])
        workload_toggles = read_toggles(arguments.workload[1])
        idles = []
        for name, report, saif, start_ns, end_ns in arguments.idle:
            idles.append((name, read_report(report), read_toggles(saif), int(start_ns), int(end_ns)))
    except (OSError, ValueError) as error:
        print(f'FAIL idle-ratio: {error}')
        sys.exit(2)

    # The power analysis reads the layout's SDC, so the bench must run its clocks at the same periods
    for port, period_ns in port_clocks:
        if port not in constrained or abs(constrained[port] - period_ns) > 5e-5:
            found = f'{constrained[port]:.4f} ns' if port in constrained else 'no clock'
            print(f'FAIL idle-ratio {port} period: {period_ns:.4f} ns driven, {found} in {arguments.sdc}')
            failed = True
        else:
            print(f'PASS idle-ratio {port} period: {period_ns:.4f} ns, as in the SDC')

    # The gated clocks must run in the workload, or the nets found are not the domain clocks
    for domain, net in gated.items():
        ports = workload_toggles.get(f'{domain}_clk', 0)
        toggles = workload_toggles.get(net)
        if toggles is None or toggles < 0.5 * ports:
            print(f'FAIL idle-ratio workload: gated {domain} clock {net} has {toggles} toggles, port {ports}')
            failed = True

    # Idle windows: both port clocks running, both root gates closed
    for name, _, toggles, start_ns, end_ns in idles:
        for port, period_ns in port_clocks:
            expected = 2.0 * (end_ns - start_ns) / period_ns
            count = toggles.get(port)
            if count is None or count < 0.98 * expected:
                print(f'FAIL idle-ratio {name} {port}: {count} toggles in the window, about {expected:.0f} expected')
                failed = True
            else:
                print(f'PASS idle-ratio {name} {port}: {count} toggles in the window')
        for domain, net in gated.items():
            count = toggles.get(net)
            if count != 0:
                print(f'FAIL idle-ratio {name}: gated {domain} clock {net} has {count} toggles, the domain is not stopped')
                failed = True
            else:
                print(f'PASS idle-ratio {name}: gated {domain} clock {net} quiet')

    # Standard-cell power leaves out the memories (Macro) and pads
    def cells(totals):
        return totals['Total'] - totals['Macro'] - totals['Pad']

    print(f"{'run':11} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macro':>9}  mW")
    for name, totals in [('workload', workload)] + [(idle[0], idle[1]) for idle in idles]:
        print(f"{name:11} {1e3 * totals['Sequential']:11.3f} {1e3 * totals['Combinational']:14.3f} "
              f"{1e3 * totals['Clock']:9.3f} {1e3 * cells(totals):9.3f} {1e3 * totals['Macro']:9.3f}")
    if cells(workload) <= 0:
        print('FAIL idle-ratio: no standard-cell power in the workload run')
        sys.exit(2)

    ratios = {}
    for name, totals, _, start_ns, end_ns in idles:
        ratios[name] = 100.0 * cells(totals) / cells(workload)
        print(f'NOTE idle-ratio {name}: window {start_ns} to {end_ns} ns, {1e3 * cells(totals):.3f} mW, '
              f'{ratios[name]:.2f}% of the workload')

    # The higher idle figure is judged
    judged = max(ratios, key=ratios.get)
    verdict = 'PASS' if ratios[judged] <= arguments.limit_pct and not failed else 'FAIL'
    print(f"{verdict} idle-ratio: {judged} judged, the higher of {len(ratios)} idle runs, {ratios[judged]:.2f}% "
          f"of workload {1e3 * cells(workload):.3f} mW, limit {arguments.limit_pct:g}%")
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
