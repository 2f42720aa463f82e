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

# Turn the last scan flop into a plain one, which only the spare flops may be
matches = list(re.finditer(r"\n(\s*)SDFHx1_ASAP7_75t_(\w+)\s+(\S+)\s*\(([^;]*?)\);", text))
if len(matches) < 2:
    sys.exit("break_chains: too few scan flops")
last = matches[-1]
pins = re.sub(r"\s*\.S[IE]\([^)]*\),?", "", last.group(4)).rstrip().rstrip(",")
plain = f"\n{last.group(1)}DFFHQNx1_ASAP7_75t_{last.group(2)} {last.group(3)} ({pins});"
text = text[:last.start()] + plain + text[last.end():]

with open(args.output, "w") as target:
    target.write(text)
print(f"break_chains: scan_out[3] and scan_out[9] crossed, scan input of {match.group(1)} cut, "
      f"{last.group(3)} made a plain flop")
