#!/usr/bin/env python3
# ==============================================================================
# check_change_drc.py : DRC markers that a metal-only change adds
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as tree


def read_markers(path):
    """Markers of a KLayout report database by rule, each as its value text."""
    markers = collections.defaultdict(collections.Counter)
    root = tree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no KLayout report database")
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path} has no items section")
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            raise ValueError(f"{path} holds a marker without rule or shape")
        markers[rule][" ".join(values)] += 1
    return rules, markers


def centre(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def inside(text, box):
    x, y = centre(text)
    left, bottom, right, top = box
    return left <= x < right and bottom <= y < top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="windows.tsv of scripts/change_drc_windows.py")
    parser.add_argument("--folder", required=True, help="reports and logs START_NNN and FINAL_NNN of the deck")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def report(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:22} {detail}")
        if not passed:
            failures.append(name)

    def finish():
        verdict = "FAIL" if failures else "PASS"
        lines.append(f"{verdict}  {'change drc':22} level {args.level}: " +
                     (f"{len(failures)} failed" if failures else "no new marker of a rule that the start layout keeps"))
        text = "\n".join(lines) + "\n"
        print(text, end="")
        with open(args.report, "w") as output:
            output.write(text)
        sys.exit(1 if failures else 0)

    windows = []
    try:
        with open(args.windows) as table:
            for line in table:
                fields = line.split()
                if len(fields) != 5:
                    report("windows", False, f"line not understood: {line.strip()}")
                    finish()
                windows.append((fields[0], tuple(float(value) for value in fields[1:])))
    except (OSError, ValueError) as error:
        report("windows", False, str(error))
        finish()
    if not windows:
        report("windows", False, f"{args.windows} lists no window")
        finish()

    # Markers are counted where their centre lies in the judged area, since
    # each clip cuts shapes at its border.
    added = collections.Counter()
    first = {}
    start_totals = collections.Counter()
    unread = []
    rules = None
    for name, box in windows:
        counts = {}
        for label in ("start", "final"):
            log = os.path.join(args.folder, f"{label}_{name}.log")
            try:
                with open(log) as handle:
                    text = handle.read()
            except OSError:
                text = ""
            if not re.search(r"^Writing report database", text, re.M) or not re.search(r"^Total elapsed", text, re.M):
                unread.append(f"{label}_{name}")
                continue
            try:
                window_rules, markers = read_markers(os.path.join(args.folder, f"{label}_{name}.lyrdb"))
            except (OSError, ValueError, tree.ParseError) as error:
                unread.append(f"{label}_{name} ({error})")
                continue
            if rules is None:
                rules = window_rules
            elif window_rules != rules:
                unread.append(f"{label}_{name} (other rules)")
            counts[label] = {rule: collections.Counter({text: number for text, number in counter.items()
                                                         if inside(text, box)})
                             for rule, counter in markers.items()}
        if len(counts) != 2:
            continue
        for rule in set(counts["start"]) | set(counts["final"]):
            new = counts["final"].get(rule, collections.Counter()) - counts["start"].get(rule, collections.Counter())
            start_totals[rule] += sum(counts["start"].get(rule, collections.Counter()).values())
            if new:
                added[rule] += sum(new.values())
                first.setdefault(rule, (name, next(iter(new))))
    report("deck runs", not unread, f"{2 * len(windows) - len(unread)} of {2 * len(windows)} runs finished and read" +
           (f", not: {', '.join(unread[:4])}" if unread else ""))
    report("rules", bool(rules), f"{len(rules or [])} rules in every report")

    # A rule that the start layout keeps in every window must stay kept.
    # Rules that its routed wires already break there, as stock blocks do,
    # are listed with the markers that the change adds.
    kept = [rule for rule in (rules or []) if not start_totals[rule]]
    for rule in sorted(added):
        name, text = first[rule]
        x, y = centre(text)
        detail = f"{added[rule]} new markers, the first in window {name} at ({x:.3f}, {y:.3f}) um"
        if rule in kept:
            report(f"rule {rule}", False, detail + ", a rule that the start layout keeps")
        else:
            lines.append(f"INFO  {'rule ' + rule:22} {detail}, {start_totals[rule]} on the start layout")
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in windows)
    broken = sum(added[rule] for rule in added if rule in kept)
    report("new markers", not broken and not unread,
           f"{broken} new markers of the {len(kept)} rules that the start layout keeps, in {len(windows)} windows "
           f"({area:.0f} um2); {sum(added.values()) - broken} more of the {len(rules or []) - len(kept)} rules "
           f"that it breaks there")
    finish()


if __name__ == "__main__":
    main()
