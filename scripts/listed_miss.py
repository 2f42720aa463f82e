#!/usr/bin/env python3
# ==============================================================================
# listed_miss.py : judge one own check of one level against tb/pending
# ==============================================================================
"""own-checks runs each check and then this script, which gives the check's
outcome from its exit status, its report and the level's row, if any.

A row of the project's own in tb/pending lists a check that fails on a level:

    LEVEL/CHECK  misses ITEM, ITEM, ... [at most|at least FIGURE UNIT]: reason

The outcome is
  passed       no row, the check exited 0 and its report ends 'END CHECK PASS 0 misses';
  listed miss  a row, the check exited non-zero, its report ends with its END
               line for CHECK with the verdict FAIL, its MISS lines name exactly
               the items of the row, and each figure is within the row's bound
               (a row must give a bound where the check gives figures);
  failed       anything else: no report, a report cut short or of another check,
               an unread line, another set of items, a figure past the bound,
               a row that can't be read, two rows, or a listed check that passes.

Exit status: 0 passed, 3 listed miss, 1 failed.
"""

import argparse
import re
import sys

PASSED, LISTED, FAILED = 0, 3, 1
ROW_SPEC = re.compile(r"^misses (?P<items>.+?)"
                      r"(?: at (?P<direction>most|least) (?P<figure>-?[0-9]+(?:\.[0-9]+)?) (?P<unit>\S+))?$")
MISS_LINE = re.compile(r"^MISS  (?P<item>\S+) (?P<figure>\S+) (?P<unit>\S+)$")
END_LINE = re.compile(r"^END  (?P<check>\S+) (?P<verdict>PASS|FAIL) (?P<count>[0-9]+) misses$")


class Refused(Exception):
    pass


def find_rows(pending, key):
    rows = []
    with open(pending) as rows_file:
        for line in rows_file:
            fields = line.rstrip("\n").split(None, 1)
            if fields and fields[0] == key:
                rows.append(fields[1] if len(fields) > 1 else "")
    return rows


def parse_row(text):
    """(items, bound) of a row's text; bound is None or (direction, figure, unit)."""
    spec, colon, _reason = text.partition(": ")
    if not colon:
        raise Refused(f"row without ': reason' after its misses: '{text}'")
    match = ROW_SPEC.match(spec)
    if not match:
        raise Refused(f"row does not begin 'misses ITEM, ...': '{spec}'")
    items = [item.strip() for item in match["items"].split(",")]
    if any(not item or " " in item for item in items):
        raise Refused(f"row names an empty item or one with a space: '{match['items']}'")
    if len(set(items)) != len(items):
        raise Refused(f"row names an item twice: '{match['items']}'")
    bound = None
    if match["direction"]:
        bound = (match["direction"], float(match["figure"]), match["unit"])
    return items, bound


def read_report(path, check):
    """MISS lines (item, figure, unit) and the END verdict of a report that ran to its end."""
    try:
        with open(path) as report_file:
            lines = report_file.read().splitlines()
    except OSError as error:
        raise Refused(f"no report ({error.strerror}: {path}): the check did not run to its end")
    body = [line for line in lines if line.strip()]
    if not body or not body[-1].startswith("END"):
        raise Refused(f"{path} has no END line as its last line: the check did not run to its end")
    end = END_LINE.match(body[-1])
    if not end:
        raise Refused(f"unread END line in {path}: '{body[-1]}'")
    if end["check"] != check:
        raise Refused(f"{path} ends with the END line of {end['check']}, not of {check}")
    misses = []
    for line in body[:-1]:
        if line.startswith("END"):
            raise Refused(f"{path} has a second END line: '{line}'")
        if line.startswith("MISS"):
            miss = MISS_LINE.match(line)
            if not miss:
                raise Refused(f"unread MISS line in {path}: '{line}'")
            misses.append((miss["item"], miss["figure"], miss["unit"]))
    if int(end["count"]) != len(misses):
        raise Refused(f"{path}: END gives {end['count']} misses, the report has {len(misses)} MISS lines")
    if (end["verdict"] == "FAIL") != bool(misses):
        raise Refused(f"{path}: END verdict {end['verdict']} with {len(misses)} MISS lines")
    return misses, end["verdict"]


def judge(args):
    key = f"{args.level}/{args.check}"
    try:
        rows = find_rows(args.pending, key)
    except OSError as error:
        raise Refused(f"no pending list ({error.strerror}: {args.pending})")
    if len(rows) > 1:
        raise Refused(f"{len(rows)} rows of {key} in {args.pending}")

    if not rows:
        if args.status != 0:
            raise Refused(f"exit {args.status}")
        misses, verdict = read_report(args.report, args.check)
        if verdict != "PASS":
            raise Refused(f"exit 0, but {args.report} ends {verdict} with {len(misses)} misses")
        return PASSED, "passed"

    row = rows[0]
    if args.status == 0:
        raise Refused(f"listed in {args.pending}, but passes: {key}  {row}")
    items, bound = parse_row(row)
    misses, verdict = read_report(args.report, args.check)
    if verdict != "FAIL":
        raise Refused(f"exit {args.status}, but {args.report} ends PASS")
    found = [miss[0] for miss in misses]
    extra = [item for item in found if item not in items]
    absent = [item for item in items if item not in found]
    if extra or absent:
        raise Refused("the check fails on other items than its row names:"
                      + (f" not in the row: {', '.join(extra)};" if extra else "")
                      + (f" in the row, not failed: {', '.join(absent)};" if absent else ""))
    figures = [miss for miss in misses if miss[1] != "-"]
    if figures and bound is None:
        raise Refused(f"the check gives figures ({figures[0][0]} {figures[0][1]} {figures[0][2]}), "
                      f"the row no bound")
    if bound:
        direction, limit, unit = bound
        for item, figure, miss_unit in misses:
            try:
                value = float(figure)
            except ValueError:
                raise Refused(f"{item}: figure '{figure}' against the row's bound of {limit} {unit}")
            if miss_unit != unit:
                raise Refused(f"{item}: {figure} {miss_unit}, the row's bound is in {unit}")
            if (direction == "most" and value > limit) or (direction == "least" and value < limit):
                raise Refused(f"{item}: {figure} {unit}, past the row's bound of at {direction} "
                              f"{limit:g} {unit}")
        span = f", at {direction} {limit:g} {unit}"
    else:
        span = ""
    return LISTED, f"listed miss: {len(misses)} items as the row names{span}: {key}  {row}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--report", required=True, help="the check's report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--verdict", help="file that receives the outcome line")
    args = parser.parse_args()
    try:
        code, text = judge(args)
    except Refused as refusal:
        code, text = FAILED, f"failed: {refusal}"
    except Exception as error:  # an unread input is a failure, never a pass
        code, text = FAILED, f"failed: {type(error).__name__}: {error}"
    line = f"{args.level}/{args.check}: {text}"
    print(line)
    if args.verdict:
        with open(args.verdict, "w") as verdict_file:
            verdict_file.write(line + "\n")
    sys.exit(code)


if __name__ == "__main__":
    main()
