#!/usr/bin/env python3
"""Power of a signed-off level by group, by unit and by clock gate.

Reads what sign-off left in its run folder (report.json, power/instances.tsv
and the pin activity of the workload run, activity/activity.tcl) and the
final netlist, and writes the tables of the specification's power sections:

* the figures of sign-off's power run and the standard cells' share;
* each macro: the fixed allowance that sign-off adds, the power of its
  Liberty view, and the duty of its chip enable and its clock pin;
* the standard cells by class (clock tree above the gates, clock trees
  below the gates, clock gates, flops, hold buffers, repair buffers, other
  logic) and by unit;
* each clock gate: the duty of its enable, the flops and buffers it clocks
  and their power.

Every instance of the table is put in one class; an instance or a pin that
the script can't place is an error, not a zero.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
HOLD_BUFFER = re.compile(r"^(hold|macro_hold_pad)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|input|output|buffer|max_length|place|load_slew|gate_cap|repair)")
SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP|PHY_|decap|fill)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = Path(path).read_text()
    body = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, ports in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            pins[pin] = net.strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_activity(path):
    """Pin activity of the workload run: name -> (toggles per second, duty)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no pin activity read from {path}")
    return activity


def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line!r}")
        rows[fields[0]] = (fields[1], float(fields[5]) * 1e3)
    return rows


