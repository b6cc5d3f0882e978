#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")

# Bus classes of the nets at the middle cross-section, by "driver -> unit fed", where the
# driver is the stem of the nearest register or port upstream; first match wins
CLASSES = [
    ("header bus", re.compile(r"header")),
    ("other", re.compile(r"^scan_|reset")),
    ("copy bus", re.compile(r"^u_migrate\.|-> u_migrate$|copy|\.cp_")),
    ("write bus", re.compile(r"^u_update_|^update_")),
    ("results", re.compile(r"^g_bank\[\]\.u_bank\.l5_|^u_merge\.|^result")),
    ("key broadcast", re.compile(r"^u_bcast\.|^u_select\.|^u_lookup_in\.|^lookup")),
    ("unresolved", re.compile(r"^\((deep logic|constant|no driver)\)")),
]


class Unreadable(Exception):
    pass


def read_lef(tech_lef, macro_lef, macro):
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", tech_lef.read_text(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if kind and kind.group(1) == "ROUTING":
            layers[name] = (direction.group(1) if direction else None, float(pitch.group(1)) if pitch else None)
    if not layers:
        raise Unreadable(f"{tech_lef}: no routing layers")
    size = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro_lef.read_text(), re.M | re.S)
    if not size:
        raise Unreadable(f"{macro_lef}: no SIZE of {macro}")
    return layers, (float(size.group(1)), float(size.group(2)))


def read_outputs(lefs):
    outputs = {}
    for lef in lefs:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef.read_text(), re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*PIN\s+(\S+)\s*$\s*DIRECTION\s+OUTPUT", body, re.M))
    return outputs


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\s*$", text, re.M)
    if not start or not end:
        raise Unreadable(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path, macro, macro_size, layers):
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]

    # Macro rows
    width, height = (round(value * dbu) for value in macro_size)
    boxes = []
    for found in re.finditer(rf"^\s*-\s+\S+\s+{re.escape(macro)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section(text, "COMPONENTS"), re.M):
        x, y = int(found.group(1)), int(found.group(2))
        dx, dy = (height, width) if found.group(3) in ROTATED else (width, height)
        boxes.append((x, y, x + dx, y + dy))
    if not boxes:
        raise Unreadable(f"no {macro} in COMPONENTS")
    bottoms = sorted({box[1] for box in boxes})
    if len(bottoms) != 2:
        raise Unreadable(f"{macro} instances stand at {len(bottoms)} heights, not in two rows")
    spine = (max(box[3] for box in boxes if box[1] == bottoms[0]), bottoms[1])
    if spine[1] <= spine[0]:
        raise Unreadable("the macro rows overlap")

    # Horizontal tracks: each TRACKS Y statement of a layer adds its lines
    tracks = defaultdict(set)
    density = defaultdict(float)
    for start, count, step, layer in re.findall(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M):
        start, count, step = int(start), int(count), int(step)
        lines = {start + k * step for k in range(count)}
        if not lines - tracks[layer]:
            continue
        tracks[layer] |= lines
        density[layer] += dbu / step

    masters = {inst.replace("\\", ""): master for inst, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M)}
    nets = read_nets(section(text, "NETS"), layers)
    return dbu, die, boxes, spine, tracks, density, masters, nets


