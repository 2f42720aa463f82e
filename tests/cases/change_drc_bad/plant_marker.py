#!/usr/bin/env python3
# ==============================================================================
# plant_marker.py : DRC reports of a change with one marker more
# ==============================================================================

import argparse
import os

# A spacing marker in the channel of the position copies, beside group 57
X, Y = 79.118, 128.018
MARKER = """  <item>
   <tags/>
   <category>'M3.S.1'</category>
   <cell>hbu</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <comment/>
   <image/>
   <values>
    <value>polygon: (79.100,128.000;79.100,128.036;79.136,128.036;79.136,128.000)</value>
   </values>
  </item>
"""

parser = argparse.ArgumentParser()
parser.add_argument("--windows", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

target = None
with open(args.windows) as table:
    for line in table:
        name, left, bottom, right, top = line.split()
        if float(left) <= X < float(right) and float(bottom) <= Y < float(top):
            target = name
if target is None:
    raise SystemExit(f"plant_marker: no window of {args.windows} holds ({X}, {Y})")

os.makedirs(args.out, exist_ok=True)
for file in os.listdir(args.folder):
    if file.endswith((".lyrdb", ".log")) and file != f"final_{target}.lyrdb":
        link = os.path.join(args.out, file)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(args.folder, file)), link)
with open(os.path.join(args.folder, f"final_{target}.lyrdb")) as source:
    text = source.read()
if text.count("</items>") != 1:
    raise SystemExit(f"plant_marker: final_{target}.lyrdb has no single items section")
with open(os.path.join(args.out, f"final_{target}.lyrdb"), "w") as output:
    output.write(text.replace("</items>", MARKER + " </items>"))
print(f"plant_marker: one M3.S.1 marker added to window {target} in {args.out}")
