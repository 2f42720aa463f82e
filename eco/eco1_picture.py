#!/usr/bin/env python3
# ==============================================================================
# eco1_picture.py : ECO layout with used spares and rerouted nets
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from module_picture import read_def, read_lef_sizes, render  # noqa: E402

MACRO_COLOUR = 0x606060
SPARE_COLOUR = 0x404040
USED_COLOUR  = 0xff3030
WIRE_COLOUR  = 0xffd700

# Wires and used cells are drawn wider than they are, so that they show at
# the size of the picture.
WIRE_WIDTH = 0.8
MARK_SIZE  = 3.0


def read_record(path):
    used, nets = [], []
    with open(path) as stream:
        for line in stream:
            if line.startswith("spare cells used:"):
                used = [name.strip() for name in line.split(":", 1)[1].split(",")]
            elif line.startswith("nets routed again:"):
                nets = [name.strip() for name in line.split(":", 1)[1].split(",")]
    if not used or not nets:
        sys.exit(f"eco1_picture: {path} lists no used spare cells or no rerouted nets")
    return used, nets


def read_wires(path, wanted):
    """Routed segments of the wanted nets, each a list of points in um."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and nets):
        sys.exit(f"eco1_picture: {path} lacks units or nets")
    scale = int(units.group(1))

    # A point's '*' repeats that coordinate of the point before it.
    wires = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in wanted:
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", statement.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            if len(points) > 1:
                segments.append(points)
        wires[match.group(1)] = segments
    return wires, sorted(set(wanted) - set(wires))


def draw(die, cells, sizes, used, wires, output, width):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hbu")
    colours = [("die", 0x000000), ("macro", MACRO_COLOUR), ("spare", SPARE_COLOUR),
               ("wire", WIRE_COLOUR), ("used", USED_COLOUR)]
    layers = {name: (layout.layer(index, 0), colour) for index, (name, colour) in enumerate(colours)}

    def box(layer, x, y, w, h):
        top.shapes(layers[layer][0]).insert(db.DBox(x, y, x + w, y + h))

    box("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in used:
            box("used", x + w / 2 - MARK_SIZE / 2, y + h / 2 - MARK_SIZE / 2, MARK_SIZE, MARK_SIZE)
        elif name.startswith("spare_"):
            box("spare", x, y, w, h)
        elif h > 1.0:
            box("macro", x, y, w, h)
    for segments in wires.values():
        for points in segments:
            top.shapes(layers["wire"][0]).insert(db.DPath([db.DPoint(x, y) for x, y in points], WIRE_WIDTH))

    render(layout, layers, die, output, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    used, nets = read_record(args.record)
    signal_nets = [net for net in nets if not re.fullmatch(r"spare_\d+_tie", net)]
    die, cells, _ = read_def(args.def_path)
    wires, missing = read_wires(args.def_path, set(signal_nets))
    if missing:
        sys.exit(f"eco1_picture: no such net in the DEF: {', '.join(missing)}")
    draw(die, cells, read_lef_sizes(args.lef), set(used), wires, args.output, args.width)
    routed = sum(1 for segments in wires.values() if segments)
    print(f"eco1_picture: {len(used)} used spare cells in red, {routed} of {len(signal_nets)} rerouted "
          f"signal nets in yellow, tie nets left out")


if __name__ == "__main__":
    main()
