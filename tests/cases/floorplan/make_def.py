# Generates small floorplan DEFs for check_floorplan.py, one that meets every target and variants with one fault each.
# Run as openroad -python -exit make_def.py FOLDER.
import os
import sys
from pathlib import Path

import odb

UM = 1000
SITE_W, ROW_H = 54, 270
MACRO_W, MACRO_H = 16720, 42000

# OUTLINES
# Release 1.0's proportions, and the compact derivative's die, core and 39 um spine
RELEASE = {"die": (216000, 155090), "core": (1000, 1000), "sites": 3962, "rows": 567, "south": 8000, "north": 105000,
           "first_x": 4120, "back_gap": 2000, "utilization": 0.52, "side_start": 20 * UM, "side_step": 2 * UM}
COMPACT = {"die": (209034, 133380), "core": (1512, 1080), "sites": 3815, "rows": 486, "south": 5130, "north": 86130,
           "first_x": 2112, "back_gap": 1000, "utilization": 0.59, "side_start": 10 * UM, "side_step": 4 * UM}

PORTS = {
    "west": ["lookup0_valid", "lookup1_key[0]", "result0_valid", "result1_action[0]"],
    "east": ["update_valid", "update_ready", "ring_in_valid", "ring_out_valid", "clk", "rst_n", "ring_clk", "ring_rst_n",
             "scan_en"] + [f"scan_in[{index}]" for index in range(8)] + [f"scan_out[{index}]" for index in range(8)],
    "south": ["header_in_valid", "header_in_data[0]"],
    "north": ["header_out_valid", "header_out_data[0]"],
}
OUTPUTS = ("result", "update_ready", "ring_out", "scan_out", "header_out")


