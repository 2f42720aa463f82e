#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : outline, core and macro row of hbu
# ==============================================================================

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
CORE_MARGIN = 1.08
ASPECT = 1.5
CHANNEL_MIN = 10.0

# Copies abut west to east, so the die width is a whole number of sites and of
# M5 tracks (the south pins), or the pins of every other copy miss the top's
# tracks. The least common multiple of 0.054 and 0.048 um is 0.432 um.
ABUT_PITCH = 0.432

# Back-to-back macros stay apart by more than the wide-metal spacing of M4
# (0.072 um), because their obstructions cover M1 to M4 up to the edge.
BACK_GAP = 0.2

# ------------------------------------------------------------------------------
# Macro rows, west to east
# ------------------------------------------------------------------------------
# Pins sit on the left edge as drawn (R0), so MY turns them east. Every R0
# macro has a channel on its west side, which the MY macro beyond it shares.
# A list is a column of macros stacked from the north edge down.
MACRO_ROWS = {
    "row": [
        "channel", ("u_topo0", "R0"),
        ("u_topo1", "MY"), "channel", ("u_pos0", "R0"),
        ("u_pos1", "MY"), "channel", ("u_pos2", "R0"),
        ("u_table", "MY"), "channel", ("u_acc0", "R0"),
        "channel", ("u_acc1", "R0"),
        "channel", ("u_acc2", "R0"),
    ],
    # The compact outline has room for five channels. The topology banks are
    # stacked at the west edge and share the channel of u_pos0, so that every
    # accumulator keeps a channel of its own for its loop.
    "compact": [
        [("u_topo0", "MY"), ("u_topo1", "MY")],
        "channel", ("u_pos0", "R0"),
        ("u_pos1", "MY"), "channel", ("u_pos2", "R0"),
        ("u_table", "MY"), "channel", ("u_acc0", "R0"),
        "channel", ("u_acc1", "R0"),
        "channel", ("u_acc2", "R0"),
    ],
    # The deep-list derivative's fifteen macros stand in stacks of two. Each
    # pair of mirrored stacks shares a channel, and the end stacks stand back
    # from the link pins, which reach up beside them.
    "deep": [
        "setback", [("u_topo0", "MY"), ("u_topo1", "MY")],
        "channel", [("u_topo2", "R0"), ("u_topo3", "R0")],
        [("u_topo4", "MY"), ("u_topo5", "MY")],
        "channel", [("u_topo6", "R0"), ("u_topo7", "R0")],
        [("u_pos0", "MY"), ("u_pos1", "MY")],
        "channel", [("u_pos2", "R0"), ("u_table", "R0")],
        "channel", ("u_acc0", "R0"),
        "channel", ("u_acc1", "R0"),
        "channel", ("u_acc2", "R0"), "setback",
    ],
    # The same stacks with a channel at the west edge and one for each
    # position stack, so that no channel faces more than two stacks of
    # 64-bit macros.
    "deep_spread": [
        "channel", [("u_topo0", "R0"), ("u_topo1", "R0")],
        [("u_topo2", "MY"), ("u_topo3", "MY")],
        "channel", [("u_topo4", "R0"), ("u_topo5", "R0")],
        [("u_topo6", "MY"), ("u_topo7", "MY")],
        "channel", [("u_pos0", "R0"), ("u_pos1", "R0")],
        "channel", [("u_pos2", "R0"), ("u_table", "R0")],
        "channel", ("u_acc0", "R0"),
        "channel", ("u_acc1", "R0"),
        "channel", ("u_acc2", "R0"), "setback",
    ],
}

GAPS = ("channel", "setback")


