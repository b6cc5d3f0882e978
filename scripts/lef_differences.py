#!/usr/bin/env python3
"""Lists a derivative abstract's differences from its reference once each is one that the derivative allows."""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from read_views import Unreadable, edge_of, lef_differences, read_lef  # noqa: E402

HEADER_PREFIXES = ("header_in_", "header_out_")
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")


def um(dbu):
    return f"{dbu / 1000:.3f}"


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def span(low, high):
    return f"{um(low)} to {um(high)}"


# OUTLINE
def check_outline(lef, reference):
    faults = []
    for key in ("name", "class", "origin", "foreign"):
        if lef[key] != reference[key]:
            faults.append(f"outline: {key} {lef[key]}, reference {reference[key]}")
    if lef["size"][0] != reference["size"][0]:
        faults.append(f"outline: width {um(lef['size'][0])} um, reference {um(reference['size'][0])} um")
    return faults


# SIGNAL PINS
def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}


def single_shape(name, pin, which):
    if len(pin["rects"]) != 1:
        return None, f"pin {name}: {len(pin['rects'])} shapes in the {which}, one expected"
    return pin["rects"][0], None


def check_pin(name, pin, other, size, reference_size):
    """Faults of one signal pin against the reference, and the edge it sits on."""
    faults = []
    for key in ("direction", "use"):
        if pin[key] != other[key]:
            faults.append(f"pin {name}: {key} {pin[key]}, reference {other[key]}")
    shape, fault = single_shape(name, pin, "abstract")
    reference_shape, reference_fault = single_shape(name, other, "reference")
    if fault or reference_fault:
        return faults + [text for text in (fault, reference_fault) if text], None
    layer, rect = shape
    reference_layer, reference_rect = reference_shape
    edge, reference_edge = edge_of(rect, size), edge_of(reference_rect, reference_size)
    if layer != reference_layer:
        faults.append(f"pin {name}: layer {layer}, reference {reference_layer}")
    if edge != reference_edge:
        faults.append(f"pin {name}: {edge or 'no single'} edge, reference {reference_edge or 'no single'} edge")
        return faults, None

    x_same = rect[0] == reference_rect[0] and rect[2] == reference_rect[2]
    x_text = f"x {span(rect[0], rect[2])} um, reference {span(reference_rect[0], reference_rect[2])} um"
    if name.startswith(HEADER_PREFIXES):
        # North pins follow the top edge down by the height difference
        shift = size[1] - reference_size[1] if edge == "north" else 0
        if edge not in ("south", "north"):
            faults.append(f"pin {name}: header pin on the {edge or 'no single'} edge, south or north expected")
        if not x_same:
            faults.append(f"pin {name}: {x_text}")
        if (rect[1] - reference_rect[1], rect[3] - reference_rect[3]) != (shift, shift):
            faults.append(f"pin {name}: y {span(rect[1], rect[3])} um, reference {span(reference_rect[1], reference_rect[3])} um "
                          f"shifted by {um(shift)} um")
    elif edge in ("west", "east"):
        if not x_same:
            faults.append(f"pin {name}: {x_text}")
        if rect[3] - rect[1] != reference_rect[3] - reference_rect[1]:
            faults.append(f"pin {name}: {um(rect[3] - rect[1])} um high, reference {um(reference_rect[3] - reference_rect[1])} um")
    else:
        faults.append(f"pin {name}: {edge or 'no single'} edge and not a header pin, west or east expected")
    return faults, edge


def edge_order(pins, size):
    """Signal pins of each edge, west and east by y, south and north by x."""
    order = collections.defaultdict(list)
    for name, pin in pins.items():
        if len(pin["rects"]) != 1:
            continue
        rect = pin["rects"][0][1]
        edge = edge_of(rect, size)
        if edge in ("west", "east"):
            order[edge].append((rect[1], rect[3], name))
        elif edge in ("south", "north"):
            order[edge].append((rect[0], rect[2], name))
    return {edge: [name for _, _, name in sorted(entries)] for edge, entries in order.items()}


def check_order(lef, reference):
    faults = []
    order, reference_order = edge_order(signal_pins(lef), lef["size"]), edge_order(signal_pins(reference), reference["size"])
    for edge in EDGES:
        names, reference_names = order.get(edge, []), reference_order.get(edge, [])
        if names == reference_names:
            continue
        differing = [position for position in range(max(len(names), len(reference_names)))
                     if name_at(names, position) != name_at(reference_names, position)]
        first = differing[0]
        faults.append(f"order: {edge} edge has {len(names)} pins, reference {len(reference_names)}, "
                      f"{len(differing)} positions differ, first {first + 1} with "
                      f"{name_at(names, first)}, reference {name_at(reference_names, first)}")
    return faults


