#!/usr/bin/env python3
# ==============================================================================
# run_cases.py : cases of the listing of a miss (scripts/listed_miss.py)
# ==============================================================================
"""Each case gives a check's exit status, its report (or none) and the
pending rows, and the outcome that scripts/listed_miss.py must give: passed
(exit 0), listed miss (3) or failed (1). The first case lists a miss as
tb/pending lists hbu's; every other listed case changes one thing of it and
must fail. Exit 1 if any case gets another outcome."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
JUDGE = os.path.join(HERE, "..", "..", "scripts", "listed_miss.py")
CHECK = "check-macro-input-slew"
PINS = ["u_pos0.u_macro/we_in", "u_pos1.u_macro/we_in", "u_pos2.u_macro/we_in"]
ROW = f"lvl/{CHECK}  misses {', '.join(PINS)} at most 255.4 ps: one driver of the three pins"
HEAD = "pin driver slew_ps\nu_pos0.u_macro/we_in AND3x1_ASAP7_75t_R 255.4\n"


def report(misses, check=CHECK, verdict=None, count=None, end=True):
    lines = [HEAD]
    lines += [f"MISS  {item} {figure} {unit}\n" for item, figure, unit in misses]
    if end:
        verdict = verdict or ("FAIL" if misses else "PASS")
        count = len(misses) if count is None else count
        lines.append(f"END  {check} {verdict} {count} misses\n")
    return "".join(lines)


WE_IN = [(pin, figure, "ps") for pin, figure in zip(PINS, ["255.4", "255.2", "255.1"])]
PASSED, LISTED, FAILED = 0, 3, 1

# name, exit status, report text or None, pending rows, outcome
CASES = [
    ("row as tb/pending gives it", 1, report(WE_IN), [ROW], LISTED),
    ("a fourth SRAM input over the range", 1,
     report(WE_IN + [("u_pos1.u_macro/wd_in[5]", "301.0", "ps")]), [ROW], FAILED),
    ("one listed pin not failing", 1, report(WE_IN[:2]), [ROW], FAILED),
    ("the listed pins past the row's figure", 1,
     report([(pin, "300.2", "ps") for pin in PINS]), [ROW], FAILED),
    ("figure in another unit", 1, report([(pin, "0.2554", "ns") for pin in PINS]), [ROW], FAILED),
    ("no report (no sign-off parasitics)", 1, None, [ROW], FAILED),
    ("report without its END line (timer stopped)", 1, report(WE_IN, end=False), [ROW], FAILED),
    ("END line of another check", 1, report(WE_IN, check="check-vt-share"), [ROW], FAILED),
    ("END count unlike the MISS lines", 1, report(WE_IN, count=2), [ROW], FAILED),
    ("END PASS with a failing exit", 1, report([], verdict="PASS"), [ROW], FAILED),
    ("unread MISS line", 1, report(WE_IN).replace("MISS  u_pos2.u_macro/we_in 255.1 ps",
                                                    "MISS u_pos2.u_macro/we_in 255.1"), [ROW], FAILED),
    ("listed check that passes", 0, report([]), [ROW], FAILED),
    ("row that names no items", 1, report(WE_IN), [f"lvl/{CHECK}  we_in at 255.4 ps: old form"], FAILED),
    ("two rows of one check", 1, report(WE_IN), [ROW, ROW], FAILED),
    ("row without a bound, check with figures", 1, report(WE_IN),
     [f"lvl/{CHECK}  misses {', '.join(PINS)}: no bound"], FAILED),
    ("row without a bound, items without figures", 1,
     report([("chains", "-", "-")], check=CHECK), [f"lvl/{CHECK}  misses chains: a broken chain"], LISTED),
    ("row at least, figure under it", 1, report([("macro_hold", "-3.5", "ps")]),
     [f"lvl/{CHECK}  misses macro_hold at least -3.0 ps: hold"], FAILED),
    ("row at least, figure over it", 1, report([("macro_hold", "-2.5", "ps")]),
     [f"lvl/{CHECK}  misses macro_hold at least -3.0 ps: hold"], LISTED),
    ("no row, check passes", 0, report([]), [], PASSED),
    ("no row, exit 0 and no report", 0, None, [], FAILED),
    ("no row, exit 0 and END FAIL", 0, report(WE_IN), [], FAILED),
    ("no row, check fails", 1, report(WE_IN), [], FAILED),
    ("row of another level", 1, report(WE_IN), [ROW.replace("lvl/", "other/")], FAILED),
]


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, status, text, rows, outcome) in enumerate(CASES, 1):
            report_path = os.path.join(folder, f"report_{number}.txt")
            pending_path = os.path.join(folder, f"pending_{number}")
            if text is not None:
                with open(report_path, "w") as report_file:
                    report_file.write(text)
            with open(pending_path, "w") as pending_file:
                pending_file.write("".join(row + "\n" for row in rows))
            run = subprocess.run([sys.executable, JUDGE, "--level", "lvl", "--check", CHECK,
                                  "--status", str(status), "--report", report_path,
                                  "--pending", pending_path], capture_output=True, text=True)
            good = run.returncode == outcome
            wrong += not good
            print(f"{'PASS' if good else 'FAIL'}  case {number:2} {name}: exit {run.returncode}, "
                  f"expected {outcome}: {run.stdout.strip()}")
    print(f"listing cases: {len(CASES) - wrong} of {len(CASES)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
