#!/usr/bin/env python3
# ==============================================================================
# raise_slvt.py : netlist with two cells in five on SLVT
# ==============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

cell = re.compile(r"^(\s*)(?!FILLER|TAPCELL|DECAP)(\w+)_ASAP7_75t_(?:L|R)(\s)")
changed = 0
seen = 0
with open(args.netlist) as source, open(args.output, "w") as target:
    for line in source:
        match = cell.match(line)
        if match:
            seen += 1
            if seen % 5 < 2:
                line = cell.sub(r"\1\2_ASAP7_75t_SL\3", line, count=1)
                changed += 1
        target.write(line)
print(f"raise_slvt: {changed} of {seen} cells moved to SLVT")
