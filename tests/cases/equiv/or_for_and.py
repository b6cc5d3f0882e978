#!/usr/bin/env python3
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: or_for_and.py NETLIST")
path = sys.argv[1]
text = open(path).read()

# INSTANCES
# A flat netlist as the router writes it: one cell per statement, pins by name, buses
# as concatenations, and escaped names that end in a space.
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + NAME + r")\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
STATE = re.compile(r"(DFF|SDF|ICG|DHL|DLL|fakeram)")


def bits(connection):
    if connection.startswith("{"):
        return [name.strip() for name in re.findall(NAME, connection[1:-1])]
    return [connection.strip()]


drivers = {}
cells = []
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: bits(connection) for pin, connection in pin_pattern.findall(body)}
    cell = {"master": master, "name": name, "pins": pins, "span": match.span(1)}
    cells.append(cell)
    for pin, nets in pins.items():
        if pin in OUTPUT_PINS:
            for net in nets:
                drivers[net] = cell

# NEAREST AND GATE
# Back from bit 0 of the write data of the first SRAM macro, through logic only, to the
# first AND gate. The macro pins are compared directly and the clear engine writes every
# bank right after reset, so the change shows within a few cycles. A gate behind the map
# or the ring would need a long configuration sequence before it could be seen. Every
# ANDn of the kit has an ORn of the same drive.
macros = sorted((cell for cell in cells if cell["master"].startswith("fakeram")), key=lambda cell: cell["name"])
if not macros or "wd_in" not in macros[0]["pins"]:
    sys.exit(f"or_for_and: no SRAM macro with wd_in in {path}")
macro = macros[0]
start = macro["pins"]["wd_in"][-1]
target = None
seen = set()
queue = collections.deque([start])
while queue and target is None:
    cell = drivers.get(queue.popleft())
    if cell is None or STATE.match(cell["master"]) or cell["name"] in seen:
        continue
    seen.add(cell["name"])
    if re.match(r"AND[2-5]x\d+_ASAP7_75t_\w+$", cell["master"]):
        target = cell
        break
    for pin, nets in cell["pins"].items():
        if pin not in OUTPUT_PINS:
            queue.extend(nets)
if target is None:
    sys.exit(f"or_for_and: no AND gate before {macro['name']} wd_in[0] in {path}")

first, last = target["span"]
changed = "OR" + target["master"][3:]
text = text[:first] + changed + text[last:]
with open(path, "w") as output:
    output.write(text)
print(f"changed: {target['name']} {target['master']} -> {changed}, {len(seen)} cells before wd_in[0]")
print(f"macro: {macro['name'].lstrip(chr(92))}")
