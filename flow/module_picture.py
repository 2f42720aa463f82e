#!/usr/bin/env python3
# ==============================================================================
# module_picture.py : placement picture coloured by module
# ==============================================================================

import argparse
import collections
import re
import sys

GROUPS = (
    ("link",         0xe41a1c, ("u_link_in.", "u_link_out.")),
    ("sequencer",    0xff7f00, ("u_sequencer.",)),
    ("force",        0x4daf4a, ("u_force.",)),
    ("accumulator0", 0x377eb8, ("u_accumulator0.", "u_acc0.")),
    ("accumulator1", 0x6a3d9a, ("u_accumulator1.", "u_acc1.")),
    ("accumulator2", 0x00bcd4, ("u_accumulator2.", "u_acc2.")),
    ("drain",        0xffff33, ("u_drain.",)),
    ("control",      0xf781bf, ("u_control.", "u_gate_reset.", "unit_id_q")),
)
SPARE_COLOUR = 0xffffff
MACRO_COLOUR = 0x808080

# Nets with more pins than this (clock, reset, scan enable) join no cells.
LARGEST_NET = 32


def module_of(name):
    name = name.replace("\\", "")
    for group, (_, _, prefixes) in enumerate(GROUPS):
        if name.startswith(prefixes):
            return group
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and components and nets):
        sys.exit(f"module_picture: {path} lacks units, die area, components or nets")
    scale = int(units.group(1))

    cells = {}
    pattern = r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for entry in components.group(1).split(";"):
        match = re.match(pattern, entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / scale, int(y) / scale, orient)

    members = []
    for entry in nets.group(1).split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry)
        pins = [pin for pin in pins if pin != "PIN"]
        if 1 < len(pins) <= LARGEST_NET:
            members.append(pins)
    return [int(value) / scale for value in die.groups()], cells, members


def assign_modules(cells, nets):
    neighbours = collections.defaultdict(set)
    for pins in nets:
        for pin in pins:
            neighbours[pin].update(pins)

    # Cells named after their module seed a search over the nets, and every
    # other cell takes the module of the nearest seed.
    group = {}
    queue = collections.deque()
    for cell in sorted(cells):
        found = module_of(cell)
        if found is not None:
            group[cell] = found
            queue.append(cell)
    while queue:
        cell = queue.popleft()
        for other in sorted(neighbours[cell]):
            if other not in group:
                group[other] = group[cell]
                queue.append(other)
    return group


def draw(die, cells, sizes, group, output, width):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hbu")
    layers = {}
    for name, colour in [("die", 0x000000), ("macro", MACRO_COLOUR), ("spare", SPARE_COLOUR)] + \
                        [(name, colour) for name, colour, _ in GROUPS]:
        layers[name] = (layout.layer(len(layers), 0), colour)

    def box(layer, x, y, w, h):
        top.shapes(layers[layer][0]).insert(db.DBox(x, y, x + w, y + h))

    box("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            box("spare", x, y, w, h)
        elif h > 1.0:
            box("macro", x, y, w, h)
        elif name in group:
            box(GROUPS[group[name]][0], x, y, w, h)

    render(layout, layers, die, output, width)


def render(layout, layers, die, output, width):
    """Saves the layout as a picture, each layer in its solid colour."""
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for name, (layer, colour) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = 0xc0c0c0 if name == "die" else colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(output, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, nets = read_def(args.def_path)
    group = assign_modules(cells, nets)
    counts = collections.Counter(GROUPS[group[name]][0] for name in cells if name in group)
    draw(die, cells, sizes, group, args.output, args.width)
    for name, colour, _ in GROUPS:
        print(f"module_picture: {name:13s} #{colour:06x} {counts[name]:6d} cells")
    print(f"module_picture: {sum(name.startswith('spare_') for name in cells)} spare cells in white")


if __name__ == "__main__":
    main()
