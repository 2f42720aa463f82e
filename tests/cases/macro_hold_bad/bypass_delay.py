#!/usr/bin/env python3
# ==============================================================================
# bypass_delay.py : table write data without delay, one pin untimed
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

MACRO = "u_table.u_macro"
GROUP = "wd_in"
UNTIMED = "u_topo1.u_macro/we_in"
REPEATERS = ("BUF", "HB", "INV", "CKINV")
REGISTERS = ("SDF", "DFF")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# ------------------------------------------------------------------------------
# Write data straight from its registers
# ------------------------------------------------------------------------------
with open(args.netlist) as source:
    text = source.read()

drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|\S+)\s*\(([^;]*)\);", text, re.M):
    master, body = match.groups()
    if not master.startswith(REPEATERS + REGISTERS):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^(){}]*)\)", body))
    output = pins.get("QN") if master.startswith(REGISTERS) else pins.get("Y")
    if output:
        drivers[output.strip()] = (master, pins)

instance = re.search(r"^\s*fakeram\w+\s+\\" + re.escape(MACRO) + r"\s+\(([^;]*)\);", text, re.M)
if not instance:
    sys.exit(f"bypass_delay: no macro {MACRO}")
bus = re.search(r"\." + GROUP + r"\(\{([^}]*)\}\)", instance.group(1))
if not bus:
    sys.exit(f"bypass_delay: {MACRO} has no bus {GROUP}")

# The buffers and inverters between register and pin are skipped, so a bit
# may change polarity, which the timing check does not see.
nets = [net.strip() for net in bus.group(1).split(",")]
moved = 0
for index, net in enumerate(nets):
    source_net = net
    while source_net in drivers and drivers[source_net][0].startswith(REPEATERS):
        source_net = drivers[source_net][1].get("A", "").strip()
    if source_net != net and source_net in drivers and drivers[source_net][0].startswith(REGISTERS):
        nets[index] = source_net
        moved += 1
if not moved:
    sys.exit(f"bypass_delay: no bit of {MACRO} {GROUP} comes from a register through buffers and inverters")

start = instance.start(1) + bus.start(1)
end = instance.start(1) + bus.end(1)
# An escaped name ends at white space.
text = text[:start] + ",\n    ".join(net + " " if net.startswith("\\") else net for net in nets) + text[end:]
with open(os.path.join(args.out, "netlist.v"), "w") as target:
    target.write(text)

# ------------------------------------------------------------------------------
# Constraints with one hold check cut
# ------------------------------------------------------------------------------
folder = os.path.dirname(os.path.abspath(args.sdc))
for path in glob.glob(os.path.join(folder, "*.sdc")) + glob.glob(os.path.join(folder, "*.tcl")):
    shutil.copy(path, args.out)
with open(os.path.join(args.out, os.path.basename(args.sdc)), "a") as target:
    target.write(f"\n# Faulty input: this pin must show as a data pin with no hold path.\n"
                 f"set_false_path -hold -to [get_pins {{{UNTIMED}}}]\n")
print(f"bypass_delay: {moved} of {len(nets)} bits of {MACRO} {GROUP} wired to their registers, "
      f"no hold check at {UNTIMED}")
