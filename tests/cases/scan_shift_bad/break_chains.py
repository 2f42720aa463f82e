#!/usr/bin/env python3
# ==============================================================================
# break_chains.py : netlist with crossed and cut scan chains
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Cross the ends of chains 3 and 9
first = ".Y(scan_out[3]))"
second = ".Y(scan_out[9]))"
if text.count(first) != 1 or text.count(second) != 1:
    sys.exit("break_chains: scan_out[3] and scan_out[9] are not each driven once")
text = text.replace(first, "@FIRST@").replace(second, first).replace("@FIRST@", second)

# Cut the scan input of the first scan flop
match = re.search(r"\n\s*SDF\w+\s+(\S+)\s*\([^;]*?\.SI\(([^)]*)\)", text)
if not match:
    sys.exit("break_chains: no scan flop found")
text = text[:match.start(2)] + "scan_cut" + text[match.end(2):]
text = text.replace("\n wire ", "\n wire scan_cut;\n wire ", 1)

with open(args.output, "w") as target:
    target.write(text)
print(f"break_chains: scan_out[3] and scan_out[9] crossed, scan input of {match.group(1)} cut")
