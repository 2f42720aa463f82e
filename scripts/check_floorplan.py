#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed hbu against its floorplan and scan targets
# ==============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
ASPECT = 1.5
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
UTILIZATION = 53.0
# Copies abut west to east: the die width is a whole number of sites and of M5
# tracks, whose least common multiple is 0.432 um.
ABUT_PITCH = 0.432
UTILIZATION_TOLERANCE = 0.5
MACRO_KEEP_OUT = 2.0
CHANNEL_MIN = 10.0
SCAN_CHAINS = 16
MACRO_ORDER = ["u_topo0", "u_topo1", "u_pos0", "u_pos1", "u_pos2",
               "u_table", "u_acc0", "u_acc1", "u_acc2"]
WEST_PORTS = ("west_flit", "west_valid", "west_credit")
EAST_PORTS = ("east_flit", "east_valid", "east_credit")
# Each scan output is gated with scan_en on pin B, so pin A of an AND2 passes
# the chain. The shift simulation of the final netlist checks the gate.
PASS_THROUGH = ("BUF", "HB", "INV", "AND2")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18} {detail}")
        if not passed:
            self.failures.append(name)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    pin = "supply"
                elif words[0] == "RECT" and pin not in (None, "supply"):
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + ROW_HEIGHT))
    design["rows"] = rows

    # Unplaced cells of the floorplan stage count for area, at no place.
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orientation = place.groups() if place else (0, 0, None)
        components[unescape(match.group(1))] = (match.group(2), int(x) / scale, int(y) / scale, orientation)
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if not layers or not place:
            continue
        pins[unescape(match.group(1))] = {
            "layer": layers[0][0],
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            nets[unescape(match.group(1))] = [(unescape(owner), pin) for owner, pin in terminals]
    design["nets"] = nets
    return design


def port_base(name):
    return name.split("[")[0]


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def overlap(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_outline(report, design, floorplan, masters, limits, utilization_max, utilization_min):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    pitches = width / ABUT_PITCH
    report.check("outline", abs(width - ASPECT * height) < 0.0015 and abs(pitches - round(pitches)) < 1e-6,
                 f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
                 f"{pitches:.2f} abutment pitches of {ABUT_PITCH} um")

    # The die area goal of the limits, where they give one
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if goals:
        low = max(goal.get("min", 0.0) for goal in goals)
        high = min(goal.get("max", float("inf")) for goal in goals)
        area = width * height
        report.check("die area", low <= area <= high,
                     f"{area:.1f} um2, goal {low:g} to {high:g} um2")

    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]
    on_grid = all(abs(row[1] / ROW_HEIGHT - round(row[1] / ROW_HEIGHT)) < 1e-6 and
                  abs(row[0] / SITE_WIDTH - round(row[0] / SITE_WIDTH)) < 1e-6 for row in design["rows"])
    report.check("core grid", on_grid and core[0] >= left and core[2] <= right,
                 f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, rows on the row and site grid")

    # Utilization is judged on the placed design: standard cells, taps and
    # macros over the core, after repair and before the clock tree.
    area = 0.0
    for master, *_ in design["components"].values():
        size = masters.get(master, {"size": (0.0, 0.0)})["size"]
        area += size[0] * size[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    if utilization_min is not None:
        report.check("utilization", utilization >= utilization_min,
                     f"{utilization:.2f}% of the core when placed, at least {utilization_min:.0f}%")
    elif utilization_max is not None:
        report.check("utilization", utilization <= utilization_max,
                     f"{utilization:.2f}% of the core when placed, at most {utilization_max:.0f}%")
    else:
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.2f}% of the core when placed, target {UTILIZATION:.0f}%")
    return core


def macro_boxes(design, masters):
    boxes = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = masters[master]["size"]
        if orientation in ("N", "FS", "R0", "MX"):
            pin_side = "west" if min(masters[master]["pin_x"]) < width / 2 else "east"
        else:
            pin_side = "east" if min(masters[master]["pin_x"]) < width / 2 else "west"
        boxes[name.split(".")[0]] = {"name": name, "box": (x, y, x + width, y + height),
                                     "orientation": orientation, "pin_side": pin_side}
    return boxes


def check_macros(report, design, masters, core, stacked, expected_order):
    boxes = macro_boxes(design, masters)
    order = [name for name, _ in sorted(boxes.items(), key=lambda item: (item[1]["box"][0], -item[1]["box"][1]))]
    report.check("macro order", order == expected_order, "west to east, then north to south: " + " ".join(order))

    # A stacked macro sits right under another one, on the same west edge.
    misplaced = []
    for name, macro in boxes.items():
        x0, y0, x1, y1 = macro["box"]
        if name not in stacked:
            if abs(y1 - core[3]) >= ROW_HEIGHT:
                misplaced.append(name)
            continue
        above = [other for other in boxes.values()
                 if other is not macro and abs(other["box"][0] - x0) < 0.001 and 0 < other["box"][1] - y1 < 1.0]
        if not above:
            misplaced.append(name)
    report.check("macro row", not misplaced,
                 "every macro ends on the north edge of the core" +
                 (f", or right under another ({', '.join(stacked)})" if stacked else "") +
                 (f"; not so: {', '.join(misplaced)}" if misplaced else ""))

    narrow = []
    for name, macro in boxes.items():
        x0, y0, x1, y1 = macro["box"]
        if macro["pin_side"] == "west":
            facing = [other["box"][2] for other in boxes.values()
                      if other is not macro and other["box"][2] <= x0 and overlap(y0, y1, other["box"][1], other["box"][3])]
            channel = x0 - max(facing + [design["die"][0]])
        else:
            facing = [other["box"][0] for other in boxes.values()
                      if other is not macro and other["box"][0] >= x1 and overlap(y0, y1, other["box"][1], other["box"][3])]
            channel = min(facing + [design["die"][2]]) - x1
        if channel < CHANNEL_MIN:
            narrow.append(f"{name} {macro['orientation']} {channel:.2f} um")
    report.check("channels", not narrow,
                 ", ".join(narrow) if narrow else f"every pin edge faces a channel of {CHANNEL_MIN:.0f} um or more")

    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        info = masters.get(master)
        if not info or info["class"] == "BLOCK" or info["class"].startswith("CORE WELLTAP"):
            continue
        width, height = info["size"]
        for macro in boxes.values():
            x0, y0, x1, y1 = macro["box"]
            if overlap(x, x + width, x0 - MACRO_KEEP_OUT, x1 + MACRO_KEEP_OUT) and \
               overlap(y, y + height, y0 - MACRO_KEEP_OUT, y1 + MACRO_KEEP_OUT):
                intruders.append(name)
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {MACRO_KEEP_OUT} um of a macro" +
                 (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design, masters, limits, below_macros, clearance):
    left, bottom, right, top = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = port_base(name)
        if pin["x"] <= left + 0.5:
            edge = "west"
        elif pin["x"] >= right - 0.5:
            edge = "east"
        elif pin["y"] <= bottom + 0.5:
            edge = "south"
        elif pin["y"] >= top - 0.5:
            edge = "north"
        else:
            edge = "inside"
        if base in WEST_PORTS:
            wanted = "west"
        elif base in EAST_PORTS:
            wanted = "east"
        else:
            wanted = "south"
        if edge != wanted or (wanted in ("west", "east") and pin["y"] > (bottom + top) / 2):
            wrong.append(f"{name} on {edge}")
    report.check("pin sides", not wrong, ", ".join(wrong[:4]) if wrong else
                 "links on the southern half of west and east, the rest on the south edge")

    unmatched = []
    for name, pin in design["pins"].items():
        if port_base(name) in WEST_PORTS:
            twin = design["pins"].get("east_" + name[len("west_"):])
            if twin is None or abs(twin["y"] - pin["y"]) > 0.001:
                unmatched.append(name)
    report.check("link order", not unmatched,
                 ", ".join(unmatched[:4]) if unmatched else "west and east link pins share their y-order")

    # No link pin may face a macro or its keep-out, on either edge.
    if below_macros:
        ceiling = min(macro["box"][1] for macro in macro_boxes(design, masters).values()) - MACRO_KEEP_OUT
        high = [name for name, pin in design["pins"].items()
                if port_base(name) in WEST_PORTS + EAST_PORTS and pin["y"] >= ceiling]
        highest = max(pin["y"] for name, pin in design["pins"].items() if port_base(name) in WEST_PORTS + EAST_PORTS)
        report.check("link band", not high,
                     f"link pins up to y = {highest:.3f} um, keep-outs from {ceiling:.3f} um" +
                     (f"; {len(high)} above, such as {high[0]}" if high else ""))

    # Where macros reach down beside the link pins, every keep-out in the
    # pins' band stands back from the edge by the clearance.
    if clearance is not None:
        links = [pin for name, pin in design["pins"].items() if port_base(name) in WEST_PORTS + EAST_PORTS]
        low = min(pin["y"] for pin in links)
        high = max(pin["y"] for pin in links)
        nearest = []
        for name, macro in macro_boxes(design, masters).items():
            x0, y0, x1, y1 = macro["box"]
            if overlap(low, high, y0 - MACRO_KEEP_OUT, y1 + MACRO_KEEP_OUT):
                nearest.append((x0 - MACRO_KEEP_OUT - left, name))
                nearest.append((right - x1 - MACRO_KEEP_OUT, name))
        close = [f"{name} {gap:.2f} um" for gap, name in sorted(nearest) if gap < clearance]
        least = min(nearest)[0] if nearest else None
        report.check("link clearance", not close,
                     f"link pins from y = {low:.3f} to {high:.3f} um, " +
                     (f"nearest keep-out in their band {least:.2f} um from the edge, bound {clearance:.1f} um"
                      if nearest else "no keep-out in their band") +
                     (f"; too close: {', '.join(close[:4])}" if close else ""))

    top_layer = LAYERS.index(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and LAYERS.index(pin["layer"]) > top_layer]
    supplies = {name: pin["layers"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    fed = supplies and all(layers == [supply_layer] for layers in supplies.values())
    report.check("pin layers", not high and fed,
                 f"signal pins up to {limits['routing']['top_layer']}, supply pins on {supply_layer}" +
                 (f"; over: {', '.join(high[:4])}" if high else "") + ("" if fed else "; supplies elsewhere"))


def check_routing_settings(report, flow, limits):
    top_layer = limits["routing"]["top_layer"]
    found = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        with open(path) as script:
            for match in re.finditer(r"set_routing_layers\s+(.*)", script.read()):
                found += re.findall(r"-(?:signal|clock)\s+M\d+-(M\d+)", match.group(1))
    good = found and all(LAYERS.index(layer) <= LAYERS.index(top_layer) for layer in found)
    report.check("routing layers", bool(good),
                 f"the flow routes up to {', '.join(sorted(set(found))) or 'no set layer'}, limit {top_layer}")


def check_scan(report, design):
    loads = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            loads.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net
    components = design["components"]
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}

    def next_scan_pins(net, depth=0):
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif owner in flops and pin == "SI":
                found.append((owner, "SI"))
            elif depth < 8 and components.get(owner, ("",))[0].startswith(PASS_THROUGH) and pin == "A":
                output = drivers.get((owner, "Y"))
                if output:
                    found += next_scan_pins(output, depth + 1)
        return found

    lengths = []
    seen = set()
    broken = []
    for chain in range(SCAN_CHAINS):
        net = drivers.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            following = next_scan_pins(net) if net else []
            flop_pins = [owner for owner, pin in following if pin == "SI"]
            ends = [pin for owner, pin in following if owner == "PIN"]
            if flop_pins and len(flop_pins) == 1 and flop_pins[0] not in seen:
                seen.add(flop_pins[0])
                length += 1
                net = drivers.get((flop_pins[0], "QN"))
                continue
            if f"scan_out[{chain}]" not in ends or flop_pins:
                broken.append(chain)
            break
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not broken and len(seen) == len(flops) and balanced,
                 f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} chains whole, {len(seen)} of {len(flops)} scan flops, "
                 f"lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", required=True, help="layout after the floorplan stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", default="signoff/hbu.limits.toml")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--utilization-max", type=float,
                        help="bound in percent for a level whose outline another level fixed, "
                             "in place of the target of 53%%")
    parser.add_argument("--utilization-min", type=float,
                        help="floor in percent, in place of the target of 53%%")
    parser.add_argument("--stacked", nargs="*", default=[],
                        help="macros that sit under another macro instead of on the north edge")
    parser.add_argument("--link-band-below-macros", action="store_true",
                        help="every link pin lies south of every macro keep-out")
    parser.add_argument("--link-clearance", type=float,
                        help="least distance in um from the east and west edges to a macro keep-out "
                             "beside the link pins")
    parser.add_argument("--macro-order", nargs="+", default=MACRO_ORDER,
                        help="macros west to east, then north to south")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)

    report = Report()
    core = check_outline(report, placed, floorplan, masters, limits, args.utilization_max, args.utilization_min)
    check_macros(report, placed, masters, core, args.stacked, args.macro_order)
    check_pins(report, placed, masters, limits, args.link_band_below_macros, args.link_clearance)
    check_routing_settings(report, args.flow, limits)
    check_scan(report, placed)

    print(f"{len(report.failures)} failed" if report.failures else "floorplan and scan targets met")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
