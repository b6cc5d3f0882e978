#!/usr/bin/env python3
"""Gate-level netlist reader and bit-parallel simulator for ECO planning.

Reads a flat structural Verilog netlist and the cell functions of Liberty files,
and simulates the combinational cone behind chosen nets from random values on its
leaves (register outputs, ports, tie cells and macro outputs). A net is named by
what it computes when its simulated values equal those of a reference expression
over the leaves, or their complement, on every vector. A match by simulation is a
candidate only; the proof of the whole change is the equivalence check of the
changed netlist.
"""
import gzip
import re
import sys

# LIBERTY
# Cell functions and pin directions. A cell with a "ff" or "latch" group, or whose
# outputs have no function, is a leaf.


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def group_body(text, start):
    """The text of a group from just after its opening brace to its closing one."""
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def python_function(function):
    """A Liberty function as a Python expression over pin names, on integers used as bit vectors."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(?<![\w])1(?![\w])", "ONES", expression)
    return compile(expression.strip(), function, "eval")


# NETLIST


def read_netlist(path, cells):
    """Instances as name -> (cell, {pin: net}); assigns as (left, right)."""
    text = open(path).read()
    module = text[text.index("module "):]
    instances = {}
    assigns = []
    for statement in module.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = match.groups()
        if cell not in cells:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances, assigns


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.instances, assigns = read_netlist(netlist, self.cells)
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]
            for pin, net in pins.items():
                direction, function = library["pins"].get(pin, ("", None))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {left: right for left, right in assigns}

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        cell = self.cells[self.instances[name][0]]
        function = cell["pins"][pin][1]
        return cell["sequential"] or function is None

    def cone(self, nets, depth=64):
        """Nets of the combinational cones behind nets, and their leaves."""
        seen, leaves, order = set(), set(), []

        def visit(net, level):
            if net in seen:
                return
            seen.add(net)
            if self.is_leaf(net) or level > depth:
                leaves.add(net)
                return
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            for other, (direction, _) in self.cells[cell]["pins"].items():
                if direction == "input" and other in pins:
                    visit(pins[other], level + 1)
            order.append(net)

        for net in nets:
            visit(net, 0)
        return order, leaves

    def simulate(self, order, values, width):
        ones = (1 << width) - 1
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            library = self.cells[cell]
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = python_function(library["pins"][pin][1])
            scope = {"ONES": ones}
            for other, (direction, _) in library["pins"].items():
                if direction == "input" and other in pins:
                    scope[other] = values[pins[other]]
            values[net] = eval(self.functions[key], {}, scope) & ones
        return values


def main():
    sys.exit("netlist_cone.py is a module; scripts/eco_nets.py uses it")


if __name__ == "__main__":
    main()
