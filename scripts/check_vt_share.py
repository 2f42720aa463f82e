#!/usr/bin/env python3
# ==============================================================================
# check_vt_share.py : cells of each threshold voltage in a netlist
# ==============================================================================

import argparse
import re
import sys
from own_report import closing

SLVT_LIMIT_PCT = 25.0
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire")


def count(path, macros):
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macro_count = 0
    unknown = []
    with open(path) as source:
        text = source.read()
    for chunk in text.split(";"):
        words = chunk.split()
        if not words or words[0] in KEYWORDS:
            continue
        if len(words) < 2 or "(" not in chunk:
            unknown.append(" ".join(words)[:60])
            continue
        master = words[0]
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R|SRAM)", master)
        if match and match.group(1).startswith(PHYSICAL):
            physical += 1
        elif match:
            counts[FLAVOURS[match.group(2)]] += 1
        elif master in macros:
            macro_count += 1
        else:
            unknown.append(master)
    return counts, physical, macro_count, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro master, counted apart")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        counts, physical, macros, unknown = count(args.netlist, set(args.macro))
    except OSError as error:
        counts, physical, macros, unknown = None, 0, 0, [str(error)]

    if counts is None:
        lines.append(f"FAIL  netlist        {unknown[0]}")
    elif unknown:
        lines.append(f"FAIL  netlist        {len(unknown)} instances of unknown cells, such as {unknown[0]}")
    total = sum(counts.values()) if counts else 0
    if counts is not None and total == 0:
        lines.append("FAIL  netlist        no standard cell found")

    passed = counts is not None and not unknown and total > 0
    figure = ""
    if passed:
        share = 100.0 * counts["SLVT"] / total
        passed = share <= SLVT_LIMIT_PCT
        figure = f"{share:.1f}% SLVT, "
        table = ", ".join(f"{name} {number} ({100.0 * number / total:.1f}%)"
                          for name, number in counts.items() if number or name != "SRAM")
        lines.append(f"{'PASS' if passed else 'FAIL'}  slvt share     "
                     f"{share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
        lines.append(f"INFO  flavours       {table}")
        lines.append(f"INFO  not counted    {macros} macros, {physical} fill, tap and decap cells")
    lines.append(f"{'PASS' if passed else 'FAIL'}  vt share       {figure}{args.netlist}")
    misses = []
    if counts is None or unknown or total == 0:
        misses.append("netlist")
    elif not passed:
        misses.append(("slvt share", f"{share:.1f}", "%"))
    lines.extend(closing("check-vt-share", misses))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report_file:
        report_file.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
