#!/usr/bin/env python3
"""Worst setup endpoints of layout stages, by class.

Reads the setup reports that each stage of the flow writes (the ten worst
endpoints of each path group, STAGE_setup.rpt) and prints, for each stage,
the worst slack of each class of path among them, with the count of the
endpoints of that class. Classes are those of worst_paths.py. A report with
no path, or a path without its slack, is an error.
"""

import argparse
import re
import sys
from pathlib import Path

from worst_paths import path_class


def read_paths(path):
    paths = []
    start = end = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            start, end = match.group(1), None
            continue
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"^\s*(-?\d+(\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"stage_paths: slack without its path in {path}")
            paths.append((start, end, float(match.group(1))))
            start = end = None
    if not paths:
        sys.exit(f"stage_paths: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder of a level or attempt")
    parser.add_argument("--stages", nargs="+", default=["3_place", "4_cts", "5_route"])
    arguments = parser.parse_args()
    for stage in arguments.stages:
        classes = {}
        for start, end, slack in read_paths(Path(arguments.build) / f"{stage}_setup.rpt"):
            name = path_class(start.replace("\\", ""), end.replace("\\", ""))
            worst, count = classes.get(name, (slack, 0))
            classes[name] = (min(worst, slack), count + 1)
        listed = ", ".join(f"{name} {worst:+.1f} ({count})" for name, (worst, count) in
                           sorted(classes.items(), key=lambda item: item[1][0]))
        print(f"{stage:8s} {listed}")


if __name__ == "__main__":
    main()
