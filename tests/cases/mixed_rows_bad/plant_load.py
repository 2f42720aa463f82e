#!/usr/bin/env python3
# ==============================================================================
# plant_load.py : parasitics with extra load on one port
# ==============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--port", required=True)
parser.add_argument("--load-ff", type=float, required=True)
args = parser.parse_args()

units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
cap_unit = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)")


def plant(net, load):
    if f"*P {args.port} " not in "".join(net):
        return net, False
    head = net[0].split()
    net[0] = f"{head[0]} {head[1]} {float(head[2]) + load:g}\n"
    section = None
    for index, line in enumerate(net):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) == 3 and fields[1] == args.port:
            net[index] = f"{fields[0]} {fields[1]} {float(fields[2]) + load:g}\n"
            return net, True
    return net, False


load = None
net = None
planted = 0
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        match = cap_unit.match(line)
        if match:
            load = args.load_ff * 1e-3 / (float(match.group(1)) * units[match.group(2).upper()])
        if line.startswith("*D_NET"):
            net = []
        if net is None:
            target.write(line)
            continue
        net.append(line)
        if line.startswith("*END"):
            net, changed = plant(net, load)
            planted += changed
            target.writelines(net)
            net = None

if planted != 1:
    raise SystemExit(f"plant_load: port node {args.port} found {planted} times")
print(f"plant_load: {args.load_ff:g} fF added at port node {args.port}")
