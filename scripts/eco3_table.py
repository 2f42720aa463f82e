#!/usr/bin/env python3
# ==============================================================================
# eco3_table.py : touched pins of ECO 3 before and after, on both extractions
# ==============================================================================
# Joins the ECO stage's table (the flow's extraction, eco3_paths.txt) with the
# figures of flow/pin_figures.tcl on sign-off's extraction of ECO 2's layout
# (before) and of ECO 3's (after). It fails when a touched pin is over the
# limit on sign-off's extraction, or when the stage's bar on the flow's
# extraction is higher than the limit less the largest excess of sign-off's
# slew over the flow's at the touched pins.

import argparse
import sys


def read_flow(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:1] != ["pin"] or len(header) != 7:
            sys.exit(f"eco3_table: {path} has no table header")
        for line in table:
            fields = line.split()
            if not fields or fields[0] == "worst":
                continue
            if len(fields) != 7:
                sys.exit(f"eco3_table: line not understood in {path}: {line.rstrip()}")
            rows[fields[0]] = dict(zip(header[1:], fields[1:]))
    if not rows:
        sys.exit(f"eco3_table: {path} lists no pin")
    return rows


def read_figures(path):
    rows = {}
    ended = False
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
                continue
            if len(fields) != 3:
                sys.exit(f"eco3_table: line not understood in {path}: {line.rstrip()}")
            rows[fields[0]] = fields[1:]
    if not ended:
        sys.exit(f"eco3_table: {path} is incomplete")
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="eco3_paths.txt of the ECO stage")
    parser.add_argument("--folder", required=True, help="before_SS.tsv, before_FF.tsv, after_SS.tsv, after_FF.tsv")
    parser.add_argument("--bar", type=float, required=True, help="the stage's slew bar on the flow's extraction, ps")
    parser.add_argument("--limit", type=float, required=True, help="the slew rule, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        figures = {name: read_figures(f"{args.folder}/{name}.tsv")
                   for name in ("before_SS", "before_FF", "after_SS", "after_FF")}
    except OSError as error:
        sys.exit(f"eco3_table: {error}")

    lines = ["Touched pins of ECO 3: slew at SS on the flow's extraction (flow) and on sign-off's (sign-off),",
             "setup at SS and hold at FF on sign-off's; before is ECO 2's layout, after is ECO 3's; ps",
             "",
             f"{'pin':30} {'flow':>7} {'flow':>7} {'sign-off':>8} {'sign-off':>8} {'setup':>7} {'setup':>7}"
             f" {'hold':>6} {'hold':>6} {'excess':>7}",
             f"{'':30} {'before':>7} {'after':>7} {'before':>8} {'after':>8} {'before':>7} {'after':>7}"
             f" {'before':>6} {'after':>6} {'after':>7}"]
    excesses = []
    over = []
    for pin, row in flow.items():
        for name, table in figures.items():
            if pin not in table:
                sys.exit(f"eco3_table: {pin} is missing from {name}.tsv")
        slew_before, setup_before = figures["before_SS"][pin]
        slew_after, setup_after = figures["after_SS"][pin]
        hold_before = figures["before_FF"][pin][1]
        hold_after = figures["after_FF"][pin][1]
        excess = "-"
        if number(slew_after) is None or number(row["slew_after"]) is None:
            sys.exit(f"eco3_table: {pin} has no slew after the change")
        difference = number(slew_after) - number(row["slew_after"])
        excesses.append((difference, pin))
        excess = f"{difference:+.1f}"
        if number(slew_after) > args.limit:
            over.append(f"{pin} {slew_after} ps")
        lines.append(f"{pin:30} {row['slew_before']:>7} {row['slew_after']:>7} {slew_before:>8} {slew_after:>8}"
                     f" {setup_before:>7} {setup_after:>7} {hold_before:>6} {hold_after:>6} {excess:>7}")

    largest, where = max(excesses)
    allowed = min(args.limit, args.limit - largest)
    lines += ["",
              f"largest excess of sign-off's slew over the flow's: {largest:+.1f} ps at {where}",
              f"bar allowed on the flow's extraction: {allowed:.1f} ps; the stage's bar: {args.bar:.1f} ps"]
    failed = []
    if args.bar > allowed + 1e-9:
        failed.append(f"the stage's bar of {args.bar:.1f} ps is over the {allowed:.1f} ps allowed")
    if over:
        failed.append(f"touched pins over {args.limit:.1f} ps on sign-off's extraction: {', '.join(over)}")
    lines += [f"FAIL  {fault}" for fault in failed] or [f"PASS  every touched pin at most {args.limit:.1f} ps at SS on sign-off's extraction"]
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
