#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import hashlib
import re
import struct
import sys
from pathlib import Path

# Pin layers by edge (tre plan, section Pins), and the routing layers the abstract must block
PLANNED_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}, "north": {"M5", "M7"}}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

# An opening in the obstructions may reach this far around a pin of its layer (0.1 um)
PIN_ACCESS_DBU = 100

# The models must reproduce the block's own timing of a port to within this, in ps
TOLERANCE_PS = 2.0

# Masters that only fill rows, and that the netlist leaves out
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def section(self, title):
        self.lines += ["", title, "-" * len(title)]

    def note(self, text):
        self.lines.append(f"     {text}")

    def check(self, ok, text, detail=(), limit=12):
        self.lines.append(f"{'ok  ' if ok else 'FAIL'} {text}")
        for line in list(detail)[:limit]:
            self.lines.append(f"       {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# LEF ABSTRACT
def read_lef(path):
    macro = {"name": None, "class": None, "foreign": None, "origin": None, "size": None, "pins": {},
             "obs": collections.defaultdict(list)}
    pin, layer, in_obs = None, None, False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] in ("CLASS", "FOREIGN", "ORIGIN") and not pin and not in_obs:
            macro[words[0].lower()] = " ".join(words[1:])
        elif words[0] == "SIZE":
            macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("POLYGON", "VIA") and pin:
            raise Unreadable(f"{path}: pin {pin['name']} has a {words[0]}, which is not read")
        elif words[0] == "RECT":
            if len(words) != 5:
                raise Unreadable(f"{path}: cannot read the shape '{line.strip()}'")
            rect = tuple(to_dbu(word) for word in words[1:5])
            if in_obs:
                macro["obs"][layer].append(rect)
            elif pin:
                pin["rects"].append((layer, rect))
    if not macro["name"] or not macro["size"]:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


def to_dbu(value):
    return int(round(float(value) * 1000))


def uncovered(area, rects):
    """Parts of the area rectangle that no rectangle covers, as slabs along y."""
    edges = sorted({area[1], area[3]} | {y for r in rects for y in (r[1], r[3]) if area[1] < y < area[3]})
    holes = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((max(r[0], area[0]), min(r[2], area[2])) for r in rects if r[1] <= low and r[3] >= high)
        x = area[0]
        for start, end in spans:
            if start > x:
                holes.append((x, low, start, high))
            x = max(x, end)
        if x < area[2]:
            holes.append((x, low, area[2], high))
    return holes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# DEF OF THE RUN
