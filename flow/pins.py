#!/usr/bin/env python3
# ==============================================================================
# pins.py : pin order and positions of hbu
# ==============================================================================

import argparse
import json
import re
import sys

M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
LINK_BAND_START = 4.0
SOUTH_PITCH = 0.480
SCAN_CHAINS = 16


def read_ports(netlist):
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                ports[name] = (direction, width)
            elif line.startswith("endmodule"):
                break
    return ports


def bits(ports, name):
    width = ports[name][1]
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]


def on_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--link-band-share", type=float, default=0.45,
                        help="top of the link pin band as a share of the die height")
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    with open(args.floorplan) as text:
        plan = json.load(text)
    _, _, die_width, die_height = plan["die"]
    core = plan["core"]

    pins = {}

    # West and east links
    # Both edges use one y-order from the south, so abutted copies meet pin for
    # pin: credit, valid, then the flit from bit 0 up.
    west = ["west_credit", "west_valid"] + bits(ports, "west_flit")
    east = ["east_credit", "east_valid"] + bits(ports, "east_flit")
    band = args.link_band_share * die_height - LINK_BAND_START
    pitch = max(M4_PITCH, M4_PITCH * int(band / len(west) / M4_PITCH))
    for index, (west_pin, east_pin) in enumerate(zip(west, east)):
        y = on_track(LINK_BAND_START + index * pitch, M4_PITCH, M4_OFFSET)
        pins[west_pin] = {"edge": "west", "layer": "M4", "x": 0.0, "y": y}
        pins[east_pin] = {"edge": "east", "layer": "M4", "x": die_width, "y": y}

    # South edge
    # Chain i runs from scan_in[i] to scan_out[i], which sit side by side at the
    # middle of the i-th sixteenth of the core, so chains can be stitched in
    # stripes. Clock, reset, strap and scan enable take the middle.
    core_width = core[2] - core[0]
    for chain in range(SCAN_CHAINS):
        middle = core[0] + (chain + 0.5) * core_width / SCAN_CHAINS
        for name, shift in ((f"scan_in[{chain}]", -SOUTH_PITCH), (f"scan_out[{chain}]", SOUTH_PITCH)):
            pins[name] = {"edge": "south", "layer": "M5",
                          "x": on_track(middle + shift / 2, M5_PITCH, M5_OFFSET), "y": 0.0}
    central = ["rst_n"] + bits(ports, "unit_id") + ["clk", "scan_en"]
    start = die_width / 2 - (len(central) - 1) / 2 * SOUTH_PITCH
    for index, name in enumerate(central):
        pins[name] = {"edge": "south", "layer": "M5",
                      "x": on_track(start + index * SOUTH_PITCH, M5_PITCH, M5_OFFSET), "y": 0.0}

    expected = [bit for name in ports for bit in bits(ports, name)]
    missing = sorted(set(expected) - set(pins))
    unknown = sorted(set(pins) - set(expected))
    if missing or unknown:
        sys.exit(f"pins: no place for {missing}, no port for {unknown}")

    with open(args.json, "w") as out:
        json.dump(pins, out, indent=2)
    with open(args.tcl, "w") as out:
        for name, pin in pins.items():
            out.write(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} "
                      f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary\n")
    print(f"pins: {len(pins)} placed, link pitch {pitch:.3f} um")


if __name__ == "__main__":
    main()
