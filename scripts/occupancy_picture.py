#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from pathlib import Path

# Colours by usage over capacity in steps of 10%, then full and over, then no capacity,
# macro outline and the gap between the panels
RAMP = [(255, 255, 255), (255, 250, 220), (255, 240, 180), (255, 225, 140), (255, 205, 100),
        (250, 180, 70), (245, 150, 50), (235, 115, 40), (220, 80, 35), (200, 45, 30)]
FULL, OVER, BLOCKED, OUTLINE, GAP = (140, 0, 0), (200, 0, 200), (190, 190, 190), (0, 0, 0), (255, 255, 255)
PALETTE = RAMP + [FULL, OVER, BLOCKED, OUTLINE, GAP]


class Unreadable(Exception):
    pass


def read_usage(path):
    grid = {}
    macros = []
    layers = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = [int(value) for value in words[1:5]]
            dbu = int(words[6])
        elif words[0] in ("x", "y"):
            grid[words[0]] = [int(value) for value in words[1:]]
        elif words[0] == "layers":
            names = line.split(None, 1)[1].replace("{", " ").replace("}", " ").split()
            layers = list(zip(names[0::2], names[1::2]))
        elif words[0] == "macro":
            macros.append([int(value) for value in words[1:5]])
        elif words[0] == "g":
            if layers is None or len(words) != 3 + 2 * len(layers):
                raise Unreadable(f"line {number}: {len(words) - 3} values for {len(layers or [])} layers")
            values = [int(value) for value in words[3:]]
            grid[(int(words[1]), int(words[2]))] = list(zip(values[0::2], values[1::2]))
        else:
            raise Unreadable(f"line {number}: cannot read '{line[:40]}'")
    if layers is None or "x" not in grid or "y" not in grid:
        raise Unreadable("no layers or grid lines")
    if len(grid) - 2 != len(grid["x"]) * len(grid["y"]):
        raise Unreadable(f"{len(grid) - 2} gcells for a grid of {len(grid['x'])} x {len(grid['y'])}")
    return die, dbu, grid, layers, macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    palette = b"".join(bytes(colour) for colour in PALETTE)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Global-route usage over capacity by gcell, horizontal and vertical layers side by side")
    parser.add_argument("usage_file", type=Path)
    parser.add_argument("image", type=Path)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    arguments = parser.parse_args()
    try:
        if not arguments.usage_file.is_file():
            raise Unreadable("no such file")
        die, dbu, grid, layers, macros = read_usage(arguments.usage_file)
    except Unreadable as error:
        sys.exit(f"occupancy picture: {arguments.usage_file}: {error}")

    columns, rows = len(grid["x"]), len(grid["y"])
    directions = {"HORIZONTAL": [k for k, layer in enumerate(layers) if layer[1] == "HORIZONTAL"],
                  "VERTICAL": [k for k, layer in enumerate(layers) if layer[1] == "VERTICAL"]}
    scale = arguments.scale
    gap = 6
    width, height = 2 * columns * scale + gap, rows * scale
    pixels = [PALETTE.index(GAP)] * (width * height)

    # Usage over capacity of each direction, summed over its layers
    for panel, (direction, indices) in enumerate(directions.items()):
        for (i, j), values in ((key, value) for key, value in grid.items() if isinstance(key, tuple)):
            capacity = sum(values[k][0] for k in indices)
            usage = sum(values[k][1] for k in indices)
            if not capacity:
                colour = PALETTE.index(BLOCKED)
            elif usage > capacity:
                colour = PALETTE.index(OVER)
            elif usage == capacity:
                colour = PALETTE.index(FULL)
            else:
                colour = min(9, int(10 * usage / capacity))
            for dy in range(scale):
                row = (rows - 1 - j) * scale + dy
                start = row * width + panel * (columns * scale + gap) + i * scale
                pixels[start:start + scale] = [colour] * scale

        # Macro outlines
        step_x, step_y = grid["x"][1] - grid["x"][0], grid["y"][1] - grid["y"][0]
        for x1, y1, x2, y2 in macros:
            left, right = x1 * scale // step_x, min(columns * scale - 1, x2 * scale // step_x)
            bottom, top = y1 * scale // step_y, min(rows * scale - 1, y2 * scale // step_y)
            offset = panel * (columns * scale + gap)
            for x in range(left, right + 1):
                for y in (bottom, top):
                    pixels[(height - 1 - y) * width + offset + x] = PALETTE.index(OUTLINE)
            for y in range(bottom, top + 1):
                for x in (left, right):
                    pixels[(height - 1 - y) * width + offset + x] = PALETTE.index(OUTLINE)

    write_png(arguments.image, pixels, width, height)

    # Summary by layer: whole die and the band between the macro rows
    bottoms = sorted({box[1] for box in macros})
    band = None
    if len(bottoms) == 2:
        band = (max(box[3] for box in macros if box[1] == bottoms[0]), bottoms[1])
    print(f"gcell usage over capacity of {arguments.usage_file}: {columns} x {rows} gcells of "
          f"{(grid['x'][1] - grid['x'][0]) / dbu:g} x {(grid['y'][1] - grid['y'][0]) / dbu:g} um")
    print(f"{'layer':<6} {'die use':>8} {'full':>6} {'over':>6}" + (f" {'spine use':>10} {'spine full':>10} {'worst cut':>9}" if band else ""))
    for k, (name, direction) in enumerate(layers):
        cells = [(key, value[k]) for key, value in grid.items() if isinstance(key, tuple) and value[k][0] > 0]
        capacity = sum(value[0] for key, value in cells)
        usage = sum(value[1] for key, value in cells)
        full = sum(1 for key, value in cells if value[1] >= value[0])
        over = sum(1 for key, value in cells if value[1] > value[0])
        line = f"{name:<6} {100.0 * usage / capacity:>7.1f}% {full:>6} {over:>6}"
        if band:
            inside = [(key, value) for key, value in cells if band[0] <= grid["y"][key[1]] and grid["y"][key[1]] + (grid["y"][1] - grid["y"][0]) <= band[1]]
            spine_capacity = sum(value[0] for key, value in inside)
            spine_usage = sum(value[1] for key, value in inside)
            by_row = {}
            for key, value in inside:
                cut = key[0] if direction == "HORIZONTAL" else key[1]
                by_row.setdefault(cut, [0, 0])
                by_row[cut][0] += value[0]
                by_row[cut][1] += value[1]
            worst = max(100.0 * use / cap for cap, use in by_row.values()) if by_row else 0.0
            line += f" {100.0 * spine_usage / max(1, spine_capacity):>9.1f}% {sum(1 for key, value in inside if value[1] >= value[0]):>10} {worst:>8.1f}%"
        print(line)
    print("worst cut: the busiest gcell column of the spine for a horizontal layer, the busiest gcell row for a vertical one")
    print(f"picture: {arguments.image}, {width} x {height} px, horizontal layers left, vertical right; white 0%, "
          f"yellow to red in steps of 10%, dark red full, magenta over, grey no capacity, macros outlined")


if __name__ == "__main__":
    main()