def name_at(names, position):
    return names[position] if position < len(names) else "none"


def check_signal_pins(lef, reference):
    faults, edges = [], {}
    pins, reference_pins = signal_pins(lef), signal_pins(reference)
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name}: not in the reference")
    for name in sorted(reference_pins):
        if name not in lef["pins"]:
            faults.append(f"pin {name}: in the reference only")
            continue
        pin_faults, edge = check_pin(name, lef["pins"][name], reference_pins[name], lef["size"], reference["size"])
        faults += pin_faults
        edges[name] = edge
    return faults + check_order(lef, reference), edges


# SUPPLY STRAPS
def check_supply(lef, reference):
    faults = []
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    reference_supply = {name: pin for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(supply) ^ set(reference_supply)):
        faults.append(f"supply {name}: {'in the reference only' if name in reference_supply else 'not in the reference'}")
    for name in sorted(set(supply) & set(reference_supply)):
        for key in ("direction", "use"):
            if supply[name][key] != reference_supply[name][key]:
                faults.append(f"supply {name}: {key} {supply[name][key]}, reference {reference_supply[name][key]}")
    return faults


# SUMMARY
def summary(lef, reference, differences, edges):
    pins, reference_pins = signal_pins(lef), signal_pins(reference)
    moved, counts = collections.Counter(), collections.Counter(edges.values())
    header_x = 0
    for name, edge in edges.items():
        rect, reference_rect = pins[name]["rects"][0][1], reference_pins[name]["rects"][0][1]
        if rect != reference_rect:
            moved[edge] += 1
        if name.startswith(HEADER_PREFIXES) and (rect[0], rect[2]) == (reference_rect[0], reference_rect[2]):
            header_x += 1
    headers = sum(1 for name in edges if name.startswith(HEADER_PREFIXES))
    straps = {name: len(pin["rects"]) for name, pin in sorted(lef["pins"].items()) if pin["use"] in SUPPLY_USES}
    lines = [f"outline: {counted(len(differences['outline']), 'line')}, height {um(lef['size'][1])} um, "
             f"reference {um(reference['size'][1])} um, width {um(lef['size'][0])} um"]
    lines += [f"{edge} edge: {counts[edge]} pins, {moved[edge]} moved" for edge in EDGES]
    lines.append(f"header pins: {header_x} of {headers} with the reference's x, "
                 f"north ones shifted by {um(lef['size'][1] - reference['size'][1])} um in y")
    lines.append(f"supply straps: {counted(len(differences['supply straps']), 'line')}, "
                 + ", ".join(f"{name} {count} straps" for name, count in straps.items()))
    lines.append(f"signal pins: {counted(len(differences['signal pins']), 'line')}")
    lines.append(f"listed: {counted(sum(len(group) for group in differences.values()), 'line')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the list of differences between a derivative's abstract and "
                                                 "its reference, after checking that each is allowed.")
    parser.add_argument("--lef", required=True, type=Path, help="abstract of the derivative")
    parser.add_argument("--reference", required=True, type=Path, help="abstract of the reference release")
    parser.add_argument("--out", required=True, type=Path, help="list of differences, one a line")
    parser.add_argument("--summary", type=Path, help="counts of the differences by kind")
    args = parser.parse_args()

    try:
        lef, reference = read_lef(args.lef), read_lef(args.reference)
    except Unreadable as error:
        print(f"lef_differences: cannot read the abstracts: {error}", file=sys.stderr)
        return 2

    faults = check_outline(lef, reference)
    pin_faults, edges = check_signal_pins(lef, reference)
    faults += pin_faults + check_supply(lef, reference)
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"lef_differences: {counted(len(faults), 'fault')}, no list written")
        return 1

    differences = lef_differences(lef, reference)
    lines = [line for group in differences.values() for line in group]
    args.out.write_text(f"# {args.lef} against {args.reference}\n" + "".join(f"{line}\n" for line in lines))
    counts = summary(lef, reference, differences, edges)
    if args.summary:
        args.summary.write_text("".join(f"{line}\n" for line in counts))
    print("\n".join(counts))
    print(f"lef_differences: {len(lines)} differences listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
