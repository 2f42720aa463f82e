#!/usr/bin/env python3
# ==============================================================================
# check_view_liberty.py : timing models against flat timing of the layout
# ==============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Classes and table points
# ------------------------------------------------------------------------------
PORT_CLASSES = [
    ("link inputs", "input", ("west_flit", "west_valid", "east_credit")),
    ("link outputs", "output", ("east_flit", "east_valid", "west_credit")),
    ("rst_n", "input", ("rst_n",)),
    ("unit_id", "input", ("unit_id",)),
    ("scan_in", "input", ("scan_in",)),
    ("scan_en", "input", ("scan_en",)),
    ("scan_out", "output", ("scan_out",)),
]
CLOCK = "clk"

# Slews on clk and on the inputs are taken at the index nearest 20 ps. The point
# must be an index of every table, so that no value is interpolated.
CLOCK_SLEW_TARGET = 20.0
INPUT_SLEW_TARGET = 20.0

# The first load index of an output is the pin's own capacitance, which the
# model adds to the load that the top sets. Outputs are compared with no load
# outside, and at the largest index below max_capacitance that every table of
# the pin shares.
LOAD_POINTS = ("open", "heavy")

# At a table point the models agree with flat timing to 2.0 ps on every bit at
# SS, TT and FF (the setup of one link input), and to 0.9 ps on the
# clock-to-output arcs. An arc that lost its 5% derate moves by 10 to 35 ps.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.005


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unexpected character at offset {position}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        tokens.append(word)
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        with open(path) as handle:
            tokens = tokenize(handle.read())
    except OSError as error:
        raise ParseError(str(error))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ParseError("unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ParseError(f"statement '{word}' cut off")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[word] = " ".join(unquote(token) for token in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [unquote(token) for token in tokens[index + 2:end] if token != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[word] = args
                index = end + 2 if after == ";" else end + 1
        else:
            raise ParseError(f"unexpected '{following}' after '{word}'")
    if len(stack) != 1:
        raise ParseError("file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        self.axes = {}
        if group.args and group.args[0] == "scalar":
            self.values = [numbers(" ".join(group.attributes["values"]))]
            return
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise ParseError(f"table {group.kind} uses an unknown template")
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            self.axes[variable] = (int(number) - 1, numbers(" ".join(index)))
        self.values = [numbers(row) for row in group.attributes["values"]]
        if len(self.axes) == 1:
            self.values = [[value] for value in self.values[0]]

    def index(self, variable):
        return self.axes[variable][1]

    def at(self, point):
        position = [0, 0]
        for variable, (axis, index) in self.axes.items():
            matches = [i for i, value in enumerate(index) if abs(value - point[variable]) < 1e-6]
            if not matches:
                raise ParseError(f"{point[variable]} is no index of {variable}")
            position[axis] = matches[0]
        return self.values[position[0]][position[1]]


def read_model(path):
    library = parse_liberty(path).groups
    if len(library) != 1 or library[0].kind != "library":
        raise ParseError(f"{path} holds no single library")
    library = library[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ParseError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "bus":
            pending.extend(group.groups)
        elif group.kind == "pin":
            arcs = []
            for timing in group.find("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append((timing.attributes.get("related_pin", ""),
                             timing.attributes.get("timing_type", "combinational"), tables))
            pins[group.args[0]] = {"direction": group.attributes.get("direction"),
                                   "capacitance": float(group.attributes.get("capacitance", 0)),
                                   "max_capacitance": float(group.attributes.get("max_capacitance", 0)),
                                   "arcs": arcs}
    if not pins:
        raise ParseError(f"{path} has no pins")
    return pins


def class_pins(pins, bases):
    return sorted(pin for pin in pins if pin.split("[")[0] in bases)


def clock_arcs(pin, kinds):
    return [tables for related, kind, tables in pin["arcs"] if related == CLOCK and kind in kinds]


# ------------------------------------------------------------------------------
# Table points
# ------------------------------------------------------------------------------
def shared_index(axes, target):
    """Index value nearest the target that every (table, variable) pair has."""
    common = None
    for table, variable in axes:
        values = {round(value, 6) for value in table.index(variable)}
        common = values if common is None else common & values
    if not common:
        raise ParseError("no index value is shared by every table")
    return min(common, key=lambda value: (abs(value - target), value))


def choose_points(pins):
    clock_axes = []
    input_axes = []
    for name, pin in pins.items():
        if pin["direction"] == "input" and name != CLOCK:
            for tables in clock_arcs(pin, ("setup_rising", "hold_rising")):
                clock_axes.extend((table, "related_pin_transition") for table in tables.values())
                input_axes.extend((table, "constrained_pin_transition") for table in tables.values())
        elif pin["direction"] == "output":
            for tables in clock_arcs(pin, ("rising_edge",)):
                clock_axes.extend((table, "input_net_transition") for kind, table in tables.items()
                                  if kind.startswith("cell_"))
    clock_slew = shared_index(clock_axes, CLOCK_SLEW_TARGET)
    input_slew = shared_index(input_axes, INPUT_SLEW_TARGET)

    loads = {point: {} for point in LOAD_POINTS}
    for name, pin in pins.items():
        if pin["direction"] != "output":
            continue
        tables = [table for arc in clock_arcs(pin, ("rising_edge",))
                  for kind, table in arc.items() if kind.startswith("cell_")]
        if not tables:
            continue
        common = set.intersection(*({round(value, 6) for value in table.index("total_output_net_capacitance")}
                                    for table in tables))
        if not common:
            raise ParseError(f"the load tables of {name} share no index")
        common = sorted(common)
        heavy = [value for value in common if value < pin["max_capacitance"] - 1e-6] or common
        loads["open"][name] = common[0]
        loads["heavy"][name] = heavy[-1]
    return clock_slew, input_slew, loads


# ------------------------------------------------------------------------------
# Model values
# ------------------------------------------------------------------------------
def read_derates(path):
    """Late and early cell derates that the constraints set on every cell."""
    derates = {}
    try:
        with open(path) as sdc:
            for line in sdc:
                words = line.split()
                if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and "[" not in line:
                    side = "late" if "-late" in words else "early"
                    derates[side] = float(next(word for word in words[1:] if not word.startswith("-")))
    except (OSError, StopIteration, ValueError) as error:
        raise ParseError(f"{path}: {error}")
    return derates.get("late", 1.0), derates.get("early", 1.0)


def model_values(pins, clock_slew, input_slew, loads, derates):
    """Value of every bit, keyed (class, check), then by bit; None where no arc is."""
    values = {}
    late, early = derates
    for class_name, direction, bases in PORT_CLASSES:
        for name in class_pins(pins, bases):
            pin = pins[name]
            if direction == "input":
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": input_slew}
                for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                    found = [table.at(point) for arc in clock_arcs(pin, (kind,))
                             for table_kind, table in arc.items() if table_kind.endswith("_constraint")]
                    values.setdefault((class_name, check), {})[name] = max(found) if found else None
                continue

            # The clock-to-output arcs of the model carry no derate, and the
            # top derates them as any other cell, so they are scaled here. The
            # setup and hold arcs already hold the derated paths.
            for load_point in LOAD_POINTS:
                point = {"input_net_transition": clock_slew,
                         "total_output_net_capacitance": loads[load_point].get(name, -1.0)}
                found = [table.at(point) for arc in clock_arcs(pin, ("rising_edge",))
                         for table_kind, table in arc.items() if table_kind.startswith("cell_")]
                values.setdefault((class_name, f"max {load_point}"), {})[name] = late * max(found) if found else None
                values.setdefault((class_name, f"min {load_point}"), {})[name] = early * min(found) if found else None
    return values


# ------------------------------------------------------------------------------
# Flat values
# ------------------------------------------------------------------------------
def flat_values(path, pins):
    """The session writes 'setup|hold PORT SLACK' and 'max|min POINT PORT ARRIVAL' lines."""
    measured = {}
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ParseError(str(error))
    period = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "period" and len(words) == 2:
            period = float(words[1])
        elif words[0] in ("setup", "hold") and len(words) == 3:
            measured[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        elif words[0] in ("max", "min") and len(words) == 4:
            measured[(f"{words[0]} {words[1]}", words[2])] = None if words[3] == "none" else float(words[3])
        else:
            raise ParseError(f"{path}: cannot read '{line}'")
    if period is None:
        raise ParseError(f"{path}: no period")

    values = {}
    for class_name, direction, bases in PORT_CLASSES:
        for name in class_pins(pins, bases):
            if direction == "input":
                # With the input delay at 0, a setup slack S means a setup
                # time of period - S, and a hold slack H a hold time of -H.
                setup = measured.get(("setup", name))
                hold = measured.get(("hold", name))
                values.setdefault((class_name, "setup"), {})[name] = None if setup is None else period - setup
                values.setdefault((class_name, "hold"), {})[name] = None if hold is None else -hold
                continue
            for load_point in LOAD_POINTS:
                for side in ("max", "min"):
                    check = f"{side} {load_point}"
                    values.setdefault((class_name, check), {})[name] = measured.get((check, name))
    return values, {port for _, port in measured}


def compare(check, model, flat):
    """Worst bit of each side, their difference and the largest difference of one bit."""
    worst = min if check.startswith("min") else max
    bits = sorted(model)
    missing = [bit for bit in bits if (model[bit] is None) != (flat.get(bit) is None)]
    timed = [bit for bit in bits if model[bit] is not None and flat.get(bit) is not None]
    if missing or not timed:
        return None, missing
    model_bit = worst(timed, key=lambda bit: model[bit])
    flat_bit = worst(timed, key=lambda bit: flat[bit])
    worst_bits = (model_bit, model[model_bit], flat_bit, flat[flat_bit])
    largest = max(timed, key=lambda bit: abs(model[bit] - flat[bit]))
    return worst_bits + (largest, model[largest] - flat[largest]), []


def within(difference, flat_value):
    return abs(difference) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def model_arguments(models):
    corners = []
    for entry in models:
        corner, _, path = entry.partition("=")
        if not path:
            raise ParseError(f"--model takes CORNER=FILE, not '{entry}'")
        corners.append((corner, path))
    return corners


def prepare(arguments):
    for corner, path in model_arguments(arguments.model):
        pins = read_model(path)
        clock_slew, input_slew, loads = choose_points(pins)
        folder = os.path.join(arguments.work, corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "conditions.tcl"), "w") as conditions:
            conditions.write(f"set clock_slew {clock_slew:g}\n")
            conditions.write(f"set input_slew {input_slew:g}\n")
            for load_point in LOAD_POINTS:
                external = [f"{{{name}}} {max(load - pins[name]['capacitance'], 0.0):.4f}"
                            for name, load in sorted(loads[load_point].items())]
                conditions.write(f"set loads({load_point}) {{{' '.join(external)}}}\n")
        print(f"{corner}: clock slew {clock_slew:g} ps, input slew {input_slew:g} ps, "
              f"{len(loads['open'])} outputs at two loads")
    return 0


def judge(arguments):
    derates = read_derates(arguments.sdc)
    points = []
    rows = []
    for corner, path in model_arguments(arguments.model):
        pins = read_model(path)
        clock_slew, input_slew, loads = choose_points(pins)
        points.append(f"{corner}: clock slew {clock_slew:g} ps, input slew {input_slew:g} ps")
        model = model_values(pins, clock_slew, input_slew, loads, derates)
        flat, flat_ports = flat_values(os.path.join(arguments.work, corner, "flat.txt"), pins)
        modelled = {name for name in pins if name != CLOCK}
        unmodelled = flat_ports - modelled
        rows.append((corner, "every port", "pin", f"{len(flat_ports & modelled)} of {len(flat_ports)} ports of the "
                     "layout are model pins" + (f", missing: {', '.join(sorted(unmodelled)[:4])}" if unmodelled else ""),
                     not unmodelled))
        for (class_name, check), bits in model.items():
            flat_bits = flat.get((class_name, check), {})
            result, missing = compare(check, bits, flat_bits)
            if result is None:
                rows.append((corner, class_name, check, f"no arc or no path at {', '.join(missing) or 'any bit'}",
                             False))
                continue
            model_bit, model_value, flat_bit, flat_value, largest, largest_difference = result
            difference = model_value - flat_value
            passed = within(difference, flat_value) and within(largest_difference, flat_bits[largest])
            worst_bit = model_bit if model_bit == flat_bit else f"{model_bit}/{flat_bit}"
            rows.append((corner, class_name, check,
                         f"{model_value:7.2f}  {flat_value:7.2f}  {difference:+6.2f}  {worst_bit:25}  "
                         f"{largest_difference:+8.2f}  {largest:15}", passed))

    lines = [f"Tolerance: {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.1%} of the flat value, whichever is larger, "
             "on the worst bit and on every bit.",
             f"Clock-to-output arcs of the models are scaled by the cell derates {derates[0]:g} (max) "
             f"and {derates[1]:g} (min).",
             "Outputs are compared with no load outside (open) and at the largest load index below "
             "max_capacitance that all tables of the pin share (heavy).",
             *points,
             "",
             f"{'corner':6}  {'class':12}  {'check':9}  {'model':>7}  {'flat':>7}  {'diff':>6}  "
             f"{'worst bit':25}  {'bit diff':>8}  {'at bit':15}  result"]
    for corner, class_name, check, cells, passed in rows:
        lines.append(f"{corner:6}  {class_name:12}  {check:9}  {cells}  {'PASS' if passed else 'FAIL'}")
    failed = sum(not row[-1] for row in rows)
    lines += ["", f"{len(rows) - failed} of {len(rows)} comparisons pass"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("prepare", "judge"))
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--work", required=True, help="folder with a subfolder for each corner")
    parser.add_argument("--sdc", help="constraints of the models, for judge")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.command == "judge" and not arguments.sdc:
        parser.error("judge needs --sdc")
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (ParseError, KeyError, ValueError) as error:
        print(f"check_view_liberty: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
