#!/usr/bin/env python3
# ==============================================================================
# skew_models.py : timing models with wrong arcs at every corner
# ==============================================================================

import argparse
import os
import re

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Each entry: corner, pin pattern, timing type, table kinds, and the offset in
# ps, or None to drop the whole arc. One link input bit is moved alone, so the
# check must catch it on that bit and not only on the worst one.
FAULTS = [
    ("ss", r"west_flit\[40\]", "setup_rising", ("rise_constraint", "fall_constraint"), 15.0),
    ("ss", r"rst_n", "hold_rising", (), None),
    ("tt", r"scan_in\[\d+\]", "hold_rising", ("rise_constraint", "fall_constraint"), -8.0),
    ("ff", r"east_flit\[\d+\]|east_valid|west_credit", "rising_edge", ("cell_rise", "cell_fall"), 12.0),
    ("ff", r"unit_id\[\d+\]", "setup_rising", ("rise_constraint", "fall_constraint"), -10.0),
]

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TABLE = re.compile(r"^\s*(\w+)\(\w+\)\s*\{")
KIND = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


def shift_numbers(line, offset):
    def shifted(match):
        values = [float(value) + offset for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in values) + '"'
    return re.sub(r'"([-0-9.,e]+)"', shifted, line)


def edit_arc(lines, faults):
    kind = next((match.group(1) for match in map(KIND.match, lines) if match), "")
    for _, _, timing_type, tables, offset in faults:
        if timing_type != kind:
            continue
        if offset is None:
            return []
        edited = []
        table = None
        for line in lines:
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            elif line.strip() == "}":
                table = None
            elif table in tables and '"' in line and "index_" not in line:
                line = shift_numbers(line, offset)
            edited.append(line)
        lines = edited
    return lines


def skew(source, target, corner):
    faults = [fault for fault in FAULTS if fault[0] == corner]
    output = []
    pin = None
    arc = None
    depth = 0
    with open(source) as model:
        for line in model:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
            if arc is None and TIMING.match(line):
                arc = []
                depth = 0
            if arc is None:
                output.append(line)
                continue
            arc.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                matching = [fault for fault in faults if re.fullmatch(fault[1], pin or "")]
                output.extend(edit_arc(arc, matching) if matching else arc)
                arc = None
    with open(target, "w") as model:
        model.writelines(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for corner in ("ss", "tt", "ff"):
        skew(os.path.join(arguments.views, f"hbu_{corner}.lib"), os.path.join(arguments.out, f"hbu_{corner}.lib"),
             corner)


if __name__ == "__main__":
    main()
