#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of a speed grade
# ==============================================================================
"""Write the design description of a speed grade or derivative: the patched
copy's with the period and target of every clock, and the functional
constraints, set to the level's, and its paths moved to the level's own copy
where it has one."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--relocate", nargs=2, metavar=("FROM", "TO"),
                        help="paths that start with FROM start with TO instead")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    if not design.get("clocks"):
        raise SystemExit(f"{args.source}: no clocks")
    for clock in design["clocks"]:
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
    design["flow"]["sdc"] = [args.sdc]
    if args.relocate:
        old, new = args.relocate
        moved = []

        def relocate(value):
            if isinstance(value, str) and value.startswith(old):
                moved.append(value)
                return new + value[len(old):]
            if isinstance(value, list):
                return [relocate(item) for item in value]
            if isinstance(value, dict):
                return {key: relocate(item) for key, item in value.items()}
            return value

        design = relocate(design)
        if not moved:
            raise SystemExit(f"{args.source}: no path starts with {old}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
