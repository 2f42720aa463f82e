#!/usr/bin/env python3
# ==============================================================================
# check_macro_hold.py : hold margin at the SRAM macro pins at FF
# ==============================================================================

import argparse
import os
import re
import sys

from check_accumulate_loop import check_extraction, run_timer
from own_report import closing

HOLD_BAR_PS = 10.0
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_macro_hold.tcl")


def read_table(path):
    rows = []
    unread = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if (fields[0] == "macro" and len(fields) == 3) or (fields[0] == "pin" and len(fields) == 7) \
                    or fields == ["end"]:
                rows.append(fields)
            else:
                unread.append(line.strip())
    return rows, unread


def path_terms(path, instance):
    """Hold uncertainty and library hold time of the path that ends at a macro, from the path report."""
    with open(path) as report:
        blocks = report.read().split("Startpoint: ")[1:]
    for block in blocks:
        if re.search(r"^Endpoint: " + re.escape(instance) + r" ", block, re.M):
            uncertainty = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+clock uncertainty", block, re.M)
            hold = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+library hold time", block, re.M)
            if uncertainty and hold:
                return float(uncertainty.group(1)), float(hold.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="FF Liberty, SRAM views included")
    parser.add_argument("--level", required=True, help="sign-off level, named in the report; the bar is the same for every level")
    parser.add_argument("--top", default="hbu")
    parser.add_argument("--layout", help="DEF from which the SPEF must have been extracted")
    parser.add_argument("--extraction-record", help="report.json of the run that extracted the SPEF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    bar = f"+{HOLD_BAR_PS:.1f} ps"

    def report(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:26} {detail}")
        if not passed:
            failures.append(name)

    def note(name, detail):
        lines.append(f"INFO  {name:26} {detail}")

    worst = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        figure = f"worst {worst[0]:+.1f} ps at {worst[1]}, " if worst else ""
        lines.append(f"{verdict}  {'macro hold':26} level {args.level}, bar {bar} at FF: {figure}"
                     f"{args.netlist} with {args.spef}" + (f", {len(failures)} failed" if failures else ""))
        lines.extend(closing("check-macro-hold", failures))
        text = "\n".join(lines) + "\n"
        print(text, end="")
        with open(args.report, "w") as report_file:
            report_file.write(text)
        sys.exit(1 if failures else 0)

    note("bar", f"level {args.level}: every data input pin of every SRAM macro keeps at least {bar} "
                f"of hold slack at FF")

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    missing = [path for path in [args.netlist, args.spef, args.sdc] + args.liberty if not os.path.isfile(path)]
    if missing:
        report("inputs", False, f"missing {', '.join(missing[:3])}")
        finish()

    if args.extraction_record:
        check_extraction(args, report)
    else:
        note("extraction", f"no sign-off extraction at FF, so the parasitics are the flow's ({args.spef}), "
                           f"from its one RC corner")

    # --------------------------------------------------------------------------
    # Static timing
    # --------------------------------------------------------------------------
    run_timer(args, SCRIPT, "HOLD", report)

    table_path = os.path.join(args.out, "pins.tsv")
    if not os.path.exists(table_path):
        report("report", False, "the timer wrote no table of pins")
        finish()
    rows, unread = read_table(table_path)
    if unread or not rows or rows[-1] != ["end"]:
        report("report", False, "table of pins incomplete" + (f", line not understood: {unread[0]}" if unread else ""))
        finish()

    # --------------------------------------------------------------------------
    # Judgement
    # --------------------------------------------------------------------------
    macros = {row[1]: row[2] for row in rows if row[0] == "macro"}
    pins = [row for row in rows if row[0] == "pin"]
    report("macros", bool(macros) and bool(pins),
           f"{len(macros)} SRAM macros ({', '.join(sorted(set(macros.values())))}), "
           f"{len(pins)} data input pins, clock pins left out")

    groups = {}
    tied = []
    unconstrained = []
    timed = []
    for _, instance, pin, slack, start, driver, logic in pins:
        name = f"{instance}/{pin}"
        if slack == "none":
            (tied if logic in ("0", "1") else unconstrained).append((name, driver))
            continue
        try:
            value = float(slack)
        except ValueError:
            report("report", False, f"slack of {name} not understood: {slack}")
            finish()
        timed.append((value, name, start))
        groups.setdefault((instance, re.sub(r"\[\d+\]$", "", pin)), []).append((value, pin, start))

    for (instance, group), entries in sorted(groups.items()):
        slack, pin, start = min(entries)
        under = sum(1 for value, _, _ in entries if value < HOLD_BAR_PS)
        report(f"{instance} {group}", under == 0,
               f"worst {slack:+.1f} ps at {pin} from {start}, {under} of {len(entries)} pins under {bar}")

    if tied:
        drivers = sorted({driver for _, driver in tied})
        note("tied", f"{len(tied)} pins held constant ({', '.join(drivers)}) need no hold path, "
                     f"such as {tied[0][0]}")
    report("unconstrained", not unconstrained,
           f"{len(unconstrained)} of {len(pins)} data input pins have no hold path timed" +
           (f": {', '.join(f'{name} (driven by {driver})' for name, driver in unconstrained[:4])}"
            if unconstrained else ""))

    if timed:
        slack, name, start = min(timed)
        worst.extend([slack, name])
        under = [entry for entry in timed if entry[0] < HOLD_BAR_PS]
        report("under bar", not under, f"{len(under)} of {len(timed)} timed pins under {bar}")
        terms = path_terms(os.path.join(args.out, "paths.rpt"), name.rsplit("/", 1)[0])
        note("worst path", f"{name} from {start}" +
             (f", hold uncertainty {terms[0]:.1f} ps, library hold time {terms[1]:.1f} ps" if terms else "") +
             f", the worst path of each macro in {os.path.join(args.out, 'paths.rpt')}")
    else:
        report("under bar", False, "no pin timed")
    finish()


if __name__ == "__main__":
    main()
