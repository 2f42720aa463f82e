#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : supply feed points under the micro-bumps
# ==============================================================================

import argparse
import math
import re
import sys
import textwrap

BUMP_WIDTH = 16.0
BUMP_PITCH_X = 43.2
BUMP_PITCH_Y = 45.8
FEED_OFFSETS = (-6.0, -2.0, 2.0, 6.0)
LAYER = "M9"

# Units of the chip, west to east and south to north
ARRAY_COPIES = 12
ARRAY_ROWS = 4

# Coordinates of the shifted array carry rounding noise far below the DEF grid.
EPSILON = 1e-6


def read_def(path):
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and special):
        sys.exit(f"bump_sources: {path} lacks units, die area or special nets")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    straps = {}
    spans = {}
    for net_text in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", net_text)
        if not name or name.group(1) not in ("VDD", "VSS"):
            continue
        centres = set()
        net_spans = spans.setdefault(name.group(1), {})
        pattern = rf"{LAYER}\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, net_text):
            if x2 in ("*", x1):
                centre = int(x1) / scale
                centres.add(centre)
                if y2 != "*":
                    low, high = sorted((int(y1) / scale, int(y2) / scale))
                    net_spans.setdefault(centre, []).append((low, high))
        straps[name.group(1)] = sorted(centres)
    if set(straps) != {"VDD", "VSS"} or not all(straps.values()):
        sys.exit(f"bump_sources: no upright {LAYER} straps of VDD and VSS in {path}")
    return box, straps, spans


