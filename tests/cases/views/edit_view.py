#!/usr/bin/env python3
import re
import sys


def wrong_size(text):
    return re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 1.08:.3f} ;", text, count=1)


def pin_layer(text):
    # The first pin of the lookup port goes down from M4 to M3
    start = text.index("PIN lookup0_valid")
    end = text.index("END lookup0_valid", start)
    return text[:start] + text[start:end].replace("LAYER M4", "LAYER M3") + text[end:]


def moved_pin(text):
    # The first lookup pin moves one M4 track north, and the first VSS strap is left out
    start = text.index("PIN lookup0_valid")
    end = text.index("END lookup0_valid", start)
    def north(match):
        x1, y1, x2, y2 = (float(word) for word in match.group(1).split())
        return f"RECT {x1:g} {y1 + 0.048:.3f} {x2:g} {y2 + 0.048:.3f} ;"
    text = text[:start] + re.sub(r"RECT\s+([^;]*);", north, text[start:end], count=1) + text[end:]
    strap = re.compile(r"^\s*RECT [^\n]*\n", re.M).search(text, text.index("PIN VSS"))
    return text[:strap.start()] + text[strap.end():]


def closing_brace(text, position):
    depth = 0
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1


def drop_hold(text, pin):
    start = text.index(f'pin("{pin}")')
    arc = text.index("timing()", start)
    kind = text.index("timing_type", arc)
    if not text[kind:kind + 40].split(":")[1].strip().startswith("hold_rising"):
        sys.exit(f"edit_view: the first arc of {pin} is not its hold arc")
    return text[:arc] + text[closing_brace(text, text.index("{", arc)) + 1:]


def no_hold(text):
    # The hold arc of one key bit is dropped from the model
    return drop_hold(text, "lookup0_key[0]")


def shift_no_hold(text):
    # The hold arc of the ring chain's scan input is dropped from the shift model
    return drop_hold(text, "scan_in[7]")


def shift_early_output(text):
    # Every clock-to-output delay of the first core chain's scan output is 10 ps shorter
    start = text.index('pin("scan_out[0]")')
    end = closing_brace(text, text.index("{", start))
    def earlier(match):
        return match.group(1) + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 10.0:.2f}", match.group(2))
    pin = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)", earlier, text[start:end])
    return text[:start] + pin + text[end:]


def slower_block(text):
    # The block's own setup path of one key bit arrives 5 ps later
    def later(match):
        return match.group(1) + f"{float(match.group(2)) - 5.0:.3f}"
    return re.sub(r"^(port lookup0_key\[0\] input max slack )(\S+)", later, text, count=1, flags=re.M)


EDITS = {"wrong_size": wrong_size, "pin_layer": pin_layer, "moved_pin": moved_pin, "no_hold": no_hold,
         "slower_block": slower_block, "shift_no_hold": shift_no_hold, "shift_early_output": shift_early_output}

if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
    sys.exit(f"usage: edit_view.py {'|'.join(EDITS)} INPUT OUTPUT")
source = open(sys.argv[2]).read()
edited = EDITS[sys.argv[1]](source)
if edited == source:
    sys.exit(f"edit_view: {sys.argv[1]} changed nothing in {sys.argv[2]}")
open(sys.argv[3], "w").write(edited)
