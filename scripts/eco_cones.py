#!/usr/bin/env python3
"""Cells that the patched netlist adds to the released one, for the ECO stage.

Registers pair by name between the two synthesized netlists. Every register of the
patched netlist that the released one lacks is new, and so is the logic of its D input
back to registers, ports and macros, which the released layout already has. The output
is a Tcl file of four lists:

    eco_registers  {name master clock_net d_net qn_net} for each new register
    eco_gates      {name master {pin net ...}} for each gate of their cones
    eco_sources    {net kind object pin}: each cone input, found in the layout as the
                   net on pin of register, port or macro object
    eco_nets       every new net

Gate and net names of the patched netlist mean nothing in the layout, so gates are
named eco_g<N> and nets eco_n<N>. Register names are kept.
"""
import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for master, name, body in CELL.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    ports, cells = read_netlist(args.patched)
    _, released = read_netlist(args.released)

    unknown = sorted({master for master, _ in cells.values() if master not in outputs})
    if unknown:
        sys.exit(f"eco_cones: no LEF for {', '.join(unknown)}")

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net.lstrip("\\")] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    released_registers = {name for name, (master, _) in released.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in released_registers)
    if not new_registers:
        sys.exit("eco_cones: the patched netlist adds no register")
    vanished = sorted(released_registers - {name for name, (master, _) in cells.items() if is_register(master)})
    if vanished:
        sys.exit(f"eco_cones: registers of the released netlist are missing: {' '.join(vanished[:10])}")

    # CONES
    gates = {}
    sources = {}
    pending = []
    for name in new_registers:
        master, pins = cells[name]
        if set(pins) != {"CLK", "D", "QN"}:
            sys.exit(f"eco_cones: register {name} ({master}) is not a plain flop with QN")
        pending.append(pins["D"].lstrip("\\"))
    while pending:
        net = pending.pop()
        if net in sources:
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        if driver is None:
            sources[net] = ("port", net, "")
            continue
        master, pins = cells[driver]
        if is_register(master):
            kind = "new_register" if driver in new_registers else "register"
            sources[net] = (kind, driver, pin)
        elif master.startswith(("fakeram", "ICG")):
            sources[net] = ("instance", driver, pin)
        elif driver not in gates:
            gates[driver] = (master, pins)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[master]:
                    pending.append(input_net.lstrip("\\"))

    # NAMES
    new_nets = {}

    def rename(net):
        net = net.lstrip("\\")
        kind = sources.get(net, ("",))[0]
        if kind in ("register", "port", "instance"):
            return net
        if net not in new_nets:
            new_nets[net] = f"eco_n{len(new_nets)}"
        return new_nets[net]

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the patched and the released synthesized netlists\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = cells[name]
            clock = pins["CLK"].lstrip("\\")
            if drivers.get(clock, (0,))[0] is not None:
                sys.exit(f"eco_cones: register {name} is not clocked by a port")
            out.write(f"    {{{{{name}}} {master} {clock} {rename(pins['D'])} {rename(pins['QN'])}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for index, (name, (master, pins)) in enumerate(sorted(gates.items())):
            connections = " ".join(f"{pin} {rename(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{eco_g{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_sources {\n")
        for net, (kind, obj, pin) in sorted(sources.items()):
            if kind == "new_register":
                continue
            out.write(f"    {{{{{net}}} {kind} {{{obj}}} {pin}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net in sorted(new_nets.values(), key=lambda name: int(name[5:])):
            out.write(f"    {net}\n")
        out.write("}\n")
    kinds = {}
    for kind, _, _ in sources.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(new_registers)} new registers, {len(gates)} gates, "
          f"{len(new_nets)} new nets, cone inputs {kinds}")


if __name__ == "__main__":
    main()