def read_def(path):
    design, die, tracks, components, declared = None, None, collections.defaultdict(list), {}, None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    with handle:
        in_components, statement = False, ""
        for line in handle:
            if not in_components:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[:1] == ["TRACKS"]:
                    tracks[(words[8], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[:1] == ["COMPONENTS"]:
                    in_components, declared = True, int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" in line:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if match:
                    components[plain(match.group(1))] = match.group(2)
                statement = ""
    if not design or not die or declared is None:
        raise Unreadable(f"{path}: no DESIGN, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and {len(components)} were read")
    return {"design": design, "die": die, "tracks": tracks, "components": components}


def on_track(tracks, center):
    return any(start <= center <= start + (count - 1) * step and (center - start) % step == 0 for start, count, step in tracks)


# NETLIST
TIE_CELL = re.compile(r"TIE(HI|LO)x\d+_ASAP7_75t_(L|R|SL)$")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, expected the flat top alone")
    ports, nets, instances, connections = {}, set(), {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("module", "endmodule", "") or statement.startswith("endmodule"):
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            bits = None if match.group(2) is None else range(min(int(match.group(2)), int(match.group(3))),
                                                               max(int(match.group(2)), int(match.group(3))) + 1)
            for name in re.split(r"\s*,\s*", match.group(4).strip()):
                name = plain(name.strip())
                names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
                for bit_name in names:
                    nets.add(bit_name)
                    if head != "wire":
                        ports[bit_name] = head
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            if head == "assign":
                continue
            raise Unreadable(f"{path}: cannot read the statement '{statement[:80]}'")
        instances[plain(match.group(2))] = match.group(1)
        connections[plain(match.group(2))] = [plain(net.strip()) for net in
                                              re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)]
    return {"module": modules[0], "ports": ports, "nets": nets, "instances": instances, "connections": connections}


# SPEF
def read_spef(path):
    design, names, dnets = None, [], 0
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    with handle:
        in_map = False
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                names.append(plain(line.split(None, 1)[1].strip()))
            elif line.startswith("*D_NET"):
                in_map = False
                dnets += 1
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False
    if design is None:
        raise Unreadable(f"{path}: no *DESIGN in the header")
    return {"design": design, "names": names, "dnets": dnets}


# GDS
def read_gds(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    structures, references, current, position = [], collections.defaultdict(collections.Counter), None, 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise Unreadable(f"{path}: bad record at byte {position}")
        if record == 0x06:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            structures.append(current)
        elif record == 0x12:
            references[current][data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        elif record == 0x04:
            break
        position += length
    referenced = {name for counts in references.values() for name in counts}
    tops = [name for name in structures if name not in referenced]
    return {"tops": tops, "references": references}


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root, stack, index = Group("root", []), [], 0
    current = root
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            current = stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            current.attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                current.groups.append(group)
                stack.append(current)
                current = group
                index = end + 2
            else:
                current.attrs.setdefault(token, args)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        raise Unreadable(f"{path}: cannot read near token {index} '{token}'")
    if stack:
        raise Unreadable(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def table_value(library, table, first, second=None):
    """Value of a table at (first, second), interpolated or extended linearly."""
    template = next((t for t in library.find("lu_table_template") if t.args[0] == table.args[0]), None)
    rows = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    if table.args[0] == "scalar":
        return rows[0][0]
    index_1 = [float(v) for v in (table.attrs.get("index_1") or template.attrs["index_1"])[0].split(",")]
    if len(rows) == 1:
        return interpolate(index_1, rows[0], first)
    index_2 = [float(v) for v in (table.attrs.get("index_2") or template.attrs["index_2"])[0].split(",")]
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = next((i for i in range(1, len(axis) - 1) if at <= axis[i]), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


# SDC VIEW
def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    sdc = {"design": None, "clocks": {}, "inputs": {}, "outputs": {}, "cases": {}, "no_hold": set(), "loads": {},
           "uncertainty": {}, "derate": {}}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        if command == "current_design":
            sdc["design"] = line.split()[1]
        elif command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            sdc["clocks"][name] = {"period": float(re.search(r"-period (\S+)", line).group(1)), "ports": ports}
        elif command == "set_clock_uncertainty":
            kind, value, name = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line).groups()
            sdc["uncertainty"][(name, kind)] = float(value)
        elif command in ("set_input_delay", "set_output_delay"):
            side = "inputs" if command == "set_input_delay" else "outputs"
            value = float(line.split()[1])
            bound = "max" if " -max" in line else "min" if " -min" in line else "both"
            for port in ports:
                entry = sdc[side].setdefault(port, {"clock": clock.group(1), "max": None, "min": None})
                for key in (("max", "min") if bound == "both" else (bound,)):
                    entry[key] = value
        elif command == "set_case_analysis":
            for port in ports:
                sdc["cases"][port] = line.split()[1]
        elif command == "set_false_path" and " -hold" in line:
            sdc["no_hold"].update(ports)
        elif command == "set_timing_derate" and "[" not in line and "-net_delay" not in line:
            for side in ("early", "late"):
                if f"-{side}" in line:
                    sdc["derate"][side] = float(line.split()[-1])
        elif command == "set_load":
            for port in ports:
                sdc["loads"][port] = float(re.search(r"set_load(?: -pin_load)? (\S+)", line).group(1))
    if not sdc["design"] or not sdc["clocks"]:
        raise Unreadable(f"{path}: no current_design or no clock")
    return sdc


# PORT TIMING OF THE ROUTER
def read_port_timing(path):
    corner, paths, missing, unbounded = None, {}, [], []
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] == ["unbounded"]:
            unbounded.append(words[1])
        elif words[:1] == ["port"] and len(words) == 3 and words[2] == "missing":
            missing.append(words[1])
        elif words[:1] == ["port"] and len(words) == 5 and words[4] == "none":
            paths[(words[1], words[3])] = None
        elif words[:1] == ["port"] and len(words) == 12:
            paths[(words[1], words[3])] = {"direction": words[2], "slack": float(words[5]), "start": float(words[7]),
                                           "end": float(words[9]), "far": words[11]}
        else:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
    if corner is None:
        raise Unreadable(f"{path}: no corner line")
    return corner, paths, missing, unbounded


# EDGES OF THE FLOORPLAN SCRIPT
def planned_edges(names_tcl):
    text = read_text(names_tcl)
    block = re.search(r"set ::edge_ports \{(.*?)\n\}", text, re.S)
    if not block:
        raise Unreadable(f"{names_tcl}: no ::edge_ports")
    return [(edge, patterns.split()) for edge, patterns in re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1))]


def die_of_config(config_mk):
    match = re.search(r"^export DIE_AREA\s*=\s*(.*)$", read_text(config_mk), re.M)
    if not match:
        raise Unreadable(f"{config_mk}: no DIE_AREA")
    return tuple(to_dbu(word) for word in match.group(1).split())


def edge_of(rect, size):
    touches = [edge for edge, hit in (("west", rect[0] == 0), ("south", rect[1] == 0),
                                      ("east", rect[2] == size[0]), ("north", rect[3] == size[1])) if hit]
    return touches[0] if len(touches) == 1 else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


# CHECKS
def check_abstract(report, lef, netlist, run_def, config_die, edges):
    report.section("Abstract")
    size = lef["size"]
    die = run_def["die"]
    report.check(lef["name"] == netlist["module"], f"macro {lef['name']}, netlist top {netlist['module']}")
    report.check(die[:2] == (0, 0) and size == (die[2], die[3]) and config_die == die,
                 f"size {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, die of the DEF "
                 f"{die[2] / 1000:.3f} x {die[3] / 1000:.3f} um, outline of the flow "
                 f"{config_die[2] / 1000:.3f} x {config_die[3] / 1000:.3f} um")

    # Signal pins against the netlist ports and the planned edges
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(netlist["ports"]),
                 f"{len(signal)} signal pins, {len(netlist['ports'])} netlist ports",
                 sorted(set(signal) ^ set(netlist["ports"])))
    wrong, off_track, counts = [], [], collections.Counter()
    for name, pin in sorted(signal.items()):
        expected = next((edge for edge, patterns in edges if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if len(pin["rects"]) != 1:
            wrong.append(f"{name}: {len(pin['rects'])} shapes")
            continue
        layer, rect = pin["rects"][0]
        edge = edge_of(rect, size)
        counts[(edge or "no", layer)] += 1
        if edge != expected or layer not in PLANNED_LAYERS.get(edge, ()):
            wrong.append(f"{name}: {edge or 'no single'} edge on {layer}, planned {expected} on "
                         f"{' or '.join(sorted(PLANNED_LAYERS.get(expected, ())))}")
            continue
        axis, center = ("Y", (rect[1] + rect[3]) // 2) if edge in ("west", "east") else ("X", (rect[0] + rect[2]) // 2)
        if not on_track(run_def["tracks"].get((layer, axis), []), center):
            off_track.append(f"{name}: {layer} centre {center / 1000:.3f} um on no {axis} track")
    report.check(not wrong, "every signal pin on its planned edge and layer: "
                 + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items(), key=str)), wrong)
    report.check(not off_track, "every signal pin centred on a routing track of the block", off_track)

    # Supply straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = collections.Counter(layer for layer, _ in pin["rects"]) if pin else {}
        report.check(bool(pin) and pin["use"] == use and set(layers) == {SUPPLY_LAYER},
                     f"{name} ({use}): " + (", ".join(f"{count} straps on {layer}" for layer, count in layers.items())
                                            if pin else "missing"))

    # Obstructions: every point of a signal layer is blocked, and a pin under them must reach the edge
    area = (0, 0, size[0], size[1])
    pin_windows = collections.defaultdict(list)
    for pin in lef["pins"].values():
        for layer, rect in pin["rects"]:
            pin_windows[layer].append(rect)
    for layer in BLOCKED_LAYERS:
        open_parts = [hole for hole in uncovered(area, lef["obs"].get(layer, []))
                      if not any(contains(grown(window, PIN_ACCESS_DBU), hole) for window in pin_windows[layer])]
        buried = [name for name, pin in signal.items() for pin_layer, rect in pin["rects"]
                  if pin_layer == layer and edge_of(rect, size) is None
                  and any(overlaps(rect, obs) for obs in lef["obs"].get(layer, []))]
        report.check(not open_parts and not buried,
                     f"{layer} blocked over the die apart from pin access "
                     f"({len(lef['obs'].get(layer, []))} obstructions, {len(pin_windows[layer])} pins, reached from the edge)",
                     [f"open {r[0] / 1000:.3f} {r[1] / 1000:.3f} {r[2] / 1000:.3f} {r[3] / 1000:.3f}" for r in open_parts]
                     + [f"{name}: inside the block under an obstruction" for name in buried])
    report.note("obstructions also on: " + ", ".join(sorted(set(lef["obs"]) - set(BLOCKED_LAYERS))))


def grown(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def check_constraints(report, sdcs, netlist):
    report.section("Constraints")
    for mode, sdc in sdcs.items():
        ports = netlist["ports"]
        clocked = set(sdc["inputs"]) | set(sdc["outputs"])
        clock_ports = {port for clock in sdc["clocks"].values() for port in clock["ports"]}
        free = sorted(port for port in ports if port not in clocked | clock_ports | set(sdc["cases"]))
        report.check(sdc["design"] == netlist["module"] and not free,
                     f"{mode}: design {sdc['design']}, clocks "
                     + ", ".join(f"{name} {clock['period']:g} ps" for name, clock in sdc["clocks"].items())
                     + f", case analysis {', '.join(f'{p} = {v}' for p, v in sdc['cases'].items()) or 'none'}, "
                     f"{len(clocked)} ports with a delay", [f"{port}: no delay, clock or case" for port in free])


def model_title(model):
    corner, _, mode = model.partition("_")
    return f"{corner} corner, {mode} mode" if mode else f"{corner} corner"


def check_liberty(report, model, library, netlist, sdc):
    report.section(f"Timing model, {model_title(model)}")
    cells = library.find("cell")
    cell = cells[0] if len(cells) == 1 else None
    # A shift model needs a library name of its own, since the top loads it beside the functional one
    own_name = "_" not in model or library.args[0] == f"{netlist['module']}_{model}"
    report.check(cell is not None and cell.args[0] == netlist["module"] and own_name,
                 f"library {library.args[0]}, cell {cell.args[0] if cell else len(cells)}"
                 + ("" if own_name else f", expected library {netlist['module']}_{model}"))
    if cell is None:
        return None
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.args[0]: pin for pin in bus.find("pin")})
    report.check(set(pins) == set(netlist["ports"]), f"{len(pins)} pins, {len(netlist['ports'])} netlist ports",
                 sorted(set(pins) ^ set(netlist["ports"])))

    clock_ports = {port: name for name, clock in sdc["clocks"].items() for port in clock["ports"]}
    missing, kinds = [], collections.Counter()
    for name, pin in sorted(pins.items()):
        arcs = collections.defaultdict(set)
        for timing in pin.find("timing"):
            arcs[timing.attrs.get("timing_type", "combinational")].add(timing.attrs.get("related_pin"))
        direction = pin.attrs.get("direction")
        if direction != netlist["ports"].get(name):
            missing.append(f"{name}: direction {direction}, netlist {netlist['ports'].get(name)}")
        if name in clock_ports:
            need = {"min_pulse_width": name, "min_clock_tree_path": None, "max_clock_tree_path": None}
            if pin.attrs.get("clock") != "true":
                missing.append(f"{name}: not marked as a clock")
            kind = "clock"
        elif name in sdc["cases"]:
            need, kind = {}, "held by case analysis"
        elif direction == "input" and name in sdc["inputs"]:
            clock = sdc["inputs"][name]["clock"]
            need = {"setup_rising": clock} if name in sdc["no_hold"] else {"setup_rising": clock, "hold_rising": clock}
            kind = "input, setup only" if name in sdc["no_hold"] else "input"
        elif direction == "output" and name in sdc["outputs"]:
            need, kind = {"rising_edge": sdc["outputs"][name]["clock"]}, "output"
        else:
            missing.append(f"{name}: no clock, delay or case analysis in the constraints")
            continue
        kinds[kind] += 1
        for arc, related in need.items():
            if arc not in arcs or (related is not None and arcs[arc] != {related}):
                missing.append(f"{name}: no {arc} arc to {related}, has {dict(arcs) or 'none'}")
        if kind == "input, setup only" and "hold_rising" in arcs:
            missing.append(f"{name}: a hold arc, where the constraints have none")
    report.check(not missing, "every pin has its arcs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                 missing)
    return pins


def model_figures(library, pin, sdc, name):
    """Setup, hold or clock-to-output of one pin as a timer reads the model at ideal clock and input edges."""
    figures = {}
    for timing in pin.find("timing"):
        kind = timing.attrs.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            value = max(table_value(library, table, 0.0, 0.0) for table in timing.groups
                        if table.kind in ("rise_constraint", "fall_constraint"))
            figures["setup" if kind == "setup_rising" else "hold"] = value
        elif kind == "rising_edge":
            # The timer loads the pin with its own capacitance as well as the constrained load.
            # The arcs carry no derate, so the constraints' cell derates are applied as at the top.
            values = []
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    edge = "rise" if table.kind == "cell_rise" else "fall"
                    own = float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", 0.0)))
                    values.append(table_value(library, table, 0.0, sdc["loads"].get(name, 0.0) + own))
            # The early arcs stand in the group with an sdf_cond
            if "sdf_cond" in timing.attrs:
                figures["output min"] = min(values) * sdc["derate"].get("early", 1.0)
            else:
                figures["output max"] = max(values) * sdc["derate"].get("late", 1.0)
    return figures


def block_figures(path_max, path_min, sdc, name, direction):
    """The same figures from the router's worst paths at the budgets of the constraints."""
    figures = {}
    if direction == "input":
        clock = sdc["inputs"][name]["clock"]
        period = sdc["clocks"][clock]["period"]
        if path_max:
            figures["setup"] = period - sdc["uncertainty"].get((clock, "setup"), 0.0) - path_max["slack"] - path_max["start"]
        if path_min:
            figures["hold"] = path_min["start"] - sdc["uncertainty"].get((clock, "hold"), 0.0) - path_min["slack"]
    else:
        if path_max:
            figures["output max"] = path_max["end"]
        if path_min:
            figures["output min"] = path_min["end"]
    return figures


def check_port_timing(report, model, library, pins, sdc, timing):
    report.section(f"Model against the block, {model_title(model)}")
    timing_model, paths, missing, unbounded = timing
    rows, failures = [], []
    if timing_model != model:
        failures.append(f"the timing report is of the {model_title(timing_model)}")
    failures += [f"{name}: not a port of the block" for name in missing]
    names = sorted({name for name, _ in paths}, key=lambda n: list(paths).index((n, "max")))
    for name in names:
        pin = pins.get(name)
        path_max, path_min = paths.get((name, "max")), paths.get((name, "min"))
        direction = (path_max or path_min or {}).get("direction")
        if pin is None or direction is None:
            failures.append(f"{name}: no pin in the model or no path in the block")
            continue
        model = model_figures(library, pin, sdc, name)
        block = block_figures(path_max, path_min, sdc, name, direction)
        if name in sdc["no_hold"]:
            model.pop("hold", None)
            block.pop("hold", None)
        for figure in sorted(set(model) | set(block)):
            if figure not in model or figure not in block:
                failures.append(f"{name} {figure}: only in the {'model' if figure in model else 'block'}")
                continue
            difference = model[figure] - block[figure]
            rows.append((name, figure, model[figure], block[figure], difference))
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{name} {figure}: model {model[figure]:.2f} ps, block {block[figure]:.2f} ps")
    report.lines.append(f"     {'port':22} {'figure':11} {'model ps':>9} {'block ps':>9} {'diff ps':>8}")
    for name, figure, model_value, block_value, difference in rows:
        report.lines.append(f"     {name:22} {figure:11} {model_value:9.2f} {block_value:9.2f} {difference:8.2f}")
    if unbounded:
        report.note(f"timed as clocked inputs, without their bound: {', '.join(unbounded)}")
    worst = max((abs(row[4]) for row in rows), default=float("nan"))
    report.check(bool(rows) and not failures,
                 f"{len(rows)} figures of {len(names)} ports within {TOLERANCE_PS:g} ps, largest difference {worst:.2f} ps",
                 failures)


def check_reference_lef(report, lef, reference, reference_path, listed):
    report.section("Abstract against the reference")
    report.note(f"reference {reference_path}")
    differences = lef_differences(lef, reference)
    found = {line for lines in differences.values() for line in lines}
    supply = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    straps = sum(len(lef["pins"][name]["rects"]) for name in supply)
    summaries = {
        "outline": f"size {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um, class {lef['class']}, "
                   f"origin {lef['origin'] or 'none'}, foreign {lef['foreign']}",
        "signal pins": f"{len(lef['pins']) - len(supply)} pins, each with its direction, layers and shapes",
        "supply straps": f"{straps} straps of {' and '.join(sorted(supply))}",
    }
    for group, lines in differences.items():
        unlisted = [line for line in lines if line not in listed]
        state = (f"{group} as in the reference" if not lines
                 else f"{group}: {len(lines)} difference{'s' if len(lines) > 1 else ''} from the reference, "
                      f"{len(lines) - len(unlisted)} listed")
        report.check(not unlisted, f"{state}: {summaries[group]}",
                     [f"{line}  (listed)" if line in listed else line for line in lines], limit=None)
    if listed:
        stale = sorted(set(listed) - found)
        report.check(not stale, f"{len(listed)} listed differences, each found", [f"not found: {line}" for line in stale],
                     limit=None)


def lef_differences(lef, reference):
    """Every difference in outline, signal pins and supply straps, one line each, obstructions aside."""
    differences = {"outline": [], "signal pins": [], "supply straps": []}
    for key in ("name", "class", "origin", "foreign"):
        if lef[key] != reference[key]:
            differences["outline"].append(f"{key} {lef[key]}, reference {reference[key]}")
    if lef["size"] != reference["size"]:
        differences["outline"].append(f"size {shown(lef['size'], ' x ')} um, reference {shown(reference['size'], ' x ')} um")
    for name in sorted(set(lef["pins"]) | set(reference["pins"])):
        pin, other = lef["pins"].get(name), reference["pins"].get(name)
        supply = any(entry and entry["use"] in ("POWER", "GROUND") for entry in (pin, other))
        lines = differences["supply straps" if supply else "signal pins"]
        if pin is None or other is None:
            lines.append(f"pin {name}: {'in the reference only' if pin is None else 'not in the reference'}")
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                lines.append(f"pin {name}: {key} {pin[key]}, reference {other[key]}")
        shapes, reference_shapes = collections.Counter(pin["rects"]), collections.Counter(other["rects"])
        for layer, rect in sorted((reference_shapes - shapes).elements()):
            lines.append(f"pin {name}: {layer} {shown(rect)} in the reference only")
        for layer, rect in sorted((shapes - reference_shapes).elements()):
            lines.append(f"pin {name}: {layer} {shown(rect)} not in the reference")
    return differences


def shown(dbu, separator=" "):
    return separator.join(f"{number / 1000:.3f}" for number in dbu)


def check_one_run(report, views, design, netlist, run_def, spef, gds, results):
    report.section("One run")
    names = {"netlist": netlist["module"], "DEF": run_def["design"], "SPEF": spef["design"],
             "GDS": ",".join(gds["tops"])}
    report.check(set(names.values()) == {design}, "design name " + ", ".join(f"{k} {v}" for k, v in names.items()))

    # Instances of the netlist against the DEF, which adds the fill, tap and decap cells
    physical = {name: master for name, master in run_def["components"].items() if name not in netlist["instances"]}
    mismatched = [f"{name}: {master} in the netlist, {run_def['components'].get(name)} in the DEF"
                  for name, master in netlist["instances"].items() if run_def["components"].get(name) != master]
    stray = sorted({master for master in physical.values() if not PHYSICAL_ONLY.match(master)})
    report.check(not mismatched and not stray,
                 f"{len(netlist['instances'])} netlist instances, {len(run_def['components'])} DEF components "
                 f"of which {len(physical)} fill, tap and decap cells",
                 mismatched + [f"{master}: in the DEF only" for master in stray])

    # SPEF names against the netlist
    known = set(netlist["nets"]) | set(netlist["instances"])
    unknown = [name for name in spef["names"] if name not in known]
    mapped = set(spef["names"])
    missing_instances = [name for name in netlist["instances"] if name not in mapped]
    # A tie cell whose net has no load, such as a spare cluster's tie after a metal-only ECO
    # took its last gate, has no net for the SPEF to hold. Any other missing instance fails.
    uses = collections.Counter(net for nets in netlist["connections"].values() for net in nets)
    unloaded = [name for name in missing_instances if TIE_CELL.match(netlist["instances"][name])
                and netlist["connections"][name]
                and all(uses[net] == 1 and net not in netlist["ports"] for net in netlist["connections"][name])]
    missing_instances = [name for name in missing_instances if name not in unloaded]
    report.check(not unknown and not missing_instances,
                 f"SPEF: {spef['dnets']} nets, {len(spef['names'])} mapped names, every name a net or instance of the "
                 f"netlist, every netlist instance mapped" + (f" but {len(unloaded)} tie cells with no load" if unloaded else ""),
                 [f"{name}: not in the netlist" for name in unknown] + [f"{name}: not in the SPEF" for name in missing_instances]
                 + [f"{name}: tie cell with no load, no SPEF net" for name in unloaded])

    # GDS references of the top against the DEF components
    references = gds["references"].get(design, collections.Counter())
    by_master = collections.Counter(run_def["components"].values())
    differ = [f"{master}: {count} in the DEF, {references.get(master, 0)} in the GDS"
              for master, count in by_master.items() if references.get(master, 0) != count]
    extra = [f"{master}: {count} in the GDS only" for master, count in references.items()
             if master not in by_master and not master.upper().startswith("VIA")]
    report.check(not differ and not extra,
                 f"GDS top {design}: {sum(references[m] for m in by_master)} cell references of "
                 f"{len(by_master)} masters equal the DEF's", differ + extra)

    # Copies and dates of one results folder
    copies = [(f"{design}.gds", "6_final.gds"), (f"{design}.v", "6_final.v"), (f"{design}.spef", "6_final.spef")]
    differing, digests = [], []
    for view, result in copies:
        view_digest = sha256(views / view)
        digests.append(f"{view} sha256 {view_digest[:16]}")
        if view_digest != sha256(results / result):
            differing.append(f"{view} differs from {result}")
    route = (results / "5_route.odb").stat().st_mtime
    final = (results / "6_final.odb").stat().st_mtime
    older = [f"{name} is older than 5_route.odb" for name in ("6_final.def", "6_final.v", "6_final.spef", "6_final.gds", "6_final.odb")
             if (results / name).stat().st_mtime < route]
    older += [f"{path.name} is older than 6_final.odb" for path in sorted(views.glob(f"{design}*"))
              if path.suffix in (".lef", ".lib", ".sdc") and path.stat().st_mtime < final]
    report.check(not differing and not older, "GDS, netlist and SPEF are copies of one results folder, "
                 "every final file newer than its routed database", differing + older)
    for line in digests:
        report.note(line)


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views as the integrator does and fails on a view that breaks a rule.")
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--results", required=True, type=Path, help="results folder of the run that made the views")
    parser.add_argument("--config", required=True, help="flow settings with DIE_AREA")
    parser.add_argument("--names", required=True, help="floorplan names with ::edge_ports")
    parser.add_argument("--timing", action="append", default=[], help="port timing report of one model")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--reference-lef", type=Path, help="abstract that this one must equal in outline, pins and supply straps")
    parser.add_argument("--lef-differences", type=Path, help="accepted differences from the reference abstract, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.lef_differences and not args.reference_lef:
        parser.error("--lef-differences needs --reference-lef")

    report = Report()
    views, design = args.views, args.design
    report.lines.append(f"read_views: {views}, run {args.results}")
    try:
        netlist = read_netlist(views / f"{design}.v")
        run_def = read_def(args.results / "6_final.def")
        lef = read_lef(views / f"{design}.lef")
        sdcs = {mode: read_sdc(views / f"{design}_{mode}.sdc") for mode in ("func", "shift")}
        corners = args.corners.split()
        libraries = {corner: read_liberty(views / f"{design}_{corner}.lib") for corner in corners}
        for corner in corners:
            if (views / f"{design}_{corner}_shift.lib").exists():
                libraries[f"{corner}_shift"] = read_liberty(views / f"{design}_{corner}_shift.lib")
        reference, listed = None, []
        if args.reference_lef:
            reference = read_lef(args.reference_lef)
        if args.lef_differences:
            listed = [line.strip() for line in read_text(args.lef_differences).splitlines()
                      if line.strip() and not line.startswith("#")]
        timings = {}
        for path in args.timing:
            timing = read_port_timing(path)
            timings[timing[0]] = timing
        spef = read_spef(views / f"{design}.spef")
        gds = read_gds(views / f"{design}.gds")
        config_die = die_of_config(args.config)
        edges = planned_edges(args.names)
        for name in ("5_route.odb", "6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"):
            if not (args.results / name).is_file():
                raise Unreadable(f"{args.results / name}: no such file")
    except (Unreadable, OSError) as error:
        print(f"read_views: cannot read the views: {error}", file=sys.stderr)
        return 2

    check_abstract(report, lef, netlist, run_def, config_die, edges)
    if reference is not None:
        check_reference_lef(report, lef, reference, args.reference_lef, listed)
    check_constraints(report, sdcs, netlist)

    # Shift models come at every corner or at none, and every port timing report has its model
    shift_models = [model for model in libraries if model.endswith("_shift")]
    shift_timing = [model for model in timings if model.endswith("_shift")]
    if shift_models or shift_timing:
        report.section("Timing models of the shift mode")
        absent = [f"{design}_{corner}_shift.lib: not in the views" for corner in corners if f"{corner}_shift" not in libraries]
        report.check(not absent, f"shift models at {len(shift_models)} of {len(corners)} corners", absent)
    for model in timings:
        if model not in libraries:
            report.check(False, f"port timing of the block at the {model_title(model)}, but no model {design}_{model}.lib")

    for model, library in libraries.items():
        sdc = sdcs["shift" if model.endswith("_shift") else "func"]
        pins = check_liberty(report, model, library, netlist, sdc)
        if model not in timings:
            report.check(False, f"no port timing of the block at the {model_title(model)}")
        elif pins is not None:
            check_port_timing(report, model, library, pins, sdc, timings[model])
    check_one_run(report, views, design, netlist, run_def, spef, gds, args.results)

    report.lines += ["", f"read_views: {report.passed} checks passed, {report.failed} failed"]
    text = "\n".join(report.lines) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
