#!/usr/bin/env python3
# ==============================================================================
# check_view_lef.py : abstract of hbu against its final layout
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------
# Link pins lie on the west and east edges, from south to north in this order,
# and every other signal pin on the south edge.
LINK_ORDER = ("credit", "valid", "flit")
EDGES = {"west_": "west", "east_": "east"}
OTHER_EDGE = "south"
SUPPLY_USES = ("POWER", "GROUND")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:12} {detail}")
        if not passed:
            self.failures.append(name)


def listed(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------
def lef_tokens(path):
    try:
        with open(path) as lef:
            for line in lef:
                yield from line.split("#", 1)[0].split()
    except OSError as error:
        raise ParseError(str(error))


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return
    raise ParseError("LEF ends inside a statement")


def read_lef(path, macro_name):
    """Size, origin and pins of one macro, in microns."""
    tokens = lef_tokens(path)
    for token in tokens:
        if token == "MACRO" and next(tokens, None) == macro_name:
            break
    else:
        raise ParseError(f"{path} has no MACRO {macro_name}")

    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    for token in tokens:
        if token == "SIZE":
            width, by, height = next(tokens), next(tokens), next(tokens)
            if by != "BY":
                raise ParseError(f"SIZE {width} {by} {height}")
            macro["size"] = (float(width), float(height))
            skip_statement(tokens)
        elif token == "ORIGIN":
            macro["origin"] = (float(next(tokens)), float(next(tokens)))
            skip_statement(tokens)
        elif token == "PIN":
            name = next(tokens)
            macro["pins"][name] = read_lef_pin(tokens, name)
        elif token == "OBS":
            for word in tokens:
                if word == "END":
                    break
        elif token == "END":
            if next(tokens, None) != macro_name:
                raise ParseError(f"MACRO {macro_name} ends out of place")
            break
        else:
            skip_statement(tokens)
    else:
        raise ParseError(f"MACRO {macro_name} has no END")
    if macro["size"] is None:
        raise ParseError(f"MACRO {macro_name} has no SIZE")
    return macro


def read_lef_pin(tokens, name):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    for token in tokens:
        if token == "DIRECTION":
            pin["direction"] = next(tokens)
            skip_statement(tokens)
        elif token == "USE":
            pin["use"] = next(tokens)
            skip_statement(tokens)
        elif token == "PORT":
            read_lef_port(tokens, pin["shapes"], name)
        elif token == "END":
            if next(tokens, None) != name:
                raise ParseError(f"PIN {name} ends out of place")
            return pin
        else:
            skip_statement(tokens)
    raise ParseError(f"PIN {name} has no END")


def read_lef_port(tokens, shapes, name):
    layer = None
    for token in tokens:
        if token == "END":
            return
        if token == "LAYER":
            layer = next(tokens)
            skip_statement(tokens)
        elif token == "RECT":
            words = []
            for word in tokens:
                if word == ";":
                    break
                words.append(word)
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                raise ParseError(f"PIN {name}: RECT {' '.join(words)}")
            x1, y1, x2, y2 = (float(word) for word in words)
            shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token == "CLASS":
            skip_statement(tokens)
        else:
            raise ParseError(f"PIN {name}: {token} in a PORT is not read")
    raise ParseError(f"PIN {name}: PORT has no END")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------
# Point transforms of the DEF orientations about the pin's own origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def def_statements(path):
    """Statements of the DEF up to the end of PINS, as lists of words."""
    words = []
    try:
        with open(path) as layout:
            for line in layout:
                line = line.split("#", 1)[0].split()
                # Sections end without a semicolon.
                if len(line) == 2 and line[0] == "END" and not words:
                    yield line
                    if line[1] == "PINS":
                        return
                    continue
                for word in line:
                    if word == ";":
                        yield words
                        words = []
                    elif word.endswith(";"):
                        words.append(word[:-1])
                        yield words
                        words = []
                    else:
                        words.append(word)
    except OSError as error:
        raise ParseError(str(error))
    raise ParseError(f"{path} has no END PINS")


def read_def(path):
    """Die, tracks and pins in database units, with pins placed."""
    layout = {"dbu": None, "die": None, "tracks": {}, "pins": {}, "design": None}
    in_pins = False
    for words in def_statements(path):
        if not words:
            continue
        if words == ["END", "PINS"]:
            break
        if in_pins:
            if words[0] != "-":
                raise ParseError(f"{path}: '{' '.join(words[:3])}' in PINS")
            layout["pins"][words[1]] = read_def_pin(words)
        elif words[0] == "DESIGN":
            layout["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words[1:] if word not in "()"]
            if len(points) != 4:
                raise ParseError(f"{path}: DIEAREA is not a rectangle")
            layout["die"] = tuple(points)
        elif words[0] == "TRACKS":
            read_tracks(words, layout["tracks"])
        elif words[0] == "PINS":
            in_pins = True
    if layout["dbu"] is None or layout["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA before the pins")
    return layout


def read_tracks(words, tracks):
    # TRACKS {X|Y} start DO count STEP step [MASK n [SAMEMASK]] LAYER name...
    axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
    for layer in words[words.index("LAYER") + 1:]:
        tracks.setdefault((layer, axis), []).append((start, count, step))


def read_def_pin(words):
    name = words[1]
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"pin {name}: unexpected '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            continue
        if keyword in ("POLYGON", "VIA"):
            raise ParseError(f"pin {name}: {keyword} shapes are not read")
        following = []
        while index < len(words) and words[index] != "+":
            following.append(words[index])
            index += 1
        if keyword == "DIRECTION":
            pin["direction"] = following[0]
        elif keyword == "USE":
            pin["use"] = following[0]
        elif keyword == "LAYER":
            layer = following[0]
            numbers = [int(word) for word in following[1:] if re.fullmatch(r"-?\d+", word)]
            if "MASK" in following or "SPACING" in following or "DESIGNRULEWIDTH" in following:
                numbers = numbers[1:]
            if len(numbers) != 4:
                raise ParseError(f"pin {name}: LAYER {' '.join(following)}")
            ports[-1]["shapes"].append((layer, *numbers))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            ports[-1]["place"] = (int(following[1]), int(following[2]), following[4])

    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError(f"pin {name} has shapes but no location")
        for layer, x1, y1, x2, y2 in port["shapes"]:
            x, y, orientation = port["place"]
            transform = ORIENTATIONS.get(orientation)
            if transform is None:
                raise ParseError(f"pin {name}: orientation {orientation}")
            (ax, ay), (bx, by) = transform(x1, y1), transform(x2, y2)
            pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return pin


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def in_units(macro, dbu, die):
    """LEF pins moved into the DEF's units and origin."""
    origin_x = round(macro["origin"][0] * dbu) + die[0]
    origin_y = round(macro["origin"][1] * dbu) + die[1]
    pins = {}
    for name, pin in macro["pins"].items():
        shapes = {(layer, round(x1 * dbu) + origin_x, round(y1 * dbu) + origin_y,
                   round(x2 * dbu) + origin_x, round(y2 * dbu) + origin_y)
                  for layer, x1, y1, x2, y2 in pin["shapes"]}
        pins[name] = dict(pin, shapes=shapes)
    return pins


def expected_edge(name):
    for prefix, edge in EDGES.items():
        if name.startswith(prefix):
            return edge
    return OTHER_EDGE


def touched_edges(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = set()
    if x1 == die[0]:
        edges.add("west")
    if x2 == die[2]:
        edges.add("east")
    if y1 == die[1]:
        edges.add("south")
    if y2 == die[3]:
        edges.add("north")
    return edges


def on_track(value, tracks):
    return any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
               for start, count, step in tracks)


def link_key(name):
    """Sort key of a link pin by the plan's south-to-north order."""
    field = name.split("_", 1)[1]
    base, _, bit = field.partition("[")
    if base not in LINK_ORDER:
        return (len(LINK_ORDER), field)
    return (LINK_ORDER.index(base), int(bit.rstrip("]") or 0))


def check(lef_path, def_path, report):
    layout = read_def(def_path)
    dbu, die = layout["dbu"], layout["die"]
    macro = read_lef(lef_path, layout["design"])
    lef_pins = in_units(macro, dbu, die)
    def_pins = layout["pins"]

    # Outline
    die_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    report.check("die size", all(abs(a - b) < 0.5 / dbu for a, b in zip(macro["size"], die_size)),
                 f"LEF {macro['size'][0]:g} x {macro['size'][1]:g} um, DEF {die_size[0]:g} x {die_size[1]:g} um")

    # Names, directions and uses
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.check("pin names", not missing and not extra,
                 f"{len(def_pins)} DEF pins" + (f", missing in LEF: {listed(missing)}" if missing else "")
                 + (f", not in DEF: {listed(extra)}" if extra else ""))
    common = sorted(set(def_pins) & set(lef_pins))
    for field, name in (("direction", "directions"), ("use", "uses")):
        wrong = [pin for pin in common if lef_pins[pin][field] != def_pins[pin][field]]
        report.check(name, not wrong, f"{len(common) - len(wrong)} of {len(common)} pins agree"
                     + "".join(f", {pin} LEF {lef_pins[pin][field]} DEF {def_pins[pin][field]}" for pin in wrong[:4]))

    # Shapes
    signals = [pin for pin in common if def_pins[pin]["use"] not in SUPPLY_USES]
    moved = [pin for pin in signals if lef_pins[pin]["shapes"] != def_pins[pin]["shapes"]]
    report.check("pin shapes", not moved and all(def_pins[pin]["shapes"] for pin in signals),
                 f"{len(signals) - len(moved)} of {len(signals)} signal pins have the DEF's layer and rectangles"
                 + (f", differ: {listed(moved)}" if moved else ""))

    supplies = {pin: def_pins[pin] for pin in def_pins if def_pins[pin]["use"] in SUPPLY_USES}
    faults = []
    for use in SUPPLY_USES:
        if use not in {pin["use"] for pin in supplies.values()}:
            faults.append(f"no {use} pin")
    for name, pin in sorted(supplies.items()):
        lef_pin = lef_pins.get(name)
        def_layers = sorted({shape[0] for shape in pin["shapes"]})
        if lef_pin is None:
            faults.append(f"{name} missing")
        elif lef_pin["use"] != pin["use"]:
            faults.append(f"{name} is {lef_pin['use']}")
        elif sorted({shape[0] for shape in lef_pin["shapes"]}) != def_layers:
            faults.append(f"{name} on {'/'.join(sorted({s[0] for s in lef_pin['shapes']})) or 'no layer'}, "
                          f"DEF {'/'.join(def_layers)}")
        elif lef_pin["shapes"] != pin["shapes"]:
            faults.append(f"{name} shapes differ")
    report.check("supply pins", not faults, "; ".join(faults) if faults else
                 ", ".join(f"{name} {len(pin['shapes'])} shapes on {'/'.join(sorted({s[0] for s in pin['shapes']}))}"
                           for name, pin in sorted(supplies.items())))

    # Edges and tracks, on the abstract
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    astray = [name for name, pin in lef_signals.items()
              if not pin["shapes"] or not all(expected_edge(name) in touched_edges(shape, die) for shape in pin["shapes"])]
    report.check("pin edges", not astray, f"{len(lef_signals) - len(astray)} of {len(lef_signals)} signal pins on "
                 "their own edge" + (f", off it: {listed(astray)}" if astray else ""))

    off_track = []
    for name, pin in lef_signals.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            across_y = expected_edge(name) in ("west", "east")
            value = (y1 + y2) // 2 if across_y else (x1 + x2) // 2
            if (y1 + y2) % 2 if across_y else (x1 + x2) % 2:
                off_track.append(name)
            elif not on_track(value, layout["tracks"].get((layer, "Y" if across_y else "X"), [])):
                off_track.append(name)
    report.check("pin tracks", not off_track, f"{len(lef_signals) - len(off_track)} of {len(lef_signals)} signal "
                 "pins centred on a track of their layer" + (f", off: {listed(set(off_track))}" if off_track else ""))

    # Abutment
    west = sorted(name for name in lef_signals if expected_edge(name) == "west")
    east = sorted(name for name in lef_signals if expected_edge(name) == "east")
    unpaired = sorted(set(west) ^ {"west_" + name[5:] for name in east})
    misaligned = []
    for name in west:
        partner = "east_" + name[5:]
        if partner not in lef_signals:
            continue
        west_spans = sorted((layer, y1, y2) for layer, _, y1, _, y2 in lef_signals[name]["shapes"])
        east_spans = sorted((layer, y1, y2) for layer, _, y1, _, y2 in lef_signals[partner]["shapes"])
        if west_spans != east_spans:
            misaligned.append(name)
    report.check("link pairs", not unpaired and not misaligned,
                 f"{len(west) - len(misaligned)} west pins face their east partner on layer and height"
                 + (f", unpaired: {listed(unpaired)}" if unpaired else "")
                 + (f", misaligned: {listed(misaligned)}" if misaligned else ""))

    def edge_order(names):
        return [name.split("_", 1)[1] for name in sorted(names, key=lambda name: (
            min(shape[2] for shape in lef_signals[name]["shapes"]) if lef_signals[name]["shapes"] else 0, name))]

    west_order = edge_order(west)
    east_order = edge_order(east)
    planned = [name.split("_", 1)[1] for name in sorted(west, key=link_key)]
    first_difference = next((index for index, (a, b, c) in enumerate(zip(west_order, east_order, planned))
                             if not a == b == c), None)
    same = west_order == east_order == planned
    report.check("pin order", same,
                 f"west and east, south to north: {', '.join(west_order[:3])} ... {west_order[-1] if west_order else ''}"
                 if same else f"first difference at position {first_difference}: west "
                 f"{west_order[first_difference] if first_difference is not None else len(west_order)}, "
                 f"east {east_order[first_difference] if first_difference is not None else len(east_order)}, "
                 f"plan {planned[first_difference] if first_difference is not None else len(planned)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()
    report = Report()
    try:
        check(arguments.lef, arguments.layout, report)
    except (ParseError, ValueError, IndexError, StopIteration) as error:
        print(f"check_view_lef: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
