#!/usr/bin/env python3
# ==============================================================================
# float_valid.py : netlist whose east_valid is never driven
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

# The cell that drives the port takes an input that nothing drives.
match = re.search(r"\n\s*(?:BUF|HB)\w+\s+(\S+)\s*\(\.A\(([^)]*)\),\s*\.Y\(east_valid\)\);", text)
if not match:
    sys.exit("float_valid: east_valid is not driven by a buffer")
text = text[:match.start(2)] + "east_valid_open" + text[match.end(2):]
text = text.replace("\n wire ", "\n wire east_valid_open;\n wire ", 1)

with open(args.output, "w") as target:
    target.write(text)
print(f"float_valid: input of {match.group(1)}, which drives east_valid, left open")
