# Generates bank_bad.gds and bank_clean.gds in the folder given, as inputs for check_withdrawn.py.
import sys
from pathlib import Path

import klayout.db as db


def write(path, halves):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bank")
    boundary = layout.layer(235, 0)
    for index, (master, width) in enumerate(halves):
        macro = layout.cell(master) or layout.create_cell(master)
        if macro.bbox().empty():
            macro.shapes(boundary).insert(db.Box(0, 0, width, 42000))
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(index * 40000, 0))))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "bank_bad.gds", [("fakeram_256x64", 16720), ("fakeram_256x128", 30000)])
write(folder / "bank_clean.gds", [("fakeram_256x64", 16720), ("fakeram_256x64", 16720)])
