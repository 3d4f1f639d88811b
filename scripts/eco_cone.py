#!/usr/bin/env python3
"""Logic cones of new registers in a synthesized netlist, written as Tcl for the ECO stage.

The fan-in of each register is followed back to the first registers, macros or ports, which
the start database already holds under the same names. Its fan-out is followed forward through
logic to the output ports. Gate and net names differ between two syntheses, so only the
registers and ports are looked up in the database; every other cell and net is new.
"""

import argparse
import re
import sys

OUTPUT_DIRECTIONS = ("OUTPUT", "INOUT")
STATE_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("eco_cone: no module in " + path)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            ports[verilog_name(name)] = direction
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            pins[pin] = verilog_name(net)
        cells[verilog_name(name)] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    ports, cells = read_netlist(args.netlist)

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cone: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if pin not in directions[master]:
                sys.exit(f"eco_cone: {master} has no pin {pin} ({name})")
            if directions[master][pin] in OUTPUT_DIRECTIONS:
                if net in drivers:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_state(master):
        return master.startswith(STATE_PREFIXES) or not master.endswith(("_R", "_L", "_SL"))

    selected = []
    leaves = {}
    port_nets = {}

    def add(name):
        if name not in selected:
            selected.append(name)

    # Fan-in, back to registers, macros and ports
    def follow_back(net):
        if net in ports:
            port_nets[net] = ports[net]
            return
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if is_state(master):
            leaves[net] = (name, pin)
            return
        if name in selected:
            return
        add(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] not in OUTPUT_DIRECTIONS:
                follow_back(input_net)

    # Fan-out, forward through logic to the output ports
    def follow_forward(net):
        if net in ports:
            port_nets[net] = ports[net]
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_state(master):
                sys.exit(f"eco_cone: {net} reaches the register {name}; only paths to ports are copied")
            if name in selected:
                continue
            add(name)
            for output_pin, output_net in pins.items():
                if directions[master][output_pin] in OUTPUT_DIRECTIONS:
                    follow_forward(output_net)

    for register in args.register:
        if register not in cells:
            sys.exit(f"eco_cone: no register {register} in {args.netlist}")
        master, pins = cells[register]
        add(register)
        for pin, net in pins.items():
            if directions[master][pin] in OUTPUT_DIRECTIONS:
                follow_forward(net)
            elif pin == "CLK":
                continue
            else:
                follow_back(net)

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist}; do not edit\n")
        out.write("set cone_registers {" + " ".join("{" + database_name(r) + "}" for r in args.register) + "}\n")
        out.write("set cone_cells {\n")
        for name in selected:
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{database_name(net)}}}" for pin, net in sorted(pins.items())
                                   if not (name in args.register and pin == "CLK"))
            out.write(f"  {{{{{database_name(name)}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set cone_leaves {\n")
        for net, (name, pin) in sorted(leaves.items()):
            out.write(f"  {{{{{database_name(net)}}} {{{database_name(name)}}} {pin}}}\n")
        out.write("}\n")
        out.write("set cone_ports {\n")
        for net, direction in sorted(port_nets.items()):
            out.write(f"  {{{{{database_name(net)}}} {direction}}}\n")
        out.write("}\n")

    print(f"eco_cone: {len(selected)} cells, {len(leaves)} nets from the start design, ports {sorted(port_nets)}")


if __name__ == "__main__":
    main()
