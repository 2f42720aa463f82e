#!/usr/bin/env python3
# ==============================================================================
# check_accumulate_loop.py : one-cycle accumulate loops at SS
# ==============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from own_report import closing

BANKS = 3
SUM_BITS = 3 * 40
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_accumulate_loop.tcl")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

# read_spef warns of each net or pin that it names and the netlist lacks.
SPEF_MISMATCH = re.compile(r"^Warning \d+: .*\.spef line \d+, .*(not found|not connected)")
# link_design makes a black box of every cell that no Liberty file defines.
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box")

# The kit's clock gates put the condition "enable or test enable" on a falling
# CLK to GCLK arc. A tied enable makes it true, and the timer then drops the
# default arc, which alone carries the rising edge, so the flops behind such a
# gate lose their clock. The checks read copies without that condition.
GATE_CONDITION = re.compile(r'(related_pin : "CLK";\s*sdf_cond : [^;]*;\s*timing_sense : [^;]*;\s*'
                            r'timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clock_gate_copies(paths, folder):
    """Files to read, each one that holds the clock gate condition copied without it, and the arcs changed."""
    os.makedirs(folder, exist_ok=True)
    result = []
    changed = 0
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        text, count = GATE_CONDITION.subn(r"\1", text)
        if count:
            path = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
            with open(path, "w") as target:
                target.write(text)
            changed += count
        result.append(path)
    return result, changed


def unlinked_cells(log_lines):
    """Masters that the timer made black boxes of, fill, tap and decap cells left out."""
    masters = {match.group(1) for match in map(BLACK_BOX.match, log_lines) if match}
    return sorted(master for master in masters if not master.startswith(PHYSICAL))


def check_extraction(args, report):
    """The parasitics belong to the layout if sign-off's record lists the
    layout's path among its inputs with the checksum that it has now."""
    try:
        with open(args.extraction_record) as record:
            extracted = json.load(record)["inputs"]
        same = extracted.get(os.path.normpath(args.layout)) == sha256(args.layout)
        report("extraction", same,
               f"{args.spef} was extracted from {args.layout} as it is now" if same else
               f"{args.spef} was not extracted from {args.layout} as it is now")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        report("extraction", False, f"no record of the extraction in {args.extraction_record} ({error})")


def run_timer(args, script, prefix, report):
    """Time the netlist with the timer script, whose inputs are handed over in
    environment variables named PREFIX_*, and report the run, the parasitics
    and the Liberty views."""
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    libraries, gate_arcs = clock_gate_copies(args.liberty, os.path.join(args.out, "liberty"))
    inputs = {"LIBERTY": " ".join(os.path.abspath(path) for path in libraries),
              "NETLIST": os.path.abspath(args.netlist),
              "SPEF": os.path.abspath(args.spef),
              "SDC": os.path.abspath(args.sdc),
              "TOP": args.top,
              "OUT": os.path.abspath(args.out)}
    environment = dict(os.environ, **{f"{prefix}_{name}": value for name, value in inputs.items()})
    log_path = os.path.join(args.out, "sta.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([args.sta, "-no_splash", "-exit", script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {args.timeout} s"
    except OSError as error:
        status = str(error)
    with open(log_path) as log:
        log_lines = log.read().splitlines()
    errors = [line for line in log_lines if line.startswith("Error")]
    mismatches = [line for line in log_lines if SPEF_MISMATCH.match(line)]
    unlinked = unlinked_cells(log_lines)
    report("timer", status == 0 and not errors,
           f"exit {status}" + (f", {errors[0]}" if errors else "") + f", log in {log_path}")
    report("parasitics", status == 0 and not mismatches,
           f"{len(mismatches)} nets or pins of the SPEF not found in the netlist" +
           (f", such as: {mismatches[0].split(', ', 1)[-1]}" if mismatches else ""))
    report("liberty", status == 0 and not unlinked,
           (f"no Liberty view of {', '.join(unlinked[:4])}" if unlinked else
            f"every cell has a view in the {len(args.liberty)} files") +
           f", {gate_arcs} clock gate arcs read without their condition")


def read_table(path):
    rows = []
    unread = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("period", "registers", "read_pins", "worst", "bit", "end"):
                rows.append(fields)
            else:
                unread.append(line.strip())
    return rows, unread


def clock_edges(path):
    """Launch and capture edge times and the setup uncertainty of the first path in a timing report."""
    with open(path) as report:
        text = report.read()
    edges = re.findall(r"^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)
    uncertainty = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+clock uncertainty", text, re.M)
    return [float(edge) for edge in edges[:2]], -float(uncertainty.group(1)) if uncertainty else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="hbu")
    parser.add_argument("--layout", help="DEF from which the SPEF must have been extracted")
    parser.add_argument("--extraction-record", help="report.json of the run that extracted the SPEF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def report(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:26} {detail}")
        if not passed:
            failures.append(name)

    worst_slacks = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        figure = f"worst slack {min(worst_slacks):.1f} ps, " if worst_slacks else ""
        lines.append(f"{verdict}  {'accumulate loop':26} {figure}{args.netlist} with {args.spef}"
                     + (f", {len(failures)} failed" if failures else ""))
        lines.extend(closing("check-accumulate-loop", failures))
        text = "\n".join(lines) + "\n"
        print(text, end="")
        with open(args.report, "w") as report_file:
            report_file.write(text)
        sys.exit(1 if failures else 0)

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    missing = [path for path in [args.netlist, args.spef, args.sdc] + args.liberty if not os.path.isfile(path)]
    if missing:
        report("inputs", False, f"missing {', '.join(missing[:3])}")
        finish()

    if args.extraction_record:
        check_extraction(args, report)

    # --------------------------------------------------------------------------
    # Static timing
    # --------------------------------------------------------------------------
    run_timer(args, SCRIPT, "LOOP", report)

    table_path = os.path.join(args.out, "loop.tsv")
    if not os.path.exists(table_path):
        report("paths", False, "the timer wrote no table of paths")
        finish()
    rows, unread = read_table(table_path)
    if unread or not rows or rows[-1][0] != "end":
        report("paths", False, "table of paths incomplete" + (f", line not understood: {unread[0]}" if unread else ""))
        finish()

    # --------------------------------------------------------------------------
    # Judgement
    # --------------------------------------------------------------------------
    period = float(next(row[1] for row in rows if row[0] == "period"))
    for bank in range(BANKS):
        name = f"u_accumulator{bank}"
        registers = next((int(row[2]) for row in rows if row[0] == "registers" and row[1] == str(bank)), 0)
        read_pins = next((int(row[2]) for row in rows if row[0] == "read_pins" and row[1] == str(bank)), 0)
        report(f"{name} sum", registers == SUM_BITS and read_pins >= SUM_BITS,
               f"{registers} of {SUM_BITS} sum registers, {read_pins} read data pins on u_acc{bank}")

        for kind, label in (("loop", "sum bits return to their own register"),
                            ("read", f"read data bits of u_acc{bank} reach their sum register")):
            bits = {int(row[3]): row[4] for row in rows if row[0] == "bit" and row[1] == str(bank) and row[2] == kind}
            slacks = {bit: float(slack) for bit, slack in bits.items() if slack not in ("none", "no_pin")}
            absent = sorted(set(range(SUM_BITS)) - set(slacks))
            failing = sorted(bit for bit, slack in slacks.items() if slack <= 0)
            report(f"{name} {kind}", not absent and not failing,
                   f"{len(slacks)} of {SUM_BITS} {label} in one cycle" +
                   (f", worst slack {min(slacks.values()):.1f} ps" if slacks else "") +
                   (f", none from bit {' '.join(str(bit) for bit in absent[:6])}" if absent else "") +
                   (f", {len(failing)} with negative slack" if failing else ""))
            worst_slacks.extend(slacks.values())

            worst = [row for row in rows if row[0] == "worst" and row[1] == str(bank) and row[2] == kind]
            rpt = os.path.join(args.out, f"paths_{kind}_{bank}.rpt")
            edges, uncertainty = clock_edges(rpt) if os.path.exists(rpt) else ([], 0.0)
            if not worst or len(edges) != 2:
                report(f"{name} {kind} worst", False, "no path found, or its report not understood")
                continue
            slack = float(worst[0][3])
            worst_slacks.append(slack)
            single = abs(edges[1] - edges[0] - period) < 0.05
            report(f"{name} {kind} worst", slack > 0 and single,
                   f"slack {slack:.1f} ps from {worst[0][4]} to {worst[0][5]}, "
                   f"captured {edges[1] - edges[0]:.1f} ps after launch, period {period:.1f} ps, "
                   f"uncertainty {uncertainty:.1f} ps")
    finish()


if __name__ == "__main__":
    main()
