#!/usr/bin/env python3
# ==============================================================================
# check_view_reference.py : abstract pins against a released abstract
# ==============================================================================

import argparse
import sys

from check_view_lef import ParseError, listed, read_lef

# Shapes are compared to 0.1 nm, far below the manufacturing grid.
DIGITS = 4

# Each failed check names at most this many pins on lines of their own.
NAMED_LIMIT = 20


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail, named=()):
        print(f"{'PASS' if passed else 'FAIL'}  {name:12} {detail}")
        for line in list(named)[:NAMED_LIMIT]:
            print(f"      {line}")
        if len(named) > NAMED_LIMIT:
            print(f"      and {len(named) - NAMED_LIMIT} more")
        if not passed:
            self.failures.append(name)


def shapes(pin):
    return sorted((layer, *(round(value, DIGITS) for value in rectangle))
                  for layer, *rectangle in pin["shapes"])


def shape_text(shape):
    layer, *rectangle = shape
    return f"{layer} {' '.join(f'{value:g}' for value in rectangle)}"


def check(lef_path, reference_path, macro_name, report):
    macro = read_lef(lef_path, macro_name)
    reference = read_lef(reference_path, macro_name)
    pins = macro["pins"]
    reference_pins = reference["pins"]

    # Names
    missing = [name for name in reference_pins if name not in pins]
    extra = [name for name in pins if name not in reference_pins]
    report.check("pin names", not missing and not extra,
                 f"{len(reference_pins) - len(missing)} of {len(reference_pins)} reference pins in the abstract"
                 + (f", missing: {listed(missing)}" if missing else "")
                 + (f", not in the reference: {listed(extra)}" if extra else ""),
                 [f"{name:16} missing" for name in missing] + [f"{name:16} not in the reference" for name in extra])

    # Order in the file, of the pins that both have
    order = [name for name in pins if name in reference_pins]
    reference_order = [name for name in reference_pins if name in pins]
    moved = [(position, name, expected) for position, (name, expected) in enumerate(zip(order, reference_order))
             if name != expected]
    report.check("pin order", not moved,
                 f"{len(order)} common pins in the reference's order" if not moved else
                 f"{len(moved)} of {len(order)} positions differ, first at position {moved[0][0]}",
                 [f"position {position:<4} {name:16} reference {expected}" for position, name, expected in moved])

    # Directions and uses
    common = [name for name in reference_pins if name in pins]
    for field, name in (("direction", "directions"), ("use", "uses")):
        wrong = [pin for pin in common if pins[pin][field] != reference_pins[pin][field]]
        report.check(name, not wrong, f"{len(common) - len(wrong)} of {len(common)} pins agree",
                     [f"{pin:16} {pins[pin][field]}, reference {reference_pins[pin][field]}" for pin in wrong])

    # Layers and rectangles
    differ = [pin for pin in common if shapes(pins[pin]) != shapes(reference_pins[pin])]
    named = []
    for pin in differ:
        own, expected = shapes(pins[pin]), shapes(reference_pins[pin])
        only_own = [shape for shape in own if shape not in expected]
        only_expected = [shape for shape in expected if shape not in own]
        named.append(f"{pin:16} {shape_text(only_own[0]) if only_own else 'no shape'}, reference "
                     f"{shape_text(only_expected[0]) if only_expected else 'no shape'}"
                     + (f" ({len(own)} shapes, reference {len(expected)})" if len(own) != len(expected) else ""))
    report.check("pin shapes", not differ,
                 f"{len(common) - len(differ)} of {len(common)} pins have the reference's layers and rectangles",
                 named)

    size, reference_size = macro["size"], reference["size"]
    print(f"NOTE  {'size':12} {size[0]:g} x {size[1]:g} um, reference {reference_size[0]:g} x "
          f"{reference_size[1]:g} um, not compared, nor the obstructions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True, help="released abstract whose pins the LEF must keep")
    parser.add_argument("--macro", default="hbu")
    arguments = parser.parse_args()
    report = Report()
    try:
        check(arguments.lef, arguments.reference, arguments.macro, report)
    except (ParseError, ValueError, StopIteration) as error:
        print(f"check_view_reference: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
