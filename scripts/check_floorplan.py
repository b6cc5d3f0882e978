#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # OpenROAD's reader gives DEF, LEF and connectivity, so the script runs inside its Python
    try:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    except OSError as error:
        sys.exit(f"check_floorplan: cannot run: openroad -python is not available ({error})")

# TARGETS
ASPECT = 1.4                 # die width over height
ASPECT_TOLERANCE = 0.01      # relative
UTILIZATION = 52.0           # percent of the core, standard cells and macros
UTILIZATION_TOLERANCE = 2.0  # points
MACRO = "fakeram_256x64"
BANKS = 8
BANKS_PER_ROW = 4            # banks 0 to 3 south, 4 to 7 north
ORIENTATION = {"south": {"hi": "MY", "lo": "R0"}, "north": {"hi": "R180", "lo": "MX"}}  # pin tops face the spine
HALVES = ("hi", "lo")
CHANNEL_UM = (16.5, 17.5)    # between the hi and lo macro of one bank
SPINE_UM = (50.0, 60.0)      # between the south and north macro rows
BACK_GAP_UM = 2.0            # between neighbouring pairs, back to back, a 1 um halo on each
HALO_UM = 1.0
SPARE_PREFIX = "spare_"      # spare gates and their ties for metal-only ECOs
TOP_LAYER = "M7"
CHAINS = 8
RING_CHAIN = 7               # the other chains shift on clk

PIN_SIDES = [
    (r"lookup\d*_", "west"), (r"result\d*_", "west"),
    (r"update_", "east"), (r"ring_", "east"), (r"(clk|rst_n)$", "east"), (r"scan_", "east"),
    (r"header_in", "south"), (r"header_out", "north"),
]

SETTINGS = ["PLATFORM", "PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MAX_ROUTING_LAYER", "CORE_UTILIZATION",
            "CORE_ASPECT_RATIO", "DIE_AREA", "MACRO_ROWS_HALO_X", "MACRO_PLACE_HALO"]


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, expected, pending=None):
        self.expected = set(expected)
        self.failed = []
        self.missed = []
        self.expected_seen = set()
        self.pending = pending or {}

    def item(self, name, passed, text, reason=None, figure=None):
        if not passed and reason and reason in self.expected:
            self.expected_seen.add(reason)
            print(f"XFAIL {name}: {text} (expected: {reason})")
            return
        # A miss of a target stands as a listed miss only while its pending row gives the measured figure
        row = self.pending.get(name)
        if not passed and row is not None and figure and figure in row:
            self.missed.append(name)
            print(f"MISS {name}: {text} (listed: {row})")
            return
        if row is not None:
            needed = "be removed, as the target is met" if passed else (f"give the measured {figure}" if figure else "go, as this item is never listed")
            text += f"; its pending row must {needed}: {row}"
            passed = False
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)

    def finish(self):
        for reason in sorted(self.expected - self.expected_seen):
            print(f"FAIL expect: {reason} was expected and did not occur (drop --expect {reason})")
            self.failed.append(reason)
        for name in sorted(set(self.pending) - set(self.missed) - set(self.failed)):
            print(f"FAIL {name}: a pending row names an item that this check does not judge")
            self.failed.append(name)
        verdict = "FAIL" if self.failed else "LISTED MISS" if self.missed else "PASS"
        line = f"check_floorplan: {verdict}" + (f", {len(self.failed)} items: {', '.join(self.failed)}" if self.failed else "")
        if self.missed:
            line += f"; {len(self.missed)} targets missed and listed in the pending list: {', '.join(self.missed)}"
        print(line)
        return 1 if self.failed else 0


def pending_rows(path, name):
    """Rows NAME:ITEM of a pending list, by item."""
    if not path.is_file():
        raise CannotRun(f"no pending list {path}")
    rows = {}
    for line in path.read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":")
        if len(parts) == 2 and parts[0] == name:
            rows[parts[1]] = reason.strip()
    return rows


