#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py NETLIST COPY PORT")
source, copy, port = sys.argv[1:]
text = open(source).read()

# PORT LIST
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if names.count(port) != 1:
    sys.exit(f"drop_port: {port} is not in the port list of {source}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATION
# The port becomes a wire of the same width, so its drivers keep a net.
declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
found = declaration.findall(text)
if len(found) != 1:
    sys.exit(f"drop_port: expected one output declaration of {port} in {source}, found {len(found)}")
wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
if wire.search(text):
    text = declaration.sub("", text)
else:
    text = declaration.sub(r"\1wire \2" + port + ";", text)

with open(copy, "w") as output:
    output.write(text)
