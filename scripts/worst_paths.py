#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : worst endpoints by class, with logic depth
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

from check_accumulate_loop import clock_gate_copies, unlinked_cells

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
LINK_PORTS = ("west_flit", "west_valid", "west_credit", "east_flit", "east_valid", "east_credit")


def path_class(start, end):
    if ".u_macro" in start:
        return "SRAM to register"
    if ".u_macro" in end:
        return "register to SRAM"
    if start.startswith(LINK_PORTS) or end.startswith(LINK_PORTS):
        return "link ports"
    if start.startswith("u_accumulator") and end.startswith("u_accumulator"):
        return "accumulate loop"
    if start.startswith("u_force") or end.startswith("u_force"):
        return "force pipeline"
    return "control"


def parse(path):
    with open(path) as stream:
        text = stream.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (end and slack):
            sys.exit(f"worst_paths: a path in {path} has no endpoint or slack")
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = re.match(r"\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/(\S+) \((\S+)\)", line)
            if match:
                stages.append((float(match.group(1)), match.group(2), match.group(4)))
        # Output pins only: each cell counts once, the launch register included.
        cells = [stage for stage in stages if not re.search(r"/(?:A\d?|B\d?|C\d?|D|CLK|SI|SE|wd_in|addr_in)", stage[1])]
        logic = [stage for stage in stages if not stage[2].startswith(("SDF", "DFF", "fakeram"))]
        largest = max(stages, key=lambda stage: stage[0]) if stages else (0.0, "-", "-")
        paths.append({
            "class": path_class(start, end.group(1)), "start": start, "end": end.group(1),
            "slack": float(slack.group(1)), "depth": len({name for _, name, _ in logic}),
            "largest": f"{largest[2]} {largest[0]:.1f} ps",
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--corner", choices=("SS", "FF"), required=True)
    parser.add_argument("--top", default="hbu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.sdc] + args.liberty:
        if not os.path.isfile(path):
            sys.exit(f"worst_paths: {path} is missing")
    report = args.out + ".rpt"
    libraries, _ = clock_gate_copies(args.liberty, args.out + "_liberty")
    environment = dict(os.environ, PATHS_OUT=report, PATHS_CORNER=args.corner,
                       PATHS_LIBERTY=" ".join(libraries), PATHS_NETLIST=args.netlist,
                       PATHS_TOP=args.top, PATHS_SPEF=args.spef, PATHS_SDC=args.sdc)
    with open(args.out + ".log", "w") as log:
        status = subprocess.run([args.sta, "-no_splash", "-exit", SCRIPT], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not os.path.isfile(report):
        sys.exit(f"worst_paths: the timing session failed, see {args.out}.log")
    with open(args.out + ".log") as log:
        unlinked = unlinked_cells(log.read().splitlines())
    if unlinked:
        sys.exit(f"worst_paths: no Liberty view of {', '.join(unlinked[:4])}, see {args.out}.log")

    paths = parse(report)
    order = ["SRAM to register", "register to SRAM", "force pipeline", "accumulate loop", "link ports", "control"]
    lines = [f"{'Class':18s}  {'Slack (ps)':>10s}  {'Depth':>5s}  {'Largest stage':24s}  Start -> end"]
    for name in order:
        for path in sorted((path for path in paths if path["class"] == name), key=lambda path: path["slack"]):
            lines.append(f"{name:18s}  {path['slack']:10.1f}  {path['depth']:5d}  {path['largest']:24s}  "
                         f"{path['start']} -> {path['end']}")
    with open(args.out + ".txt", "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
