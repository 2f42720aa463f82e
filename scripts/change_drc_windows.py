#!/usr/bin/env python3
# ==============================================================================
# change_drc_windows.py : clips of two GDS files around a metal change
# ==============================================================================

import argparse
import math
import os
import re
import sys

import klayout.db as db


def read_record(path):
    """Used cells and rerouted nets from an ECO script's record."""
    cells, nets = [], []
    with open(path) as record:
        for line in record:
            if line.startswith("spare cells used:"):
                cells = [name.strip() for name in line.split(":", 1)[1].split(",") if name.strip()]
            elif line.startswith("nets routed again:"):
                nets = [name.strip() for name in line.split(":", 1)[1].split(",") if name.strip()]
    return cells, nets


def read_def(path, nets, cells):
    """Route points of the nets and boxes of the cells, in um."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path} gives no DEF units")
    scale = float(units.group(1))
    masters = {}
    for macro in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if macro.group(1) in cells:
            masters[macro.group(1)] = (int(macro.group(3)) / scale, int(macro.group(4)) / scale)
    points = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for net in re.finditer(r"\n\s*- (\S+) (.*?);", section, re.S):
        if net.group(1) not in nets:
            continue
        found = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", net.group(2)):
            current = None
            chain = []
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x, y = point.group(1), point.group(2)
                if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                    continue
                x = current[0] if x == "*" else int(x) / scale
                y = current[1] if y == "*" else int(y) / scale
                current = (x, y)
                chain.append(current)
            for start, end in zip(chain, chain[1:] or chain):
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                steps = max(1, int(math.ceil(length / 0.5)))
                for step in range(steps + 1):
                    share = step / steps
                    found.append((start[0] + (end[0] - start[0]) * share, start[1] + (end[1] - start[1]) * share))
        points[net.group(1)] = found
    return points, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="the ECO script's record of used cells and rerouted nets")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the change")
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--pitch", type=float, default=9.0, help="pitch of the judged areas, um")
    parser.add_argument("--border", type=float, default=0.5, help="clip beyond each judged area, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets = read_record(args.record)
    if not cells or not nets:
        sys.exit(f"change_drc_windows: {args.record} names no used cell or no rerouted net")
    points, places = read_def(args.def_path, set(nets), set(cells))
    missing = [net for net in nets if not points.get(net)] + [cell for cell in cells if cell not in places]
    if missing:
        sys.exit(f"change_drc_windows: no wire or place in {args.def_path} for {', '.join(missing[:4])}")

    # Judged areas on a grid, each clipped with a border so that the cut
    # edges lie outside it.
    areas = set()
    for found in points.values():
        for x, y in found:
            areas.add((int(x // args.pitch), int(y // args.pitch)))
    for x, y in places.values():
        areas.add((int(x // args.pitch), int(y // args.pitch)))
        areas.add((int((x + 2.0) // args.pitch), int(y // args.pitch)))

    os.makedirs(args.out, exist_ok=True)
    layouts = {}
    for label, path in (("start", args.start_gds), ("final", args.final_gds)):
        layout = db.Layout()
        layout.read(path)
        layouts[label] = layout
    with open(os.path.join(args.out, "windows.tsv"), "w") as table:
        for index, (column, row) in enumerate(sorted(areas)):
            left, bottom = column * args.pitch, row * args.pitch
            right, top = left + args.pitch, bottom + args.pitch
            clip = db.DBox(left - args.border, bottom - args.border, right + args.border, top + args.border)
            for label, layout in layouts.items():
                top_cell = layout.top_cell()
                clipped = layout.clip(top_cell.cell_index(), clip)
                layout.cell(clipped).name = top_cell.name + "_clip"
                options = db.SaveLayoutOptions()
                options.select_cell(clipped)
                layout.write(os.path.join(args.out, f"{label}_{index:03d}.gds"), options)
                layout.delete_cell_rec(clipped)
            table.write(f"{index:03d}\t{left:.3f}\t{bottom:.3f}\t{right:.3f}\t{top:.3f}\n")
    print(f"change_drc_windows: {len(areas)} areas of {args.pitch:g} um around {len(nets)} nets and "
          f"{len(cells)} cells, clipped from both layouts into {args.out}")


if __name__ == "__main__":
    main()
