#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        chain, name = line.split()
        order.setdefault(int(chain), []).append(plain(name))
    return order


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.edits = []

    def statement(self, name):
        pattern = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", re.M | re.S)
        match = pattern.search(self.text)
        if not match:
            sys.exit(f"edit_chain: no instance {name}")
        return match

    def pin(self, name, pin):
        """Span and net of one pin connection of an instance."""
        match = self.statement(name)
        connection = re.compile(r"\." + pin + r"\(\s*([^()\s]*)\s*\)").search(self.text, match.start(1), match.end(1))
        if not connection:
            sys.exit(f"edit_chain: {name} has no pin {pin}")
        return connection.span(1), connection.group(1)

    def connect(self, name, pin, net):
        span, _ = self.pin(name, pin)
        self.edits.append((span, net))

    def write(self, path):
        text = self.text
        for (first, last), net in sorted(self.edits, reverse=True):
            text = text[:first] + net + text[last:]
        Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order file of the layout flow")
    parser.add_argument("output")
    parser.add_argument("edit", choices=["cut", "swap"])
    parser.add_argument("places", nargs="+", help="CHAIN:POSITION, counted from 1 at scan_in")
    arguments = parser.parse_args()
    order = read_order(arguments.order)
    netlist = Netlist(arguments.netlist)
    places = [tuple(int(field) for field in place.split(":")) for place in arguments.places]

    # CUT
    # The scan input of one flop is left open.
    if arguments.edit == "cut":
        chain, position = places[0]
        flop = order[chain][position - 1]
        netlist.connect(flop, "SI", "")
        print(f"cut: SI of {flop}, chain {chain} position {position}, left open")

    # SWAP
    # Two flops trade places: each takes the other's scan input, and the flop after each
    # place takes its scan input straight from the QN of the flop that now stands there.
    # In one chain the places must not be neighbours.
    else:
        (chain_a, position_a), (chain_b, position_b) = places
        if chain_a == chain_b and abs(position_a - position_b) < 2:
            sys.exit("edit_chain: neighbouring places")
        first, second = order[chain_a][position_a - 1], order[chain_b][position_b - 1]
        after_first, after_second = order[chain_a][position_a], order[chain_b][position_b]
        _, si_first = netlist.pin(first, "SI")
        _, si_second = netlist.pin(second, "SI")
        _, qn_first = netlist.pin(first, "QN")
        _, qn_second = netlist.pin(second, "QN")
        netlist.connect(second, "SI", si_first)
        netlist.connect(first, "SI", si_second)
        netlist.connect(after_first, "SI", qn_second)
        netlist.connect(after_second, "SI", qn_first)
        print(f"swap: {first} (chain {chain_a} position {position_a}) and {second} (chain {chain_b} position {position_b})")

    netlist.write(arguments.output)


if __name__ == "__main__":
    main()
