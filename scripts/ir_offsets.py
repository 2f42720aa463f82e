#!/usr/bin/env python3
# ==============================================================================
# ir_offsets.py : static drop at each offset of the bump array
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

NETS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+(?:e[-+]?\d+)?)\s*%\s*\(at most ([0-9.]+)\),\s*([0-9.]+(?:e[-+]?\d+)?)\s*mV")


def offset_name(copy, row):
    return f"copy{copy}-row{row}"


def parse_name(name):
    match = re.fullmatch(r"copy(\d+)-row(\d+)", name)
    if not match:
        sys.exit(f"ir_offsets: {name} is not an offset name (copyK-rowR)")
    return int(match.group(1)), int(match.group(2))


# ------------------------------------------------------------------------------
# Offsets of the array
# ------------------------------------------------------------------------------
def array_views(def_path, die_pitch):
    box, straps, spans = bump_sources.read_def(def_path)
    die_pitch = die_pitch or (box[2] - box[0], box[3] - box[1])
    views = {}
    for row in range(bump_sources.ARRAY_ROWS):
        for copy in range(bump_sources.ARRAY_COPIES):
            view = bump_sources.array_view(box, straps, spans, copy, row, die_pitch)
            view["key"] = tuple(frozenset((round(x, 3), round(y, 3)) for x, y in view["points"][net]) for net in NETS)
            views[(copy, row)] = view
    return box, die_pitch, views


def groups_of(views):
    """Offsets that see the same feed points, in array order."""
    groups = {}
    for place in sorted(views, key=lambda place: (place[1], place[0])):
        groups.setdefault(views[place]["key"], []).append(place)
    return {place: members for members in groups.values() for place in members}


def requested_runs(names, views):
    members_of = groups_of(views)
    requested = [parse_name(name) for name in names]
    runs = []
    for place in sorted(requested, key=lambda place: (place[1], place[0])):
        first = next(member for member in members_of[place] if member in requested)
        if first not in runs:
            runs.append(first)
    return runs, members_of