def column(slot):
    return slot if isinstance(slot, list) else [slot]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    instances = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def scan_twin(master):
    match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
    if not match:
        return None
    edge, size, suffix = match.groups()
    return f"SDF{edge}x{size}_{suffix}"


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--die-width", type=float, default=0.0,
                        help="fixed die width in um; 0 sizes the die from the netlist")
    parser.add_argument("--arrangement", choices=sorted(MACRO_ROWS), default="row")
    parser.add_argument("--end-setback", type=float, default=0.0,
                        help="width in um of each setback slot of the arrangement")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    # Areas after the scan swap
    cell_area = 0.0
    scan_area = 0.0
    macros = {}
    for master, name in instances:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros[name.split(".")[0]] = (name, master, width, height)
            continue
        cell_area += width * height
        twin = scan_twin(master)
        if twin:
            scan_area += (sizes[twin][0] - width) * height
    macro_area = sum(width * height for _, _, width, height in macros.values())

    macro_row = MACRO_ROWS[args.arrangement]
    planned = [name for slot in macro_row if slot not in GAPS for name, _ in column(slot)]
    if sorted(planned) != sorted(macros):
        sys.exit(f"floorplan: macros {sorted(macros)} do not match the row {sorted(planned)}")

    # Die and core
    # The die is exactly 1.5:1, its width on the abutment pitch. The core lies
    # on the row and site grid with a margin of 1.08 um (4 rows, 20 sites) on
    # the south and west, and at least that on the north and east.
    if args.die_width > 0:
        units = round(args.die_width / ABUT_PITCH)
        if abs(units * ABUT_PITCH - args.die_width) > 1e-6:
            sys.exit(f"floorplan: a die width of {args.die_width} um is off the {ABUT_PITCH} um pitch")
    else:
        needed = (cell_area + scan_area + macro_area) / args.utilization
        core_height = (-CORE_MARGIN + math.sqrt(CORE_MARGIN ** 2 + 4 * ASPECT * needed)) / (2 * ASPECT)
        units = math.ceil(ASPECT * (core_height + 2 * CORE_MARGIN) / ABUT_PITCH)
    die_width = round(units * ABUT_PITCH, 3)
    die_height = round(die_width / ASPECT, 3)
    rows = math.floor((die_height - 2 * CORE_MARGIN) / ROW_HEIGHT + 1e-9)
    core = [CORE_MARGIN, CORE_MARGIN,
            round(CORE_MARGIN + snap_down(die_width - 2 * CORE_MARGIN, SITE_WIDTH), 3),
            round(CORE_MARGIN + rows * ROW_HEIGHT, 3)]
    core_width = core[2] - core[0]

    # Macro row
    columns = [column(slot) for slot in macro_row if slot not in GAPS]
    macro_width = sum(max(macros[name][2] for name, _ in stack) for stack in columns)
    channels = macro_row.count("channel")
    setbacks = macro_row.count("setback")
    if setbacks and args.end_setback <= 0:
        sys.exit(f"floorplan: the arrangement {args.arrangement} needs --end-setback")
    setback = snap_up(args.end_setback, SITE_WIDTH) if setbacks else 0.0
    back_gaps = sum(1 for first, second in zip(macro_row, macro_row[1:]) if first not in GAPS and second not in GAPS)
    # Each column is snapped up to the site grid, so one site per column is held back.
    snapping = len(columns) * SITE_WIDTH
    channel = snap_down((core_width - macro_width - back_gaps * BACK_GAP - snapping - setbacks * setback) / channels,
                        SITE_WIDTH)
    if channel < CHANNEL_MIN:
        sys.exit(f"floorplan: a core of {core_width:.2f} um leaves channels of {channel:.2f} um, "
                 f"under {CHANNEL_MIN} um")

    places = {}
    x = core[0]
    previous = "channel"
    for slot in macro_row:
        if slot in GAPS:
            x += channel if slot == "channel" else setback
            previous = slot
            continue
        if previous not in GAPS:
            x += BACK_GAP
        previous = slot
        x = snap_up(x, SITE_WIDTH)
        top = core[3]
        for name, orientation in column(slot):
            full_name, master, width, height = macros[name]
            y = snap_down(top - height, M4_PITCH)
            places[name] = {"instance": full_name, "master": master, "orientation": orientation,
                            "x": round(x, 3), "y": round(y, 3), "width": width, "height": height}
            top = y - BACK_GAP
        x += max(macros[name][2] for name, _ in column(slot))
    if x > core[2] + 1e-6:
        sys.exit(f"floorplan: the macro row ends at {x:.3f} um, east of the core")

    # The last channel takes what the rounding left, so u_acc2 ends on the core
    # edge, or a setback short of it.
    last = places["u_acc2"]
    east_gap = setback if macro_row[-1] == "setback" else 0.0
    last["x"] = round(snap_down(core[2] - east_gap - last["width"], SITE_WIDTH), 3)

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "utilization_target": args.utilization,
        "cell_area_um2": round(cell_area, 3),
        "scan_area_um2": round(scan_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "channel_min_um": CHANNEL_MIN,
        "channel_um": round(channel, 3),
        "setback_um": round(setback, 3),
        "macros": places,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area  {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write("set macro_places {\n")
        for name, place in places.items():
            out.write(f"    {name:8} {{{place['x']:9.3f} {place['y']:9.3f} {place['orientation']}}}\n")
        out.write("}\n")

    utilization = (cell_area + scan_area + macro_area) / (core_width * (core[3] - core[1]))
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x "
          f"{core[3] - core[1]:.3f} um, channels {channel:.3f} um, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