def read_nets(text, layers):
    nets = []
    for block in re.split(r"^\s*-\s+", text, flags=re.M)[1:]:
        block = block.rstrip().rstrip(";")
        name = block.split(None, 1)[0].replace("\\", "")
        head = re.split(r"\+", block, 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\+\s+USE\s+(\S+)", block)
        use = use.group(1) if use else "SIGNAL"
        wires = []
        for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", block)[1:]:
            statement = re.split(r"\+\s+(?!MASK)", statement)[0].strip()
            layer, rest = statement.split(None, 1) if " " in statement else (statement, "")
            if layer not in layers:
                raise Unreadable(f"net {name}: unknown layer {layer}")
            rest = re.sub(r"^(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s*", "", rest)
            previous = None
            after_point = False
            position = 0
            while position < len(rest):
                if rest[position].isspace():
                    position += 1
                    continue
                point = POINT.match(rest, position)
                if point:
                    if previous is not None and not after_point:
                        raise Unreadable(f"net {name}: a wire point after a via or patch on {layer}")
                    x = previous[0] if point.group(1) == "*" else int(point.group(1))
                    y = previous[1] if point.group(2) == "*" else int(point.group(2))
                    if previous is not None:
                        wires.append((layer, previous, (x, y)))
                    previous = (x, y)
                    after_point = True
                    position = point.end()
                    continue
                token = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|MASK\s+\d+|VIRTUAL|[A-Za-z_]\w*(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?")
                found = token.match(rest, position)
                if not found or previous is None:
                    raise Unreadable(f"net {name}: cannot read '{rest[position:position + 40]}'")
                if not found.group(0).startswith("MASK"):
                    after_point = False
                position = found.end()
        nets.append((name, use, wires, pins))
    if not nets:
        raise Unreadable("no nets")
    return nets


def stem(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


class Netlist:
    """Drivers and loads of each net, from the DEF connections and the LEF pin directions"""

    def __init__(self, nets, masters, outputs):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for index, (name, use, wires, pins) in enumerate(nets):
            if use not in ("SIGNAL", "CLOCK"):
                continue
            for inst, pin in pins:
                if inst == "PIN":
                    if index in self.driver:
                        self.loads[index].append(("port", pin))
                    else:
                        self.driver[index] = ("port", pin)
                    continue
                master = masters.get(inst)
                if master not in outputs:
                    raise Unreadable(f"net {name}: no LEF for {inst} ({master})")
                if pin in outputs[master]:
                    self.driver[index] = ("cell", inst)
                    self.outputs[inst].append(index)
                else:
                    self.loads[index].append(("cell", inst))
                    self.inputs[inst].append(index)

    # Stems of the nearest registers or ports upstream, through unnamed gates and buffers
    def sources(self, net, depth=4, seen=None):
        seen = seen if seen is not None else {net}
        kind, name = self.driver.get(net, ("none", "(no driver)"))
        if kind != "cell" or "." in name:
            return Counter({stem(name): 1})
        if not depth:
            return Counter({"(deep logic)": 1})
        found = Counter()
        for upstream in self.inputs[name]:
            if upstream not in seen:
                seen.add(upstream)
                found += self.sources(upstream, depth - 1, seen)
        return found or Counter({"(constant)": 1})

    # Units of the nearest registers or ports downstream
    def sinks(self, net, depth=4, seen=None):
        seen = seen if seen is not None else {net}
        found = Counter()
        for kind, name in self.loads[net]:
            if kind == "port":
                found["(port)"] += 1
            elif "." in name:
                found[stem(name).split(".")[0]] += 1
            elif depth:
                for downstream in self.outputs[name]:
                    if downstream not in seen:
                        seen.add(downstream)
                        found += self.sinks(downstream, depth - 1, seen)
        return found or Counter({"(none)": 1})


def bus_class(name):
    for label, pattern in CLASSES:
        if pattern.search(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Horizontal signal wires across the spine between the two macro rows")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("tech_lef", type=Path)
    parser.add_argument("macro_lef", type=Path)
    parser.add_argument("--cell-lefs", nargs="+", type=Path, required=True, help="standard-cell LEFs, for pin directions")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--step", type=float, default=5.0, help="um between cross-sections")
    parser.add_argument("--heights", nargs="+", type=float, default=[39.0, 36.0, 33.0], help="spine heights to price, um")
    parser.add_argument("--middle", type=float, default=104.5, help="x of the cross-section split by net group, um")
    parser.add_argument("--groups", type=int, default=20, help="net groups listed at the middle")
    parser.add_argument("--label", help="layout name for the first line")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file, arguments.tech_lef, arguments.macro_lef] + arguments.cell_lefs:
            if not path.is_file():
                raise Unreadable(f"no file {path}")
        layers, macro_size = read_lef(arguments.tech_lef, arguments.macro_lef, arguments.macro)
        for layer in arguments.layers:
            if layers.get(layer, (None,))[0] != "HORIZONTAL":
                raise Unreadable(f"{layer} is no horizontal routing layer of {arguments.tech_lef}")
        dbu, die, boxes, spine, tracks, density, masters, nets = read_def(arguments.def_file, arguments.macro, macro_size, layers)
        netlist = Netlist(nets, masters, read_outputs(arguments.cell_lefs + [arguments.macro_lef]))
    except Unreadable as error:
        sys.exit(f"spine wires: {arguments.def_file}: {error}")

    low, high = spine
    height = (high - low) / dbu
    for layer in arguments.layers:
        if not tracks[layer]:
            sys.exit(f"spine wires: {arguments.def_file}: no TRACKS Y for {layer}")

    # Horizontal wires of signal and clock nets within the spine
    spans = []
    for index, (name, use, wires, pins) in enumerate(nets):
        if use not in ("SIGNAL", "CLOCK"):
            continue
        for layer, (x1, y1), (x2, y2) in wires:
            if layer in arguments.layers and y1 == y2 and x1 != x2 and low <= y1 <= high:
                spans.append((layer, min(x1, x2), max(x1, x2), index, use == "CLOCK"))
    if not spans:
        sys.exit(f"spine wires: {arguments.def_file}: no horizontal wire in the spine")

    # A wire crosses x where it starts at or before x and ends after it.
    step = round(arguments.step * dbu)
    sections = list(range(step, die[2], step))
    crossings = {x: Counter() for x in sections}
    for layer, x1, x2, index, clock in spans:
        for x in sections[max(0, -(-x1 // step) - 1):]:
            if x >= x2:
                break
            if x >= x1:
                crossings[x][layer] += 1
                if clock:
                    crossings[x]["clock"] += 1
    for x in sections:
        crossings[x]["total"] = sum(crossings[x][layer] for layer in arguments.layers)

    track_count = {layer: sum(1 for y in tracks[layer] if low <= y <= high) for layer in arguments.layers}
    pitch = {layer: 1.0 / density[layer] for layer in arguments.layers}
    priced = [height] + arguments.heights
    priced_tracks = {h: {layer: math.floor(h / pitch[layer] + 1e-9) for layer in arguments.layers} for h in priced}
    priced_tracks[height] = dict(track_count)
    for h in priced:
        priced_tracks[h]["total"] = sum(priced_tracks[h][layer] for layer in arguments.layers)

    columns = arguments.layers + ["total"]
    busiest = {column: max(sections, key=lambda x: (crossings[x][column], -x)) for column in columns}

    print(f"spine wires of {arguments.label or arguments.def_file}")
    print(f"spine: y {low / dbu:.3f}-{high / dbu:.3f} um, {height:.3f} um, between the {arguments.macro} rows "
          f"({len(boxes)} macros, {macro_size[0]:.3f} x {macro_size[1]:.3f} um)")
    print(f"horizontal signal wires (clock nets included) of {', '.join(arguments.layers)} crossing x every {arguments.step:g} um "
          f"with y in the spine; {len(spans)} wire pieces from {len({span[3] for span in spans})} nets")
    print("tracks: TRACKS Y lines within the spine; other heights at floor(height / pitch), pitch from the TRACKS statements")
    print()
    print(f"{'layer':<6} {'pitch um':>8} " + " ".join(f"{f'{h:.2f} um':>9}" for h in priced)
          + f" {'busiest':>8} {'at x':>6} " + " ".join(f"{f'use@{h:g}':>8}" for h in priced))
    for column in columns:
        most = crossings[busiest[column]][column]
        shown_pitch = f"{pitch[column]:.4f}" if column in pitch else ""
        print(f"{column:<6} {shown_pitch:>8} " + " ".join(f"{priced_tracks[h][column]:>9}" for h in priced)
              + f" {most:>8} {busiest[column] / dbu:>6g} "
              + " ".join(f"{100.0 * most / priced_tracks[h][column]:>7.1f}%" for h in priced))
    print()
    print(f"{'x um':>6} " + " ".join(f"{column:>6}" for column in columns) + f" {'clock':>6}")
    for x in sections:
        print(f"{x / dbu:>6g} " + " ".join(f"{crossings[x][column]:>6}" for column in columns) + f" {crossings[x]['clock']:>6}")

    # Net groups at the middle: each net by the register or port that drives it, through
    # unnamed gates and buffers, and by the unit that it feeds
    middle = round(arguments.middle * dbu)
    groups = defaultdict(Counter)
    group_nets = defaultdict(set)
    for layer, x1, x2, index, clock in spans:
        if x1 <= middle < x2:
            if clock:
                key = "(clock nets)"
            else:
                source = netlist.sources(index).most_common(1)[0][0]
                sink = netlist.sinks(index).most_common(1)[0][0]
                key = f"{source} -> {sink}"
            groups[key][layer] += 1
            groups[key]["total"] += 1
            group_nets[key].add(index)
    if not groups:
        sys.exit(f"spine wires: {arguments.def_file}: no wire crosses x = {arguments.middle:g} um")
    classes = Counter()
    class_nets = defaultdict(set)
    for key, counts in groups.items():
        label = "clock" if key == "(clock nets)" else bus_class(key)
        classes[label] += counts["total"]
        class_nets[label] |= group_nets[key]
    total = sum(counts["total"] for counts in groups.values())
    print()
    print(f"wires crossing x = {arguments.middle:g} um by class of the driving register or port ({total} wires)")
    for label, count in classes.most_common():
        print(f"  {label:<18} {count:>5} {100.0 * count / total:>5.1f}%  {len(class_nets[label]):>5} nets")
    print()
    print(f"by driving register or port stem (bit indices folded) and unit fed, {min(arguments.groups, len(groups))} largest of {len(groups)}:")
    print(f"  {'driver -> unit fed':<50} {'class':<13} {'nets':>5} " + " ".join(f"{column:>5}" for column in columns))
    for key, counts in sorted(groups.items(), key=lambda item: (-item[1]["total"], item[0]))[:arguments.groups]:
        label = "clock" if key == "(clock nets)" else bus_class(key)
        print(f"  {key[:50]:<50} {label:<13} {len(group_nets[key]):>5} " + " ".join(f"{counts[column]:>5}" for column in columns))

if __name__ == "__main__":
    main()
