#!/usr/bin/env python3
# ==============================================================================
# check_view_ports.py : ports of the hand-off netlists against the RTL
# ==============================================================================

import argparse
import ast
import operator
import re
import sys

SUPPLIES = {"VDD": ("inout", None), "VSS": ("inout", None)}
DIRECTIONS = ("input", "output", "inout")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:26} {detail}")
        if not passed:
            self.failures.append(name)


def listed(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def read_text(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ParseError(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ------------------------------------------------------------------------------
# Constant ranges
# ------------------------------------------------------------------------------
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv}


def evaluate(expression, constants):
    """Integer value of a range bound made of numbers, constants and + - * /."""
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ParseError(f"cannot evaluate '{expression}'")
    text = re.sub(r"\w+::", "", expression).strip()
    try:
        return walk(ast.parse(text, mode="eval").body)
    except SyntaxError:
        raise ParseError(f"cannot evaluate '{expression}'")


def read_constants(paths):
    constants = {}
    pattern = re.compile(r"\b(?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?|integer\s+)?(\w+)\s*=\s*([^;,]+)[;,]")
    for path in paths:
        for name, expression in pattern.findall(read_text(path)):
            try:
                constants[name] = evaluate(expression, constants)
            except ParseError:
                continue
    return constants


def port_range(text, constants):
    if not text:
        return None
    msb, _, lsb = text.strip()[1:-1].partition(":")
    return (evaluate(msb, constants), evaluate(lsb, constants))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def module_body(text, top, path):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"{path} has no module {top}")
    return match.group(1)


def header_list(body, path):
    """Text between the port list's parentheses, after any parameter list."""
    body = re.sub(r"^\s*(import\s+[\w:*,\s]+;\s*)*", "", body)
    body = re.sub(r"^\s*#\s*\(", "(", body)
    if body.lstrip().startswith("(") and body.lstrip()[1:].lstrip().startswith("parameter"):
        raise ParseError(f"{path}: parameter lists are not read")
    start = body.find("(")
    depth = 0
    for index in range(start, len(body)):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        if depth == 0:
            return body[start + 1:index], body[index + 1:]
    raise ParseError(f"{path}: port list is not closed")


DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg|tri|var)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(.*)$", re.S)


def read_rtl(path, top, constants):
    """Ports of an ANSI module header."""
    header, _ = header_list(module_body(read_text(path), top, path), path)
    ports = {}
    direction = None
    width = None
    for item in header.split(","):
        item = item.strip()
        if not item:
            continue
        match = DECLARATION.match(item)
        if match:
            direction = match.group(1)
            width = port_range(match.group(2), constants)
            name = match.group(3).split()[-1] if match.group(3).split() else ""
        elif direction is not None and re.fullmatch(r"\w+", item):
            name = item
        else:
            raise ParseError(f"{path}: cannot read port '{item}'")
        if not re.fullmatch(r"\w+", name):
            raise ParseError(f"{path}: cannot read port '{item}'")
        ports[name] = (direction, width)
    if not ports:
        raise ParseError(f"{path}: module {top} has no ports")
    return ports


def read_netlist(path, top):
    """Ports of a netlist module: the header list and the declarations."""
    header, rest = header_list(module_body(read_text(path), top, path), path)
    listed_names = [name.strip() for name in header.split(",") if name.strip()]
    for name in listed_names:
        if not re.fullmatch(r"\w+|\\\S+", name):
            raise ParseError(f"{path}: cannot read port '{name}'")
    declared = {}
    for statement in rest.split(";"):
        match = DECLARATION.match(statement)
        if not match:
            continue
        width = port_range(match.group(2), {})
        for name in match.group(3).split(","):
            declared[name.strip()] = (match.group(1), width)
    return listed_names, declared


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def compare(role, path, top, reference, report):
    listed_names, declared = read_netlist(path, top)
    missing = set(reference) - set(declared)
    extra = set(declared) - set(reference)
    report.check(f"{role} names", not missing and not extra,
                 f"{len(declared)} ports in {path}" + (f", missing: {listed(missing)}" if missing else "")
                 + (f", not in the reference: {listed(extra)}" if extra else ""))

    unlisted = set(declared) ^ set(listed_names)
    repeated = {name for name in listed_names if listed_names.count(name) > 1}
    report.check(f"{role} header", not unlisted and not repeated,
                 f"{len(listed_names)} ports in the module header" + (f", listed or declared alone: {listed(unlisted)}"
                 if unlisted else "") + (f", listed twice: {listed(repeated)}" if repeated else ""))

    common = sorted(set(reference) & set(declared))
    wrong = [name for name in common if declared[name][0] != reference[name][0]]
    report.check(f"{role} directions", not wrong, f"{len(common) - len(wrong)} of {len(common)} agree"
                 + "".join(f", {name} {declared[name][0]} not {reference[name][0]}" for name in wrong[:4]))

    def shown(width):
        return "1 bit" if width is None else f"[{width[0]}:{width[1]}]"

    wrong = [name for name in common if declared[name][1] != reference[name][1]]
    report.check(f"{role} ranges", not wrong, f"{len(common) - len(wrong)} of {len(common)} agree"
                 + "".join(f", {name} {shown(declared[name][1])} not {shown(reference[name][1])}" for name in wrong[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="file of the top module")
    parser.add_argument("--package", action="append", default=[], help="file whose constants the header uses")
    parser.add_argument("--top", default="hbu")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        rtl = read_rtl(arguments.rtl, arguments.top, read_constants(arguments.package))
        clash = set(rtl) & set(SUPPLIES)
        if clash:
            raise ParseError(f"the RTL already has ports {listed(clash)}")
        compare("netlist", arguments.netlist, arguments.top, rtl, report)
        compare("supply netlist", arguments.supply_netlist, arguments.top, dict(rtl, **SUPPLIES), report)
    except (ParseError, ValueError) as error:
        print(f"check_view_ports: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
