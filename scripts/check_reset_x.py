#!/usr/bin/env python3
# ==============================================================================
# check_reset_x.py : known control outputs after reset
# ==============================================================================

import argparse
import os
import sys

from check_scan_shift import PHYSICAL, base_cell, read_models, read_netlist, write_simulation_netlist
from own_report import closing

CONTROL_OUTPUTS = ("east_valid", "west_credit", "scan_out")


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for stale in ("problems.txt", "report.txt", "simulation.status", "files.f", "netlist.v"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    problems = []
    if not os.path.isfile(args.netlist):
        problems.append(f"netlist {args.netlist} is missing")
    else:
        outputs = read_models(args.model)
        instances, unparsed = read_netlist(args.netlist)
        unknown = sorted({master for master, _ in instances.values()
                          if base_cell(master) not in outputs and not master.startswith(PHYSICAL)})
        if unparsed:
            problems.append(f"{len(unparsed)} netlist statements not understood, such as '{unparsed[0]}'")
        if unknown:
            problems.append(f"no model of {', '.join(unknown[:4])}")
        write_simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
        with open(os.path.join(args.out, "files.f"), "w") as files:
            for path in args.model + [os.path.join(args.out, "netlist.v"), args.bench]:
                files.write(os.path.abspath(path) + "\n")
            files.write(f"+report={os.path.abspath(os.path.join(args.out, 'report.txt'))}\n")
    with open(os.path.join(args.out, "problems.txt"), "w") as problem_file:
        problem_file.write(f"netlist {args.netlist}\n")
        for problem in problems:
            problem_file.write(problem + "\n")
    return 0


def judge(args):
    lines = []
    failures = []

    def report(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:14} {detail}")
        if not passed:
            failures.append(name)

    netlist = ""
    problems_path = os.path.join(args.out, "problems.txt")
    if os.path.exists(problems_path):
        with open(problems_path) as problem_file:
            rows = problem_file.read().splitlines()
        netlist = rows[0].split(" ", 1)[1] if rows else ""
        for problem in rows[1:]:
            report("netlist", False, problem)
    else:
        report("netlist", False, "the netlist was not prepared")

    status = None
    status_path = os.path.join(args.out, "simulation.status")
    if os.path.exists(status_path):
        with open(status_path) as status_file:
            text = status_file.read().strip()
        status = int(text) if text.lstrip("-").isdigit() else None

    figures = {}
    unread = []
    report_path = os.path.join(args.out, "report.txt")
    if os.path.exists(report_path):
        with open(report_path) as report_file:
            for line in report_file:
                words = line.split()
                if not words:
                    continue
                try:
                    figures[" ".join(words[:-1])] = int(words[-1])
                except ValueError:
                    unread.append(line.strip())
    needed = ["release_edge", "last_edge", "unknown_flit_cycles", "flits_sent", "pass_sent",
              "pass_received", "pass_matched"] + [f"last_unknown {name}" for name in CONTROL_OUTPUTS]
    missing = [name for name in needed if name not in figures]
    complete = status == 0 and not missing and not unread
    report("simulation", complete,
           f"status {status}" + (f", no figure {missing[0]}" if missing else "") +
           (f", line not understood: {unread[0]}" if unread else ""))

    if complete:
        release = figures["release_edge"]
        deadline = release + args.settle
        for name in CONTROL_OUTPUTS:
            last = figures[f"last_unknown {name}"]
            bits = [key.split()[1] for key, value in figures.items()
                    if key.startswith(f"unknown_at_end {name}[") and value]
            span = (f"known from edge {max(last + 1, 1)} to {figures['last_edge']}" if last < deadline else
                    f"unknown at edge {last} of {figures['last_edge']}")
            report(name, last < deadline,
                   f"{span}, reset released at edge {release}, limit {deadline}" +
                   (f", {len(bits)} bits unknown at the end: {' '.join(bits)}" if bits else ""))
        report("east_flit", figures["unknown_flit_cycles"] == 0,
               f"{figures['unknown_flit_cycles']} cycles with east_valid high and east_flit unknown")
        flowing = figures["pass_sent"] > 0 and figures["pass_matched"] == figures["pass_sent"] \
            and figures["pass_received"] == figures["pass_sent"]
        report("traffic", flowing,
               f"{figures['flits_sent']} flits sent west, {figures['pass_matched']} of "
               f"{figures['pass_sent']} pass-through flits left east intact, "
               f"{figures['pass_received']} flits seen east")

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}  reset x        {netlist}: four-state run from an unknown state, "
                 f"{args.settle} cycles to settle after reset" + (f", {len(failures)} failed" if failures else ""))
    lines.extend(closing("check-reset-x", failures))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report_file:
        report_file.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="write the simulation inputs")
    step.add_argument("--netlist", required=True)
    step.add_argument("--model", action="append", required=True, help="cell or macro model")
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="read the bench's figures")
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--settle", type=int, default=2, help="cycles after the reset ends")
    args = parser.parse_args()
    sys.exit(prepare(args) if args.command == "prepare" else judge(args))


if __name__ == "__main__":
    main()