# ------------------------------------------------------------------------------
# Results of one run
# ------------------------------------------------------------------------------
def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, layout=None):
    """Drop per net, or the reason why there is none."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return {}, "no report: the run did not finish or did not start"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return {}, f"unreadable report: {error}"

    # A run on an older layout is no result for this one.
    if layout and report.get("inputs", {}).get(layout[0]) != layout[1]:
        return {}, f"the run read another {layout[0]} than the present one"

    check = report.get("checks", {}).get("ir")
    if check is None:
        return {}, f"no ir check in the report (verdict {report.get('verdict', 'none')})"
    items = {item.get("name"): item for item in check.get("items", [])}

    drops = {}
    problems = []
    for net in NETS:
        item = items.get(f"drop/{net}")
        match = DROP_TEXT.match(item.get("text", "")) if item else None
        if not match:
            problems.append(f"no {net} figure (ir {check.get('status', 'without status')})")
            continue
        drops[net] = {
            "pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
            "status": item.get("status"),
        }
    if problems:
        others = [item.get("text", "") for name, item in items.items() if not str(name).startswith("drop/")]
        detail = f": {others[0][:80]}" if others else ""
        return drops, "; ".join(problems) + detail
    return drops, None


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def describe_members(members, row):
    same = [str(copy) for copy, member_row in members if member_row == row]
    other = [f"{copy}/r{member_row}" for copy, member_row in members if member_row != row]
    return ",".join(same + other)


def results(args):
    names = sorted(
        (entry[:-5] for entry in os.listdir(args.out) if re.fullmatch(r"copy\d+-row\d+\.toml", entry)),
        key=lambda name: parse_name(name)[::-1],
    )
    if not names:
        sys.exit(f"ir_offsets: no offset configuration in {args.out}")
    box, die_pitch, views = array_views(args.def_path, args.die_pitch)
    runs, members_of = requested_runs(names, views)
    layout = (os.path.normpath(args.def_path), file_hash(args.def_path))

    entries = []
    for copy, row in runs:
        view = views[(copy, row)]
        unfed = [net for net in NETS if not view["points"][net]]
        if unfed:
            drops = {}
            verdict = "FAIL: no " + " and no ".join(unfed) + " feed point on this copy"
        else:
            drops, problem = read_run(os.path.join(args.out, offset_name(copy, row)), layout)
            verdict = problem and f"ERROR: {problem}"
        if not verdict:
            over = [net for net in NETS if drops[net]["pct"] > drops[net]["limit"] or drops[net]["status"] != "pass"]
            verdict = f"FAIL: {' and '.join(over)} over the limit" if over else "pass"
        entries.append({"copy": copy, "row": row, "view": view, "drops": drops, "verdict": verdict})
    return box, die_pitch, views, members_of, entries


def worst_of(entries):
    """Highest drop per net and over both, among the offsets with figures."""
    worst = {}
    for entry in entries:
        for net, drop in entry["drops"].items():
            for key in (net, "both"):
                if key not in worst or drop["pct"] > worst[key][0]:
                    worst[key] = (drop["pct"], drop["mv"], entry["copy"], entry["row"], net)
    return worst


def table(args):
    box, die_pitch, views, members_of, entries = results(args)

    columns = "{:<10}{:>4}{:>9}{:>9}{:>6}{:>6}{:>5}{:>7}{:>5}{:>8}{:>7}{:>8}{:>7}  {}"
    lines = [
        f"Static drop of {args.level} at each offset of the bump array",
        f"Layout {args.def_path}, die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um,"
        f" {bump_sources.ARRAY_COPIES} x {bump_sources.ARRAY_ROWS} copies on a pitch of"
        f" {die_pitch[0]:.3f} x {die_pitch[1]:.3f} um",
        "Shifts are those of the bump array against the pattern centred on copy 0 of row 0;"
        " swap marks VDD and VSS exchanged.",
        "",
        columns.format("", "", "shift", "shift", "", "bumps", "", "points", "", "VDD drop", "", "VSS drop", "",
                       "").rstrip(),
        columns.format("copies", "row", "x um", "y um", "swap", "VDD", "VSS", "VDD", "VSS", "%", "mV", "%", "mV",
                       "verdict"),
    ]

    # One line per run
    for entry in entries:
        view = entry["view"]
        touching = [sum(1 for bump in view["bumps"] if bump["net"] == net) for net in NETS]
        points = [len(view["points"][net]) for net in NETS]
        figures = []
        for net in NETS:
            drop = entry["drops"].get(net)
            figures += [f"{drop['pct']:.3f}", f"{drop['mv']:.2f}"] if drop else ["-", "-"]
        lines.append(columns.format(
            describe_members(members_of[(entry["copy"], entry["row"])], entry["row"]), entry["row"],
            f"{view['shift_x']:.3f}", f"{view['shift_y']:.3f}", "yes" if view["swapped"] else "no",
            *touching, *points, *figures, entry["verdict"]))

    # Worst offsets
    worst = worst_of(entries)
    partial = any(len(entry["drops"]) != len(NETS) for entry in entries)
    lines.append("")
    for key, label in (("VDD", "VDD"), ("VSS", "VSS"), ("both", "overall")):
        if key in worst:
            percent, millivolts, copy, row, net = worst[key]
            where = f" on {net}" if key == "both" else ""
            where += ", among the offsets with figures" if partial else ""
            lines.append(f"Worst {label}: copy {copy}, row {row}, {percent:.3f} % ({millivolts:.2f} mV){where}")
        else:
            lines.append(f"Worst {label}: no figure")

    # Offsets left out
    covered = {member for entry in entries for member in members_of[(entry["copy"], entry["row"])]}
    left = [place for place in views if place not in covered]
    if left:
        rows = sorted({row for _, row in left})
        lines.append("")
        lines.append(f"Not run: {len(left)} of {len(views)} offsets, in rows {', '.join(map(str, rows))}."
                     " Running every row at copy 0 and every copy at the worst row")
        lines.append("of each net assumes that the shifts west to east and south to north act apart.")

    failed = sum(1 for entry in entries if entry["verdict"] != "pass")
    if failed:
        lines.append("")
        lines.append(f"{failed} of {len(entries)} offsets did not pass or have no figure.")
    print("\n".join(lines))
    return 1 if failed else 0


def plan(args):
    _, _, views = array_views(args.def_path, args.die_pitch)
    runs, _ = requested_runs(args.names, views)
    for copy, row in runs:
        if all(views[(copy, row)]["points"][net] for net in NETS):
            print(offset_name(copy, row))
    return 0


def worst(args):
    """Copy and row of the highest drop, once every run has its figures."""
    _, _, _, _, entries = results(args)
    if args.copy is not None:
        entries = [entry for entry in entries if entry["copy"] == args.copy]
    missing = [offset_name(entry["copy"], entry["row"]) for entry in entries if len(entry["drops"]) != len(NETS)]
    if missing or not entries:
        sys.exit(f"ir_offsets: no figures for {', '.join(missing) or 'any offset'} in {args.out}")
    _, _, copy, row, _ = worst_of(entries)[args.net or "both"]
    print(copy, row)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("table", "plan", "worst"))
    parser.add_argument("names", nargs="*", help="offsets to plan, as copyK-rowR")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="folder of the offsets' configurations and runs")
    parser.add_argument("--level", default="hbu")
    parser.add_argument("--die-pitch", type=float, nargs=2, metavar=("X", "Y"))
    parser.add_argument("--copy", type=int, help="worst among the runs of this copy only")
    parser.add_argument("--net", choices=NETS, help="worst of this net only")
    args = parser.parse_intermixed_args()
    return {"table": table, "plan": plan, "worst": worst}[args.action](args)


if __name__ == "__main__":
    sys.exit(main())