def bump_grid(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    columns = int((width - BUMP_WIDTH) // BUMP_PITCH_X) + 1
    rows = int((height - BUMP_WIDTH) // BUMP_PITCH_Y) + 1
    x_start = box[0] + (width - (columns - 1) * BUMP_PITCH_X) / 2
    y_start = box[1] + (height - (rows - 1) * BUMP_PITCH_Y) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, x_start + column * BUMP_PITCH_X, y_start + row * BUMP_PITCH_Y))
    return columns, rows, x_start, y_start, bumps


def folded(value, pitch):
    value = math.fmod(value, pitch)
    if value > pitch / 2 + EPSILON:
        value -= pitch
    elif value <= -pitch / 2 + EPSILON:
        value += pitch
    return 0.0 if abs(value) < EPSILON else value


def array_view(box, straps, spans, copy, row, die_pitch):
    """Bumps and feed points of the chip's array as one copy sees it."""
    _, _, x_start, y_start, _ = bump_grid(box)

    # Global indices of the bumps that overlap this copy
    origin_x = x_start - copy * die_pitch[0]
    origin_y = y_start - row * die_pitch[1]
    reach = BUMP_WIDTH / 2
    first_column = math.floor((box[0] - reach - origin_x) / BUMP_PITCH_X)
    last_column = math.ceil((box[2] + reach - origin_x) / BUMP_PITCH_X)
    first_row = math.floor((box[1] - reach - origin_y) / BUMP_PITCH_Y)
    last_row = math.ceil((box[3] + reach - origin_y) / BUMP_PITCH_Y)

    bumps = []
    points = {"VDD": [], "VSS": []}
    for bump_row in range(first_row, last_row + 1):
        y = origin_y + bump_row * BUMP_PITCH_Y
        if y + reach <= box[1] + EPSILON or y - reach >= box[3] - EPSILON:
            continue
        for column in range(first_column, last_column + 1):
            x = origin_x + column * BUMP_PITCH_X
            if x + reach <= box[0] + EPSILON or x - reach >= box[2] - EPSILON:
                continue
            net = "VDD" if (bump_row + column) % 2 == 0 else "VSS"

            # Straps under the part of the bump inside the die
            low = max(x - reach, box[0]) - EPSILON
            high = min(x + reach, box[2]) + EPSILON
            feeds = []
            for strap in straps[net]:
                if not low <= strap <= high:
                    continue
                for offset in FEED_OFFSETS:
                    feed_y = round(y + offset, 6)
                    on_strap = any(a - EPSILON <= feed_y <= b + EPSILON for a, b in spans[net].get(strap, []))
                    if box[1] <= feed_y <= box[3] and on_strap:
                        feeds.append((strap, feed_y))
            bumps.append({"net": net, "x": x, "y": y, "feeds": len(feeds)})
            points[net].extend(feeds)

    # Shift against the centred pattern, and the net now at its first bump
    shift_x = folded(-copy * die_pitch[0], BUMP_PITCH_X)
    shift_y = folded(-row * die_pitch[1], BUMP_PITCH_Y)
    column_there = round((x_start + shift_x - origin_x) / BUMP_PITCH_X)
    row_there = round((y_start + shift_y - origin_y) / BUMP_PITCH_Y)
    swapped = (column_there + row_there) % 2 == 1

    return {
        "copy": copy, "row": row, "shift_x": shift_x, "shift_y": shift_y, "swapped": swapped,
        "bumps": bumps, "points": points,
    }


def centred_lines(box, columns, rows, x_start, y_start, level):
    return [
        "# " + "=" * 77,
        f"# {level}.power.toml : supply feed points of the {level} level",
        "# " + "=" * 77,
        "",
        "# Generated by scripts/bump_sources.py from the floorplan DEF; do not edit.",
        f"# Die {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, bumps of {BUMP_WIDTH:g} um on a pitch of",
        f"# {BUMP_PITCH_X:g} x {BUMP_PITCH_Y:g} um, {columns} x {rows}, centred on the die from"
        f" {x_start:.2f}, {y_start:.2f} um,",
        "# VDD and VSS in a checkerboard. Each bump feeds the M9 straps of its net",
        "# under it at four points along each strap.",
    ]


def offset_lines(box, view, die_pitch, level, worst):
    touching = {net: sum(1 for bump in view["bumps"] if bump["net"] == net) for net in ("VDD", "VSS")}
    swapped = ", with VDD and VSS swapped" if view["swapped"] else ""
    text = (
        f"Generated by scripts/bump_sources.py from the layout DEF; do not edit."
        f" Die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, copy {view['copy']} of row {view['row']}"
        f" of an array of {ARRAY_COPIES} x {ARRAY_ROWS} dies on a pitch of {die_pitch[0]:.3f} x {die_pitch[1]:.3f} um."
        f" The chip's bumps of {BUMP_WIDTH:g} um on a pitch of {BUMP_PITCH_X:g} x {BUMP_PITCH_Y:g} um,"
        f" VDD and VSS in a checkerboard, are centred on copy 0 of row 0, so this copy sees them shifted by"
        f" {view['shift_x']:.3f} um east and {view['shift_y']:.3f} um north{swapped}."
        f" {touching['VDD']} VDD and {touching['VSS']} VSS bumps touch the die. Each feeds the {LAYER} straps"
        f" of its net under its part inside the die, at four points along each strap where the strap lies"
        f" inside the die."
    )
    if worst:
        text += " The static drop is highest at this offset of all that the copies of the array see."
    lines = [
        "# " + "=" * 77,
        f"# {level}.power.toml : supply feed points of the {level} level",
        "# " + "=" * 77,
        "",
    ]
    return lines + textwrap.wrap(text, width=79, initial_indent="# ", subsequent_indent="# ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", default="hbu")
    parser.add_argument("--copy", type=int, help="copy of the row, west to east from 0")
    parser.add_argument("--row", type=int, help="row of the array, south to north from 0")
    parser.add_argument("--die-pitch", type=float, nargs=2, metavar=("X", "Y"),
                        help="pitch of the copies in um (default: the die of the DEF, abutted)")
    parser.add_argument("--worst", action="store_true", help="state in the header that this offset is the worst")
    args = parser.parse_args()

    box, straps, spans = read_def(args.def_path)
    columns, rows, x_start, y_start, bumps = bump_grid(box)

    # Centred pattern
    if args.copy is None and args.row is None:
        points = {"VDD": [], "VSS": []}
        for net, x, y in bumps:
            under = [strap for strap in straps[net] if abs(strap - x) <= BUMP_WIDTH / 2]
            if not under:
                sys.exit(f"bump_sources: no {net} strap under the bump at {x:.2f}, {y:.2f}")
            for strap in under:
                for offset in FEED_OFFSETS:
                    points[net].append((strap, y + offset))
        lines = centred_lines(box, columns, rows, x_start, y_start, args.level)
        number = "8.2f", "7.2f"
        summary = f"bump_sources: {len(bumps)} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points"

    # Pattern that one copy of the array sees
    else:
        copy = args.copy or 0
        row = args.row or 0
        if not (0 <= copy < ARRAY_COPIES and 0 <= row < ARRAY_ROWS):
            sys.exit(f"bump_sources: copy {copy}, row {row} is outside the {ARRAY_COPIES} x {ARRAY_ROWS} array")
        die_pitch = args.die_pitch or (box[2] - box[0], box[3] - box[1])
        view = array_view(box, straps, spans, copy, row, die_pitch)
        points = view["points"]
        lines = offset_lines(box, view, die_pitch, args.level, args.worst)
        number = "8.3f", "8.3f"
        summary = (f"bump_sources: copy {copy}, row {row}: {len(view['bumps'])} bumps touch the die,"
                   f" {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")

    lines += [
        "[power]",
        'workload = "+test=workload"',
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points[net]), 4):
            group = ", ".join(f'["{LAYER}", {x:{number[0]}}, {y:{number[1]}}]' for x, y in points[net][index:index + 4])
            lines.append(f"    {group},")
        lines.append("]")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(summary)

    # A net without a feed point leaves the copy unpowered, which the drop
    # analysis must report rather than feed from elsewhere.
    for net in ("VDD", "VSS"):
        if not points[net]:
            print(f"bump_sources: no {net} feed point on this copy", file=sys.stderr)


if __name__ == "__main__":
    main()
