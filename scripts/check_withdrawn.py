#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
KINDS = {".v": "netlist", ".sv": "netlist", ".vg": "netlist", ".def": "def", ".gds": "gds", ".gds2": "gds", ".oas": "gds"}


class Unreadable(Exception):
    pass


def kind_of(path):
    suffixes = [suffix for suffix in path.suffixes if suffix != ".gz"]
    if not suffixes or suffixes[-1] not in KINDS:
        raise Unreadable(f"unknown file type (expected one of {', '.join(sorted(KINDS))}, optionally .gz)")
    return KINDS[suffixes[-1]]


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise Unreadable(str(error)) from error


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# VERILOG NETLIST
def netlist_hits(path, master):
    text = read_text(path)

    # Comments are blanked, not removed, so that offsets still give line numbers
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    text = re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise Unreadable("no module in the file, so it is not a netlist")

    hits = []
    for match in re.finditer(rf"(?<![\w$\\]){re.escape(master)}(?![\w$])", text):
        before = text[:match.start()].rstrip()
        line = line_of(text, match.start())
        if re.search(r"\b(module|macromodule)$", before):
            hits.append(f"{path}:{line}: module {master} is defined")
            continue
        after = text[match.end():]
        instance = re.match(r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)", after)
        name = instance.group(1) if instance else "?"
        hits.append(f"{path}:{line}: instance {name} of {master}")
    return hits


# DEF
def def_hits(path, master):
    text = read_text(path)
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise Unreadable("no DESIGN statement, so it is not a DEF")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")

    hits, count = [], 0
    start = section.start(2)
    for statement in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*;", section.group(2)):
        count += 1
        if statement.group(2) == master:
            line = line_of(text, start + statement.start())
            hits.append(f"{path}:{line}: component {statement.group(1)} of {master}")
    if count != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} entries and {count} were read")
    return hits


# GDS
def gds_hits(path, master):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"the klayout Python module is missing ({error}); run with $PYTHON_EXE") from error
    if not path.is_file():
        raise Unreadable("no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(str(error).strip()) from error
    if layout.cells() == 0:
        raise Unreadable("the layout holds no cell")

    # The GDS merge may rename a cell that occurs twice to NAME$1
    hits = []
    for cell in layout.each_cell():
        if not re.fullmatch(rf"{re.escape(master)}(\$\d+)?", cell.name):
            continue
        parents = {}
        for reference in cell.each_parent_inst():
            parent = layout.cell(reference.parent_cell_index()).name
            parents[parent] = parents.get(parent, 0) + reference.inst().size()
        placed = ", ".join(f"{count} in {parent}" for parent, count in sorted(parents.items())) or "not placed in any cell"
        hits.append(f"{path}: cell {cell.name} ({placed})")
    return hits


def main():
    parser = argparse.ArgumentParser(description=f"Fail if any netlist, DEF or GDS still holds the withdrawn macro {WITHDRAWN}.")
    parser.add_argument("files", nargs="+", type=Path, help="Verilog netlists, DEF and GDS files (.gz allowed)")
    parser.add_argument("--master", default=WITHDRAWN, help=f"macro to look for (default {WITHDRAWN})")
    arguments = parser.parse_args()

    readers = {"netlist": netlist_hits, "def": def_hits, "gds": gds_hits}
    found, broken = [], []
    for path in arguments.files:
        try:
            kind = kind_of(path)
            if not path.is_file():
                raise Unreadable("no such file")
            hits = readers[kind](path, arguments.master)
        except Unreadable as error:
            broken.append(f"{path}: cannot be checked: {error}")
            continue
        found += hits
        if not hits:
            print(f"clean {kind}: {path}")

    for line in found + broken:
        print(line, file=sys.stderr)
    if broken:
        print(f"check_withdrawn: FAIL, {len(broken)} files could not be checked", file=sys.stderr)
        return 2
    if found:
        print(f"check_withdrawn: FAIL, {len(found)} occurrences of {arguments.master}", file=sys.stderr)
        return 1
    print(f"check_withdrawn: PASS, no {arguments.master} in {len(arguments.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
