#!/usr/bin/env python3
"""Congestion map of a global route, drawn from the router's guides.

Each guide box of a net covers a run of gcells on one layer; a net counts one
track of demand in each gcell of a layer that its boxes cover. The capacity of a gcell on a layer
is the number of its tracks across the gcell (its size over the layer's
pitch, times the share that the route stage's adjustment leaves). The map
shows, in squares of a few gcells, the mean over their gcells of the highest
demand over capacity of the signal layers, and the table the share of gcells
in each band. It is an estimate from the
guides, not the router's own count, which it does not write by area.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

# Pitches of the signal layers (um) and their direction, from the kit's tracks
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path, dbu):
    boxes = []
    net = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if len(fields) == 5 and net is not None:
            x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
            boxes.append((x1, y1, x2, y2, fields[4], net))
        elif len(fields) == 1:
            net = fields[0]
        else:
            fail(f"unparsed guide line: {line!r}")
    if not boxes:
        fail(f"no guide read from {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF for the die and its units")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--bin", type=int, default=8, help="gcells a side of a square of the map")
    parser.add_argument("--output", required=True, help="PNG of the map")
    arguments = parser.parse_args()

    text = Path(arguments.def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {arguments.def_path}")
    dbu = int(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu

    boxes = read_guides(arguments.guides, dbu)
    # The gcell is the smallest box side met.
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, layer, net in boxes if layer in PITCH)
    if gcell <= 0:
        fail("no gcell size found")
    columns, rows = int(width / gcell + 0.999), int(height / gcell + 0.999)
    # A net counts once in each gcell of a layer, however many of its boxes
    # overlap there.
    covered = set()
    for x1, y1, x2, y2, layer, net in boxes:
        if layer not in PITCH:
            continue
        for column in range(int(x1 / gcell + 1e-6), max(int(x2 / gcell - 1e-6), int(x1 / gcell + 1e-6)) + 1):
            for row in range(int(y1 / gcell + 1e-6), max(int(y2 / gcell - 1e-6), int(y1 / gcell + 1e-6)) + 1):
                covered.add((net, layer, column, row))
    demand = collections.Counter((layer, column, row) for net, layer, column, row in covered)
    capacity = {layer: gcell / pitch * (1 - arguments.adjustment) for layer, pitch in PITCH.items()}
    worst = [[0.0] * columns for _ in range(rows)]
    for (layer, column, row), value in demand.items():
        if 0 <= column < columns and 0 <= row < rows:
            worst[row][column] = max(worst[row][column], value / capacity[layer])

    # Squares of bin x bin gcells show the mean usage of their gcells.
    size = arguments.bin
    squares = [[sum(worst[row][column] for row in range(top, min(top + size, rows))
                    for column in range(left, min(left + size, columns)))
                / (min(size, rows - top) * min(size, columns - left))
                for left in range(0, columns, size)] for top in range(0, rows, size)]

    cells = [value for line in worst for value in line]
    bands = [(0.0, 0.5), (0.5, 0.7), (0.7, 0.9), (0.9, 1.0), (1.0, float("inf"))]
    print(f"gcell {gcell:.3f} um, {columns} x {rows} gcells, {len(boxes)} guide boxes")
    for low, high in bands:
        share = sum(1 for value in cells if low <= value < high) / len(cells) * 100
        label = f"{low * 100:.0f} to {high * 100:.0f}%" if high != float("inf") else f"{low * 100:.0f}% and over"
        print(f"  {label:14s} {share:6.2f}% of gcells")
    peak = max(cells)
    index = cells.index(peak)
    print(f"  highest {peak * 100:.0f}% at ({index % columns * gcell:.1f}, {index // columns * gcell:.1f}) um")
    means = [value for line in squares for value in line]
    peak = max(means)
    index = means.index(peak)
    across = len(squares[0])
    print(f"  squares of {size * gcell:.2f} um: mean {sum(means) / len(means) * 100:.0f}%, highest "
          f"{peak * 100:.0f}% at ({index % across * size * gcell:.1f}, {index // across * size * gcell:.1f}) um")

    write_png(arguments.output, squares, scale=16)


def colour(value):
    """Black through red and yellow to white as the usage rises to 100%."""
    value = max(0.0, min(value, 1.0))
    red = min(1.0, value * 2.5)
    green = min(1.0, max(0.0, value * 2.5 - 1.0))
    blue = min(1.0, max(0.0, value * 2.5 - 1.5) * 1.0)
    return bytes(int(channel * 255) for channel in (red, green, blue))


def write_png(path, grid, scale):
    """A PNG of the grid, north up, each square scale x scale pixels, cyan
    where a square is at or over capacity."""
    import struct
    import zlib
    rows, columns = len(grid), len(grid[0])
    lines = []
    for row in reversed(range(rows)):
        line = b"".join((b"\x00\xff\xff" if value >= 1.0 else colour(value)) * scale for value in grid[row])
        lines.extend([b"\x00" + line] * scale)
    raw = b"".join(lines)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