# FLOW SETTINGS
def make_values(files, names):
    """Variables as make sees them after reading the files in order."""
    printer = "show:\n\t@:" + "".join(f"$(info {name}=$({name}))" for name in names) + "\n"
    command = ["make", "-s", "--no-print-directory"] + [word for path in files for word in ("-f", str(path))] + ["-f", "-", "show"]
    result = subprocess.run(command, input=printer, capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"make could not read {' '.join(map(str, files))}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def settings(config):
    if not config.is_file():
        raise CannotRun(f"no settings file {config}")
    values = make_values([config], SETTINGS)
    platform = Path(values.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms" / values.get("PLATFORM", ""))

    # The flow reads the platform's settings after the design's, so its defaults apply where the design sets nothing
    if not (platform / "config.mk").is_file():
        raise CannotRun(f"no platform settings at {platform}/config.mk (build the platform copy first)")
    return make_values([config, platform / "config.mk"], SETTINGS)


def lef_files(values):
    files = [values.get("TECH_LEF", ""), values.get("SC_LEF", "")] + values.get("ADDITIONAL_LEFS", "").split()
    files = [Path(name) for name in files if name]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 2 or missing:
        raise CannotRun(f"LEF files missing: {', '.join(missing) or 'TECH_LEF or SC_LEF is not set'}")
    return files


# DATABASE
def load(lefs, def_path):
    if not def_path.is_file():
        raise CannotRun(f"no DEF {def_path}")
    database = odb.dbDatabase.create()
    for lef in lefs:
        if not lef.is_file():
            raise CannotRun(f"no LEF {lef}")
        odb.read_lef(database, str(lef))
    if database.getTech() is None or not database.getLibs():
        raise CannotRun(f"the LEF files gave no technology or no cells: {', '.join(map(str, lefs))}")
    if not odb.read_def(database.getTech(), str(def_path)) or not database.getChip():
        raise CannotRun(f"could not read {def_path}")
    block = database.getChip().getBlock()
    if not block.getInsts():
        raise CannotRun(f"{def_path} holds no instances")
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def bank_of(name):
    """Bank number and half from an instance path such as g_bank[3].u_bank.u_sram.u_lo."""
    name = name.replace("\\", "").rstrip()
    numbers = re.findall(r"bank[\[_]?(\d+)", name)
    half = name[-2:]
    return (int(numbers[-1]), half) if numbers and half in HALVES else None


def row_of(bank):
    return "south" if bank < BANKS_PER_ROW else "north"


# OUTLINE AND UTILIZATION
def check_outline(report, block, values, aspect):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    ratio = width / height
    text = f"die {width:.2f} x {height:.2f} um, width/height {ratio:.4f} (target {aspect:g} within {ASPECT_TOLERANCE:.0%})"
    passed = abs(ratio / aspect - 1) <= ASPECT_TOLERANCE
    if values.get("CORE_ASPECT_RATIO") and not values.get("DIE_AREA"):
        setting = 1 / float(values["CORE_ASPECT_RATIO"])
        passed &= abs(setting / aspect - 1) <= ASPECT_TOLERANCE
        text += f"; CORE_ASPECT_RATIO gives width/height {setting:.4f}"
    report.item("outline", passed, text, figure=f"{ratio:.3f}")


def check_utilization(report, block, values, stage, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    skipped = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
    cells = macros = spares = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in skipped or kind.startswith("ENDCAP"):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if inst.getName().startswith(SPARE_PREFIX):
            spares += area
        elif master.isBlock():
            macros += area
        else:
            cells += area
    percent = 100 * (cells + macros) / core_area
    text = (f"{percent:.1f}% at {stage}: standard cells {cells:.0f} um2 (taps, fill and decap left out) and macros "
            f"{macros:.0f} um2 over the core's {core_area:.0f} um2 (target {target:g} within {UTILIZATION_TOLERANCE:g} points)")
    if spares:
        text += f"; spare cells ({spares:.0f} um2) left out as well"
    passed = abs(percent - target) <= UTILIZATION_TOLERANCE
    if values.get("CORE_UTILIZATION") and not values.get("DIE_AREA"):
        passed &= abs(float(values["CORE_UTILIZATION"]) - target) <= UTILIZATION_TOLERANCE
        text += f"; CORE_UTILIZATION = {values['CORE_UTILIZATION']}"
    report.item("utilization", passed, text, figure=f"{percent:.1f}%")


# MACROS
def find_banks(report, block):
    banks, strays = {}, []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        key = bank_of(inst.getName()) if inst.getMaster().getName() == MACRO else None
        if key is None or key in banks or key[0] >= BANKS:
            strays.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        else:
            banks[key] = inst
    wanted = {(bank, half) for bank in range(BANKS) for half in HALVES}
    missing = sorted(f"bank {bank} {half}" for bank, half in wanted - banks.keys())
    passed = not strays and not missing
    text = f"{len(banks)} {MACRO} macros in {len({bank for bank, _ in banks})} banks"
    if strays:
        text += f"; not a bank half of {MACRO}: {', '.join(sorted(strays)[:4])}"
    if missing:
        text += f"; missing: {', '.join(missing[:4])}"
    report.item("macros", passed, text)
    return banks if passed else None


def check_orientation(report, banks):
    wrong = [f"{inst.getName()} is {inst.getOrient()}, wanted {ORIENTATION[row_of(bank)][half]}"
             for (bank, half), inst in sorted(banks.items()) if inst.getOrient() != ORIENTATION[row_of(bank)][half] or not inst.isPlaced()]
    wanted = "; ".join(f"{row} row hi {table['hi']} and lo {table['lo']}" for row, table in ORIENTATION.items())
    report.item("macro_orientation", not wrong, "; ".join(wrong[:4]) or wanted)


def check_macro_rows(report, block, banks, spine_um):
    problems, rows = [], {}
    for name, numbers in (("south", range(BANKS_PER_ROW)), ("north", range(BANKS_PER_ROW, BANKS))):
        members = [banks[bank, half] for bank in numbers for half in HALVES]
        bottoms = {round(microns(block, inst.getBBox().yMin()), 3) for inst in members}
        if len(bottoms) != 1:
            problems.append(f"{name} row macros stand at y = {', '.join(map(str, sorted(bottoms)))}")
        rows[name] = members

        # West to east: hi, channel, lo, then the next pair back to back
        for bank in numbers:
            if banks[bank, "hi"].getBBox().xMax() > banks[bank, "lo"].getBBox().xMin():
                problems.append(f"bank {bank}: hi is not west of lo")
        members.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(members[1::2], members[2::2]):
            gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
            if gap < 0 or gap > BACK_GAP_UM + 0.005:
                problems.append(f"{west.getName()} and {east.getName()} stand {gap:.2f} um apart (0 to {BACK_GAP_UM:g})")

    south_top = max(inst.getBBox().yMax() for inst in rows["south"])
    north_bottom = min(inst.getBBox().yMin() for inst in rows["north"])
    report.item("macro_rows", not problems, "; ".join(problems[:4]) or
                f"banks 0 to {BANKS_PER_ROW - 1} south and {BANKS_PER_ROW} to {BANKS - 1} north, pairs back to back")

    spine = microns(block, north_bottom - south_top)
    report.item("spine", spine_um[0] <= spine <= spine_um[1], f"{spine:.2f} um between the macro rows ({spine_um[0]:g} to {spine_um[1]:g})")

    widths = {bank: microns(block, banks[bank, "lo"].getBBox().xMin() - banks[bank, "hi"].getBBox().xMax()) for bank in range(BANKS)}
    wrong = [f"bank {bank} {width:.2f} um" for bank, width in widths.items() if not CHANNEL_UM[0] <= width <= CHANNEL_UM[1]]
    report.item("channels", not wrong, ("; ".join(wrong) or f"{min(widths.values()):.2f} to {max(widths.values()):.2f} um")
                + f" ({CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g})")


def check_halos(report, block, banks, values):
    problems = []
    limit = HALO_UM * block.getDbUnitsPerMicron()
    for inst in banks.values():
        halo = inst.getHalo()
        if halo and max(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > limit:
            problems.append(f"{inst.getName()} has a halo above {HALO_UM:g} um")

    # Rows in each channel must reach within a halo and a site of both macros
    rows = [row.getBBox() for row in block.getRows()]
    site = max((row.getSite().getWidth() for row in block.getRows()), default=0)
    checked, caps = 0, set()
    for bank in range(BANKS):
        west, east = banks[bank, "hi"].getBBox(), banks[bank, "lo"].getBBox()
        bottom, top = max(west.yMin(), east.yMin()), min(west.yMax(), east.yMax())
        inside = [box for box in rows if box.yMin() >= bottom and box.yMax() <= top
                  and box.xMax() > west.xMax() and box.xMin() < east.xMin()]
        heights = {box.yMin() for box in inside}
        wanted = (top - bottom) // max((box.dy() for box in rows), default=1) - 1
        if len(heights) < wanted:
            problems.append(f"bank {bank}: {len(heights)} rows in the channel, at least {wanted} expected")
        for box in inside:
            checked += 1
            west_gap, east_gap = box.xMin() - west.xMax(), east.xMin() - box.xMax()
            if max(west_gap, east_gap) > limit + site:
                problems.append(f"bank {bank}: a row at y {microns(block, box.yMin()):.3f} keeps "
                                f"{microns(block, west_gap):.3f} and {microns(block, east_gap):.3f} um from the macros")
                break

        # A partial blockage only caps the density, so it keeps nothing out
        for blockage in block.getBlockages():
            area = blockage.getBBox()
            overlap = min(area.xMax(), east.xMin()) - max(area.xMin(), west.xMax())
            if overlap <= 0 or area.yMin() >= top or area.yMax() <= bottom:
                continue
            if 0 < blockage.getMaxDensity() < 100 and not blockage.isSoft():
                caps.add(f"{blockage.getMaxDensity():g}%")
            elif overlap > limit:
                kind = "soft" if blockage.isSoft() else "hard"
                problems.append(f"bank {bank}: a {kind} placement blockage covers {microns(block, overlap):.2f} um of the channel")

    text = "; ".join(problems[:4]) or f"halos and row keep-outs in the channels at most {HALO_UM:g} um ({checked} row segments)"
    if caps:
        text += f"; channel density capped at {', '.join(sorted(caps))} by partial blockages"
    settings_text = ", ".join(f"{name} = {values[name]}" for name in ("MACRO_ROWS_HALO_X", "MACRO_PLACE_HALO") if values.get(name))
    report.item("halos", not problems, text + (f"; the DEF decides, the settings give {settings_text}" if settings_text else ""))


# PINS AND LAYERS
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")


def side_of(block, box):
    die = block.getDieArea()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def check_pins(report, block):
    wrong, unplaced, unknown, count = [], [], [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            unknown.append(name)
            continue
        pins = bterm.getBPins()
        if not pins or not any(pin.getPlacementStatus() in PLACED for pin in pins):
            unplaced.append(name)
            continue
        count += 1
        side = side_of(block, bterm.getBBox())
        if side != wanted:
            wrong.append(f"{name} on the {side} edge (wanted {wanted})")
    problems = wrong[:4] + [f"unplaced: {', '.join(unplaced[:4])}"] * bool(unplaced) + [f"no side assigned: {', '.join(unknown[:4])}"] * bool(unknown)
    report.item("pin_sides", not problems and count > 0, "; ".join(problems) or f"{count} signal pins on their edges")


def pin_places(block):
    """Edge, position along it, layers and x span in microns of every placed signal pin."""
    places = {}
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND") or not any(pin.getPlacementStatus() in PLACED for pin in pins):
            continue
        box = bterm.getBBox()
        side = side_of(block, box)
        along = box.yMin() + box.yMax() if side in ("west", "east") else box.xMin() + box.xMax()
        layers = sorted({shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes() if shape.getTechLayer()})
        places[bterm.getName()] = {"side": side, "along": microns(block, along / 2), "layers": layers,
                                   "x": (microns(block, box.xMin()), microns(block, box.xMax()))}
    return places


def edge_orders(places):
    """Pin names per edge, west and east from south to north, south and north from west to east."""
    orders = {}
    for name, place in sorted(places.items(), key=lambda item: (item[1]["along"], item[0])):
        orders.setdefault(place["side"], []).append(name)
    return orders


def check_pin_reference(report, block, reference, reference_name):
    placed, wanted = pin_places(block), pin_places(reference)

    # Header bus pins at the reference's x, layer and edge
    problems, count = [], 0
    headers = sorted(name for name in wanted.keys() | placed.keys() if re.match(r"header_(in|out)_", name))
    for name in headers:
        if name not in placed or name not in wanted:
            problems.append(f"{name} is {'not placed' if name in wanted else 'not in the reference'}")
            continue
        count += 1
        here, there = placed[name], wanted[name]
        if here["side"] != there["side"]:
            problems.append(f"{name} on the {here['side']} edge (reference {there['side']})")
        if here["layers"] != there["layers"]:
            problems.append(f"{name} on {', '.join(here['layers'])} (reference {', '.join(there['layers'])})")
        if any(abs(mine - theirs) > 1e-6 for mine, theirs in zip(here["x"], there["x"])):
            problems.append(f"{name} at x {here['x'][0]:.3f} to {here['x'][1]:.3f} um "
                            f"(reference {there['x'][0]:.3f} to {there['x'][1]:.3f})")
    report.item("header_pins", not problems and count > 0, "; ".join(problems[:4]) or
                f"{count} header pins at the x, layer and edge of {reference_name}")

    # Every signal pin on the reference's edge, in the reference's order along it
    problems = []
    missing, extra = sorted(wanted.keys() - placed.keys()), sorted(placed.keys() - wanted.keys())
    if missing:
        problems.append(f"not placed: {', '.join(missing[:4])}")
    if extra:
        problems.append(f"not in the reference: {', '.join(extra[:4])}")
    common = {name: place for name, place in placed.items() if name in wanted}
    moved = sorted(name for name, place in common.items() if place["side"] != wanted[name]["side"])
    problems += [f"{name} on the {placed[name]['side']} edge (reference {wanted[name]['side']})" for name in moved[:4]]
    orders = edge_orders({name: place for name, place in common.items() if name not in moved})
    reference_orders = edge_orders({name: wanted[name] for name in common if name not in moved})
    for side in ("west", "east", "south", "north"):
        mine, theirs = orders.get(side, []), reference_orders.get(side, [])
        if mine != theirs:
            index = next(index for index, (one, other) in enumerate(zip(mine, theirs)) if one != other)
            problems.append(f"{side} edge: pin {index + 1} of {len(mine)} is {mine[index]} (reference {theirs[index]})")
    counts = ", ".join(f"{len(reference_orders.get(side, []))} {side}" for side in ("west", "east", "south", "north"))
    report.item("pin_order", not problems and bool(common), "; ".join(problems[:4]) or
                f"{len(common)} signal pins on the edges and in the order of {reference_name} ({counts})")


def check_layers(report, block, values):
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_LAYER)
    setting = values.get("MAX_ROUTING_LAYER")
    problems = [] if setting == TOP_LAYER else [f"MAX_ROUTING_LAYER is {setting or 'unset'}"]
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    high.add(f"{bterm.getName()} on {layer.getName()}")
    if high:
        problems.append(f"signal pins above {TOP_LAYER}: {', '.join(sorted(high)[:4])}")
    report.item("routing_layers", not problems, "; ".join(problems) or f"MAX_ROUTING_LAYER = {TOP_LAYER}, no signal pin above it")


# SCAN CHAINS
def is_scan_flop(master):
    names = {term.getName() for term in master.getMTerms()}
    return {"SI", "SE"} <= names and master.isSequential()


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def scan_loads(net):
    """Scan inputs and output ports that the net reaches through buffers and inverters."""
    flops, ports, seen, stack = [], [], set(), [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif is_repeater(inst.getMaster()) and output_net(inst):
                stack.append(output_net(inst))
    return flops, ports


def clock_root(inst):
    """The port that clocks a register, back through buffers, inverters and clock gates."""
    iterm = next((iterm for iterm in inst.getITerms() if iterm.isClocked()), None)
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        source = driver.getInst()
        clock_in = next((iterm for iterm in source.getITerms() if iterm.isInputSignal() and
                         (iterm.getMTerm().getName() in ("A", "CLK") or iterm.isClocked())), None)
        if not (is_repeater(source.getMaster()) or source.getMaster().getName().startswith("ICG")) or clock_in is None:
            return None
        net = clock_in.getNet()
    return None


def check_chains(report, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    heads = {}
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or block.findBTerm(f"scan_out[{index}]") is None:
            report.item("scan_chains", False, f"scan_in[{index}] or scan_out[{index}] is not a port")
            return
        heads[index] = bterm.getNet()

    stitched = {index: net for index, net in heads.items() if net is not None and scan_loads(net)[0]}
    if not stitched:
        report.item("scan_chains", False, f"not stitched: no scan input reaches a scan flop ({len(flops)} scan flops)", "not_stitched")
        return

    problems, lengths, on_chain = [], {}, set()
    for index in range(CHAINS):
        net, length, clocks = heads[index], 0, set()
        while True:
            if net is None:
                problems.append(f"chain {index} stops after {length} flops")
                break
            next_flops, ports = scan_loads(net)
            outputs = [port for port in ports if port.startswith("scan_out")]
            if len(next_flops) == 1 and not outputs:
                flop = next_flops[0]
                if flop.getName() in on_chain:
                    problems.append(f"chain {index} meets {flop.getName()} a second time")
                    break
                on_chain.add(flop.getName())
                clocks.add(clock_root(flop))
                length += 1
                net = output_net(flop)
            elif not next_flops and outputs == [f"scan_out[{index}]"]:
                lengths[index] = length
                break
            else:
                problems.append(f"chain {index} after {length} flops reaches {len(next_flops)} scan inputs and {outputs or 'no scan output'}")
                break
        wanted = "ring_clk" if index == RING_CHAIN else "clk"
        if index in lengths and clocks != {wanted}:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))} (wanted {wanted})")
    if len(on_chain) != len(flops):
        problems.append(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")
    text = "; ".join(problems[:4]) or f"{CHAINS} chains, lengths {', '.join(str(lengths[index]) for index in range(CHAINS))}"
    report.item("scan_chains", not problems and len(lengths) == CHAINS, text)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", type=Path, help="DEF after the floorplan, for the utilization (default: --def)")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"), help="the flow's settings")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the settings' own)")
    parser.add_argument("--expect", action="append", default=[], choices=["not_stitched"], help="a failure that this stage expects")
    parser.add_argument("--aspect", type=float, default=ASPECT, help=f"die width over height (default {ASPECT})")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help=f"percent of the core (default {UTILIZATION:g})")
    parser.add_argument("--spine-um", type=float, nargs=2, default=SPINE_UM, metavar=("LOW", "HIGH"),
                        help=f"space between the macro rows (default {SPINE_UM[0]:g} {SPINE_UM[1]:g})")
    parser.add_argument("--header-pins-like", type=Path, metavar="DEF",
                        help="DEF whose header pin x, layers and edges, and whose pin order, the placed DEF must keep")
    parser.add_argument("--pending", type=Path, metavar="FILE",
                        help="pending list whose rows NAME:ITEM list a missed target with its measured figure")
    parser.add_argument("--pending-name", default="floorplan-check", metavar="NAME", help="name of this check in the pending rows")
    arguments = parser.parse_args()

    try:
        report = Report(arguments.expect, pending_rows(arguments.pending, arguments.pending_name) if arguments.pending else None)
        values = settings(arguments.config)
        lefs = arguments.lef or lef_files(values)
        _, block = load(lefs, arguments.def_path)
        check_outline(report, block, values, arguments.aspect)
        if arguments.floorplan_def:
            _, floorplan = load(lefs, arguments.floorplan_def)
            check_utilization(report, floorplan, values, f"the floorplan ({arguments.floorplan_def.name})", arguments.utilization)
        else:
            check_utilization(report, block, values, arguments.def_path.name, arguments.utilization)
        banks = find_banks(report, block)
        if banks:
            check_orientation(report, banks)
            check_macro_rows(report, block, banks, arguments.spine_um)
            check_halos(report, block, banks, values)
        check_pins(report, block)
        if arguments.header_pins_like:
            _, reference = load(lefs, arguments.header_pins_like)
            check_pin_reference(report, block, reference, arguments.header_pins_like.name)
        check_layers(report, block, values)
        check_chains(report, block)
    except CannotRun as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
