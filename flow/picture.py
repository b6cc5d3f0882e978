import os
import re

import pya

# DESIGN
# Read without the LEF files, so that signal and supply wires stay on layers of their own
options = pya.LoadLayoutOptions()
options.lefdef_config.special_routing_suffix = ".SPNET"
design = pya.Layout()
design.read(os.environ["DEF_FILE"], options)
top = design.top_cell()

# Sizes of the cells and the SRAM from their LEF files
sizes = {}
for lef in os.environ["LEF_FILES"].split():
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (round(float(width) / design.dbu), round(float(height) / design.dbu))

# Outlines of the SRAMs and of the logic cells, from their placements. Fill, decap and
# tap cells are left out. Cells named in MARK_FILE, if it is given, are marked.
macro = os.environ["MACRO_NAME"]
marked_names = set()
if os.environ.get("MARK_FILE"):
    marked_names = set(open(os.environ["MARK_FILE"]).read().split())
placements = {"macro": [], "cell": [], "marked": []}
with open(os.environ["DEF_FILE"]) as lines:
    for line in lines:
        found = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", line)
        if found and not re.match(r"(FILLER|DECAP|TAPCELL)", found[2]):
            width, height = sizes[found[2]]
            x, y = int(found[3]), int(found[4])
            if found[5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            placements["macro" if found[2] == macro else "cell"].append(pya.Box(x, y, x + width, y + height))
            if found[1] in marked_names:
                placements["marked"].append(pya.Box(x, y, x + width, y + height))
        elif line.startswith("END COMPONENTS"):
            break
if not placements["macro"]:
    print(f"picture: no {macro} in {os.environ['DEF_FILE']}")
    raise SystemExit(1)
if len(placements["marked"]) != len(marked_names):
    print(f"picture: {len(marked_names)} cells to mark, {len(placements['marked'])} found")
    raise SystemExit(1)

# PICTURE LAYOUT
# Signal layers M1 to M7, the logic cells, the SRAM outlines and the die
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
signal = {f"M{number}": picture.layer(number, 0) for number in range(1, 8)}
for index in design.layer_indexes():
    name = design.get_info(index).name
    if name in signal:
        canvas.shapes(signal[name]).insert(top.shapes(index))
macros = picture.layer(100, 0)
for box in placements["macro"]:
    canvas.shapes(macros).insert(box)
cells = picture.layer(99, 0)
for box in placements["cell"]:
    canvas.shapes(cells).insert(box)
die = picture.layer(101, 0)
canvas.shapes(die).insert(top.bbox())
# Marked cells are drawn 1.5 um larger all round, so that a single cell shows
marked = picture.layer(102, 0)
grow = round(1.5 / design.dbu)
for box in placements["marked"]:
    canvas.shapes(marked).insert(box.enlarged(grow, grow))

# STYLE
# Pale tints for the routing, one a layer, then the cells in grey and the SRAM outlines.
# Later layers are drawn on top.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(number, fill, frame, pattern, line_width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


tints = [0xd0d0d0, 0xa8bce8, 0xa8dcb8, 0xecc49c, 0xd4b4ec, 0xa4dcdc, 0xe4dc9c]
for (name, index), tint in zip(signal.items(), tints):
    add_layer(picture.get_info(index).layer, tint, tint, 0)
add_layer(99, 0x8c8c8c, 0x8c8c8c, 0)
add_layer(101, 0xffffff, 0x202020, 1)
add_layer(100, 0x000000, 0x000000, 1, 2)
if placements["marked"]:
    add_layer(102, 0xe0301e, 0xa01010, 0)

view.max_hier()
view.zoom_fit()
resolution = float(os.environ["IMAGE_RESOLUTION"])
box = top.dbbox()
view.save_image(os.environ["IMAGE_FILE"], round(box.width() / resolution), round(box.height() / resolution))
