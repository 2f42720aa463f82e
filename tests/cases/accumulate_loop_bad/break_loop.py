#!/usr/bin/env python3
# ==============================================================================
# break_loop.py : accumulate loop with a register, clock cut to 400 ps
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

REGISTER = "u_accumulator1.sum[7]"
PERIOD = 400

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# ------------------------------------------------------------------------------
# Register after one sum bit
# ------------------------------------------------------------------------------
with open(args.netlist) as source:
    text = source.read()

pattern = r"\n\s*(SDF\w+)\s+(\\" + re.escape(REGISTER) + r"\S*\s)\s*\(([^;]*)\);"
match = re.search(pattern, text)
if not match:
    sys.exit(f"break_loop: no scan flop {REGISTER}")
master, _, pins = match.groups()
connections = dict(re.findall(r"\.(\w+)\(([^)]*)\)", pins))
output = connections["QN"]

# Every load of the sum bit moves behind the new register.
text = text[:match.start()] + "@REGISTER@" + text[match.end():]
text = re.sub(r"\(" + re.escape(output) + r"\)", "(loop_break_q)", text)
text = text.replace("@REGISTER@", match.group(0))
text = text.replace("\nendmodule", f"\n {master} loop_break (.CLK({connections['CLK']}),\n"
                                   f"    .D({output}),\n    .QN(loop_break_q),\n"
                                   f"    .SE({connections['SE']}),\n    .SI({output}));\nendmodule", 1)
text = text.replace("\n wire ", "\n wire loop_break_q;\n wire ", 1)
with open(os.path.join(args.out, "netlist.v"), "w") as target:
    target.write(text)

# ------------------------------------------------------------------------------
# Clock of 400 ps
# ------------------------------------------------------------------------------
# A speed grade's SDC sources the others from its own folder, so the folder
# is copied, and the one 'set period' line of the files read is replaced.
folder = os.path.dirname(os.path.abspath(args.sdc))
for path in glob.glob(os.path.join(folder, "*.sdc")) + glob.glob(os.path.join(folder, "*.tcl")):
    shutil.copy(path, args.out)
read = [os.path.basename(args.sdc)]
found = 0
for name in read:
    path = os.path.join(args.out, name)
    with open(path) as source:
        constraints, count = re.subn(r"^set period .*$", f"set period {PERIOD}", source.read(), flags=re.M)
    read += re.findall(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]", constraints, re.M)
    if count:
        with open(path, "w") as target:
            target.write(constraints)
    found += count
if found != 1:
    sys.exit(f"break_loop: the clock period is set by {found} 'set period' lines, not one")
print(f"break_loop: register loop_break behind {REGISTER}, clock period {PERIOD} ps")