def build(folder, name, fault=None, outline=RELEASE):
    die_w, die_h = outline["die"]
    if fault == "tall":
        die_h = 149310  # release 1.0's height over the compact core
    core_x, core_y = outline["core"]
    core_right = core_x + outline["sites"] * SITE_W

    database = odb.dbDatabase.create()
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x64.lef"):
        odb.read_lef(database, str(platform / lef))
    tech = database.getTech()
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "tre")
    block.setDefUnits(UM)
    block.setDieArea(odb.Rect(0, 0, die_w, die_h))

    # MACROS
    macros = []
    halo = 2 * UM if fault == "halo" else UM
    for bank in range(8):
        pair = bank % 4
        x = outline["first_x"] + pair * (2 * MACRO_W + 17 * UM + outline["back_gap"])
        y = outline["south"] if bank < 4 else outline["north"]
        lo_x = x + MACRO_W + (14 if fault == "channel" and bank == 2 else 17) * UM
        orients = ("MY", "R0") if bank < 4 else ("R180", "MX")
        for half, left, orient in (("hi", x, orients[0]), ("lo", lo_x, orients[1])):
            if fault == "orientation" and bank == 5 and half == "lo":
                orient = "R0"
            inst = odb.dbInst.create(block, database.findMaster("fakeram_256x64"), f"g_bank[{bank}].u_bank.u_sram.u_{half}")
            inst.setOrient(orient)
            inst.setLocation(left, y)
            inst.setPlacementStatus("FIRM")
            macros.append((left, y))

    # ROWS, CUT AROUND THE MACROS
    site = database.findMaster("DFFHQNx1_ASAP7_75t_L").getSite()
    for row in range(outline["rows"]):
        y = core_y + row * ROW_H
        blocked = sorted((left - halo, left + MACRO_W + halo) for left, bottom in macros
                         if bottom - halo < y + ROW_H and bottom + MACRO_H + halo > y)
        start = core_x
        for low, high in blocked + [(core_right, None)]:
            end = min(low, core_right)
            count = (end - start) // SITE_W
            if count > 0:
                odb.dbRow.create(block, f"row_{row}_{start}", site, start, y, "R0" if row % 2 == 0 else "MX", "HORIZONTAL",
                                 count, SITE_W)
            if high is not None:
                start = max(start, core_x + -(-(high - core_x) // SITE_W) * SITE_W)

    # PORTS
    # Header pins keep release 1.0's x in every outline, the side pins spread over the edge's height
    nets = {}
    for side, names in PORTS.items():
        if fault == "swapped" and side == "west":
            names = [names[1], names[0]] + names[2:]
        for index, port in enumerate(names):
            edge = "south" if fault == "pins" and port == "header_out_valid" else side
            net = odb.dbNet.create(block, port)
            nets[port] = net
            bterm = odb.dbBTerm.create(net, port)
            bterm.setIoType("OUTPUT" if port.startswith(OUTPUTS) else "INPUT")
            pin = odb.dbBPin.create(bterm)
            along = outline["side_start"] + index * outline["side_step"] if edge in ("west", "east") else 20 * UM + index * 2 * UM
            if fault == "header_moved" and port == "header_in_data[0]":
                along += tech.findLayer("M5").getPitch()
            layer = tech.findLayer("M8" if fault == "pins" and port == "lookup0_valid" else "M4" if edge in ("west", "east") else "M5")
            box = {"west": (0, along, 100, along + 24), "east": (die_w - 100, along, die_w, along + 24),
                   "south": (along, 0, along + 24, 100), "north": (along, die_h - 100, along + 24, die_h)}[edge]
            odb.dbBox.create(pin, layer, *box)
            pin.setPlacementStatus("PLACED")
    for port, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = odb.dbNet.create(block, port)
        net.setSigType(kind)
        net.setSpecial()
        bterm = odb.dbBTerm.create(net, port)
        bterm.setIoType("INOUT")
        bterm.setSigType(kind)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, tech.findLayer("M9"), 100 * UM, 70 * UM, 110 * UM, 80 * UM)
        pin.setPlacementStatus("FIRM")

    # SCAN CHAINS
    def cell(master, name):
        return odb.dbInst.create(block, database.findMaster(master), name)

    gate = cell("ICGx1_ASAP7_75t_L", "u_icg")
    gate.findITerm("CLK").connect(nets["clk"])
    gate.findITerm("SE").connect(nets["scan_en"])
    gated = odb.dbNet.create(block, "gated_clk")
    gate.findITerm("GCLK").connect(gated)
    for chain in range(8):
        clock = nets["ring_clk"] if chain == 7 and fault != "chain" else gated if chain == 0 else nets["clk"]
        previous = nets[f"scan_in[{chain}]"] if fault != "unstitched" else None
        for position in range(3):
            flop = cell("SDFHx1_ASAP7_75t_L", f"chain{chain}_flop{position}")
            flop.findITerm("CLK").connect(clock)
            flop.findITerm("SE").connect(nets["scan_en"])
            if previous is not None:
                flop.findITerm("SI").connect(previous)
            previous = odb.dbNet.create(block, f"chain{chain}_q{position}")
            flop.findITerm("QN").connect(previous)
        if fault == "unstitched":
            tie = cell("TIELOx1_ASAP7_75t_L", f"scan_tie{chain}")
            tie.findITerm("L").connect(nets[f"scan_out[{chain}]"])
        else:
            buffer = cell("BUFx2_ASAP7_75t_L", f"scan_buffer{chain}")
            buffer.findITerm("A").connect(previous)
            buffer.findITerm("Y").connect(nets[f"scan_out[{chain}]"])

    # LOGIC UP TO THE TARGET UTILIZATION
    core = outline["sites"] * SITE_W / UM * outline["rows"] * ROW_H / UM
    filler = database.findMaster("ICGx8DC_ASAP7_75t_L")
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / UM / UM
    count = int((outline["utilization"] * core - used) / (filler.getWidth() * filler.getHeight() / UM / UM))
    for index in range(count):
        odb.dbInst.create(block, filler, f"logic{index}")

    # SPARE GATES, 3% OF THE CORE
    # The check knows spares by their names, not by their masters.
    if fault in ("spares", "unmarked_spares"):
        spare = database.findMaster("AO22x1_ASAP7_75t_L")
        prefix = "spare_" if fault == "spares" else "eco_"
        for index in range(int(0.03 * core / (spare.getWidth() * spare.getHeight() / UM / UM))):
            odb.dbInst.create(block, spare, f"{prefix}{index}_ao22")

    odb.write_def(block, str(folder / f"{name}.def"))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, fault in (("good", None), ("unstitched", "unstitched"), ("bad_orientation", "orientation"), ("bad_pins", "pins"),
                    ("bad_channel", "channel"), ("bad_halo", "halo"), ("bad_chain", "chain"), ("spares", "spares"),
                    ("unmarked_spares", "unmarked_spares")):
    build(folder, name, fault)
for name, fault in (("compact_good", None), ("compact_header_moved", "header_moved"), ("compact_swapped", "swapped"),
                    ("compact_tall", "tall")):
    build(folder, name, fault, COMPACT)