def output_pin(cell):
    if GATE.match(cell):
        return "GCLK"
    return "Y"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", required=True, help="level named in the tables")
    parser.add_argument("--workload", default="the workload run", help="run whose activity the power takes")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--gates", type=int, default=12, help="clock gates listed, by power")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    table = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = read_netlist(arguments.netlist)

    # Loads of every net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN", "rd_out"):
                loads[net].append((name, pin))

    # Clock network: from the clock port through tree buffers, gates below
    klass = {}
    domain = {}
    frontier = [(arguments.clock, None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = netlist[name][0]
            if GATE.match(cell) and pin == "CLK":
                klass[name] = "clock gate"
                domain[name] = gate
                frontier.append((netlist[name][1]["GCLK"], name))
            elif CLOCK_BUFFER.match(name) and pin == "A":
                klass[name] = "clock tree above the gates" if gate is None else "clock tree below the gates"
                domain[name] = gate
                frontier.append((netlist[name][1][output_pin(cell)], gate))
            elif FLOP.match(cell) and pin == "CLK":
                domain[name] = gate
            elif cell.startswith("fakeram") and pin == "clk":
                domain[name] = gate

    # Classes of the remaining instances
    power_by_class = collections.Counter()
    count_by_class = collections.Counter()
    power_by_unit = collections.Counter()
    macros = []
    for name, (cell, power) in table.items():
        if cell.startswith("fakeram"):
            macros.append((name, cell, power))
            continue
        if name in klass:
            group = klass[name]
        elif PHYSICAL.match(cell) or PHYSICAL.match(name):
            group = "fill, decap and taps"
        elif SPARE.match(name):
            group = "spare cells"
        elif FLOP.match(cell):
            group = "flops"
        elif GATE.match(cell):
            group = "clock gates"
        elif HOLD_BUFFER.match(name):
            group = "hold buffers"
        elif REPAIR_BUFFER.match(name) and "." not in name:
            group = "repair buffers"
        elif CLOCK_BUFFER.match(name):
            fail(f"clock buffer {name} is not on the clock network of {arguments.clock}")
        else:
            group = "logic"
        power_by_class[group] += power
        count_by_class[group] += 1
        unit = name.split(".")[0] if "." in name else "(top level)"
        power_by_unit[unit] += power

    cells_mw = sum(power_by_class.values())
    allowance = figures["macro_power_mw"] - sum(power for _, _, power in macros)
    print(f"Power of {arguments.label} at TT on {arguments.workload} (sign-off's power run, mW)")
    print()
    print(f"  power_mw                 {figures['power_mw']:8.3f}")
    print(f"  macro_power_mw           {figures['macro_power_mw']:8.3f}  (allowance {allowance:.3f}, Liberty views {figures['macro_power_mw'] - allowance:.3f})")
    print(f"  cell power               {figures['power_mw'] - figures['macro_power_mw']:8.3f}  (sum of the instance table: {cells_mw:.3f})")
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"):
        print(f"  {name:24s} {figures[name]:8.3f}")
    print()
    print("Macros: Liberty power, chip enable duty and clock edges per cycle")
    print()
    period_s = None
    clock_activity = activity.get(arguments.clock)
    if clock_activity is None:
        fail(f"no activity of the clock port {arguments.clock}")
    cycle_rate = clock_activity[0] / 2
    rows = []
    for name, cell, power in sorted(macros):
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None:
            fail(f"no activity of {name}.ce_in or {name}.clk")
        edges = clock[0] / 2 / cycle_rate
        rows.append((name, cell, power, enable[1], edges))
        print(f"  {name:16s} {cell:16s} {power:7.3f} mW  enable {enable[1] * 100:5.1f}%  clock edges {edges * 100:5.1f}%")
    print()
    print("Standard cells by class")
    print()
    for group, power in sorted(power_by_class.items(), key=lambda item: -item[1]):
        print(f"  {group:28s} {count_by_class[group]:7d} cells {power:7.3f} mW")
    print()
    print("Standard cells by unit")
    print()
    for unit, power in sorted(power_by_unit.items(), key=lambda item: -item[1]):
        print(f"  {unit:28s} {power:7.3f} mW")
    print()

    # Clock gates: enable duty, what each clocks, and its power
    members = collections.defaultdict(list)
    for name, gate in domain.items():
        if gate is not None:
            members[gate].append(name)
    gate_rows = []
    for gate in [name for name, group in klass.items() if group == "clock gate"]:
        enable = activity.get(f"{gate}.ENA")
        if enable is None:
            fail(f"no activity of {gate}.ENA")
        below = members.get(gate, [])
        flops = [name for name in below if FLOP.match(netlist[name][0])]
        power = table.get(gate, (None, 0.0))[1] + sum(table.get(name, (None, 0.0))[1] for name in below)
        gate_rows.append((power, gate, enable[1], len(flops), len(below) - len(flops)))
    gate_rows.sort(reverse=True)

    # Enable rates by unit: gates, the flops behind them, their enable rate
    # weighted by flops, and the power of the gates with what they clock
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 1.0, 0.0])
    for power, gate, duty, flops, other in gate_rows:
        unit = gate.split(".")[0] if gate.count(".") > 1 else "(top level)"
        row = units[unit]
        row[0] += 1
        row[1] += flops
        row[2] += duty * flops
        row[3] += power
        row[4] = min(row[4], duty)
        row[5] = max(row[5], duty)
    print("Clock gates by unit")
    print()
    print(f"  {'unit':16s} {'gates':>5s} {'flops':>6s} {'enable':>7s} {'lowest':>7s} {'highest':>8s} {'mW':>7s}")
    for unit, (count, flops, weighted, power, lowest, highest) in sorted(units.items(), key=lambda item: -item[1][3]):
        mean = weighted / flops if flops else highest
        print(f"  {unit:16s} {count:5d} {flops:6d} {mean * 100:6.1f}% {lowest * 100:6.1f}% {highest * 100:7.1f}% {power:7.3f}")
    print("  (enable: the mean over the flops of a unit; a macro's gate has no flops and shows its own)")
    print()
    print(f"Clock gates: {len(gate_rows)}, of which {sum(1 for row in gate_rows if row[2] >= 0.999)} always open on the workload")
    print()
    print(f"  {'gate':64s} {'enable':>7s} {'flops':>6s} {'other':>6s} {'mW':>7s}")
    for power, gate, duty, flops, other in gate_rows[:arguments.gates]:
        print(f"  {gate:64s} {duty * 100:6.1f}% {flops:6d} {other:6d} {power:7.3f}")
    total_below = sum(row[0] for row in gate_rows)
    print(f"  {'all gates with what they clock':64s} {'':7s} {sum(r[3] for r in gate_rows):6d} {sum(r[4] for r in gate_rows):6d} {total_below:7.3f}")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({
            "label": arguments.label,
            "figures": {name: figures[name] for name in needed},
            "allowance_mw": allowance,
            "macros": [{"instance": n, "cell": c, "mw": p, "enable": e, "clock_edges": k} for n, c, p, e, k in rows],
            "classes": {group: {"cells": count_by_class[group], "mw": power} for group, power in power_by_class.items()},
            "units": dict(power_by_unit),
            "gates": [{"gate": g, "enable": d, "flops": f, "other": o, "mw": p} for p, g, d, f, o in gate_rows],
        }, indent=1))


if __name__ == "__main__":
    main()
