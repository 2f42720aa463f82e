#!/usr/bin/env python3
# ==============================================================================
# frozen_start.py : a layout without the macros that a level replaced
# ==============================================================================
"""Write a copy of a DEF without the components of the given masters and
their pins on nets, as the start of a frozen check of a level whose macro
views do not hold those masters. Die, rows, pins and every other cell stay."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--drop-master", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.layout) as source:
        lines = source.readlines()

    dropped = set()
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section:
            match = component.match(line)
            if match and match.group(2) in args.drop_master:
                dropped.add(match.group(1))
    if not dropped:
        sys.exit(f"frozen_start: no component of {', '.join(args.drop_master)} in {args.layout}")

    names = "|".join(re.escape(name) for name in sorted(dropped))
    connection = re.compile(r"\(\s*(?:" + names + r")\s+\S+\s*\)")
    kept = []
    section = None
    skipping = False
    count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            header = len(kept)
            kept.append(line)
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = None
            kept[header] = f"COMPONENTS {count} ;\n"
        elif section == "COMPONENTS":
            match = component.match(line)
            if match:
                skipping = match.group(1) in dropped
                count += not skipping
            if skipping:
                continue
        kept.append(connection.sub("", line))

    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"frozen_start: {len(dropped)} components of {', '.join(args.drop_master)} left out: "
          f"{', '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
