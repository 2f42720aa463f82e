#!/usr/bin/env python3
# ==============================================================================
# plant_load.py : parasitics with extra load at one SRAM input pin
# ==============================================================================
# Faulty input of the SRAM input slew check: a copy of sign-off's SS
# parasitics in which the node of one macro input pin carries an extra
# capacitance to ground, enough to take its slew over the macros' range.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--pin", required=True, help="INSTANCE/PIN, as u_pos1.u_macro/wd_in[5]")
parser.add_argument("--load-ff", type=float, required=True)
args = parser.parse_args()

instance, pin = args.pin.rsplit("/", 1)
escaped = instance.replace(".", "\\.")
units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
cap_unit = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)")
name_map = re.compile(r"^(\*\d+)\s+(\S+)$")

load = None
index = None
node = None
net = None
planted = 0


def plant(lines):
    """Adds the load to the node's ground capacitance in one net."""
    if not any(line.startswith(f"*I {node} ") for line in lines):
        return lines, False
    head = lines[0].split()
    lines[0] = f"{head[0]} {head[1]} {float(head[2]) + load:g}\n"
    section = None
    count = 0
    for number, line in enumerate(lines):
        if line.startswith("*"):
            if section == "*CAP" and not line.startswith("*CAP"):
                lines.insert(number, f"{count + 1} {node} {load:g}\n")
                return lines, True
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*CAP" and fields:
            count = max(count, int(fields[0]))
            if len(fields) == 3 and fields[1] == node:
                lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) + load:g}\n"
                return lines, True
    return lines, False


with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        match = cap_unit.match(line)
        if match:
            load = args.load_ff * 1e-3 / (float(match.group(1)) * units[match.group(2).upper()])
        match = name_map.match(line.strip())
        if match and match.group(2) in (escaped, instance):
            index = match.group(1)
            node = f"{index}:{pin}"
        if line.startswith("*D_NET"):
            net = []
        if net is None:
            target.write(line)
            continue
        net.append(line)
        if line.startswith("*END"):
            if node is not None:
                net, changed = plant(net)
                planted += changed
            target.writelines(net)
            net = None

if load is None or index is None:
    raise SystemExit(f"plant_load: no capacitance unit or no instance {instance} in {args.spef}")
if planted != 1:
    raise SystemExit(f"plant_load: pin node {node} found {planted} times")
print(f"plant_load: {args.load_ff:g} fF added at {args.pin} ({node})")
