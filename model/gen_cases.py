#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the load and expect files of tests/cases
# =============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hbu_model import (ADDRESS_BEAD_COUNT, ADDRESS_TABLE, ADDRESS_TABLE_SHIFT,
                       ADDRESS_TABLE_SMIN, ADDRESS_TOPOLOGY, ADDRESS_TRIPLET_COUNT,
                       BEADS, FLAG_SKIP, INTERVALS, OUTCOME_NAMES, HbuUnit,
                       config_flit, outcome_counts, position_flit, start_flit,
                       table_word, topology_word, with_step, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
SOURCE = "model/gen_cases.py"

# -----------------------------------------------------------------------------
# Scales
# -----------------------------------------------------------------------------
# Coordinates are in units of 2**-14 nm, so the periodic box is 128 nm and a
# displacement reaches 2 nm. Energies are in units of 1/512 kJ/mol.
UNIT_ID         = 13
BOX             = 1 << 21
LENGTH_PER_NM   = 1 << 14
ENERGY_PER_KJ   = 512
SLOPE_SCALE     = 256            # table derivative, 2**-8 energy units per length unit

SWITCH_NM       = 0.25
TABLE_SHIFT     = 19
TABLE_SMIN      = 7380000        # 0.1658 nm, so the cutoff falls at 0.3000 nm
TABLE_CUTOFF    = TABLE_SMIN + (INTERVALS << TABLE_SHIFT)
SWITCH_SQUARE   = (SWITCH_NM * LENGTH_PER_NM) ** 2

# Morse well of each class: equilibrium H...A distance (nm), depth (kJ/mol),
# width (1/nm)
CLASSES = [
    (0.186, 16.0, 30.0),
    (0.182, 12.0, 32.0),
    (0.188, 10.0, 28.0),
    (0.178,  8.0, 34.0),
    (0.190, 14.0, 26.0),
    (0.184, 20.0, 30.0),
    (0.187,  6.0, 29.0),
    (0.181, 18.0, 33.0),
]

# -----------------------------------------------------------------------------
# Radial table
# -----------------------------------------------------------------------------
def switch(square):
    if square <= SWITCH_SQUARE:
        return 1.0, 0.0
    if square >= TABLE_CUTOFF:
        return 0.0, 0.0
    span = (TABLE_CUTOFF - SWITCH_SQUARE) ** 3
    value = (TABLE_CUTOFF - square) ** 2 * (TABLE_CUTOFF + 2 * square - 3 * SWITCH_SQUARE) / span
    slope = 6 * (TABLE_CUTOFF - square) * (SWITCH_SQUARE - square) / span
    return value, slope


def radial(parameters, square):
    """Energy (kJ/mol) and its derivative by distance (kJ/mol/nm) at a squared length."""
    r0, depth, width = parameters
    r = math.sqrt(square) / LENGTH_PER_NM
    decay = math.exp(-width * (r - r0))
    energy = depth * ((1 - decay) ** 2 - 1)
    slope = 2 * depth * width * (1 - decay) * decay
    weight, weight_by_square = switch(square)
    weight_by_r = weight_by_square * 2 * r * LENGTH_PER_NM ** 2
    return energy * weight, slope * weight + energy * weight_by_r


def checked16(value):
    if not -32768 <= value <= 32767:
        raise ValueError("table value %d does not fit 16 bits" % value)
    return value


def class_words(parameters):
    energies = []
    slopes = []
    for interval in range(INTERVALS + 1):
        energy, slope = radial(parameters, TABLE_SMIN + (interval << TABLE_SHIFT))
        energies.append(round(energy * ENERGY_PER_KJ))
        slopes.append(round(slope * ENERGY_PER_KJ / LENGTH_PER_NM * SLOPE_SCALE))
    return [table_word(checked16(energies[i]), checked16(energies[i + 1] - energies[i]),
                       checked16(slopes[i]), checked16(slopes[i + 1] - slopes[i]))
            for i in range(INTERVALS)]


def realistic_table(classes=CLASSES):
    words = []
    for parameters in classes:
        words += class_words(parameters)
    return words


# Classes 6 and 7 of the edge table hold the extreme values. The lower half of
# each is flat and the upper half has a full-scale slope, so interpolation
# saturates there.
def extreme_table():
    words = realistic_table()[:6 * INTERVALS]
    for value in (-32768, 32767):
        for interval in range(INTERVALS):
            slope = value if interval >= 16 else 0
            words.append(table_word(value, slope, value, slope))
    return words


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def units(nm):
    return round(nm * LENGTH_PER_NM)


def place(origin, offset):
    return tuple((o + d) % BOX for o, d in zip(origin, offset))


def scaled(vector, nm):
    return tuple(units(v * nm) for v in vector)


def normalized(vector):
    length = math.sqrt(sum(v * v for v in vector))
    return tuple(v / length for v in vector)


def random_direction(rng):
    return normalized([rng.gauss(0.0, 1.0) for _ in range(3)])


def tilted(direction, angle, rng):
    """Direction turned by an angle (radians) about a random perpendicular axis."""
    while True:
        other = random_direction(rng)
        along = sum(a * b for a, b in zip(other, direction))
        perpendicular = [o - along * d for o, d in zip(other, direction)]
        if sum(p * p for p in perpendicular) > 1e-3:
            break
    perpendicular = normalized(perpendicular)
    return tuple(math.cos(angle) * d + math.sin(angle) * p
                 for d, p in zip(direction, perpendicular))


def sphere_directions(count):
    golden = math.pi * (3.0 - math.sqrt(5.0))
    directions = []
    for index in range(count):
        z = 1.0 - 2.0 * (index + 0.5) / count
        radius = math.sqrt(1.0 - z * z)
        directions.append((radius * math.cos(golden * index), radius * math.sin(golden * index), z))
    return directions


def cluster(rng, center, count, radius_nm, spacing_nm):
    """Points in a ball, at least a spacing apart."""
    points = []
    while len(points) < count:
        offset = [rng.uniform(-radius_nm, radius_nm) for _ in range(3)]
        if sum(v * v for v in offset) > radius_nm ** 2:
            continue
        if all(math.dist(offset, p) >= spacing_nm for p in points):
            points.append(offset)
    return [place(center, scaled(p, 1.0)) for p in points]


def vector_with_square(square):
    """An integer vector whose squared length is exactly the given value."""
    for x in range(math.isqrt(square), -1, -1):
        rest = square - x * x
        for y in range(min(x, math.isqrt(rest)), -1, -1):
            z = math.isqrt(rest - y * y)
            if z > y:
                break
            if z * z == rest - y * y:
                return (x, y, z)
    return None


def vector_at_most(square):
    """An integer vector of the largest squared length not above the given value."""
    while vector_with_square(square) is None:
        square -= 1
    return vector_with_square(square)


# -----------------------------------------------------------------------------
# Load flits
# -----------------------------------------------------------------------------
def load_flits(positions, triplets, table, triplet_count, bead_count):
    flits = [position_flit(UNIT_ID, bead, *positions[bead]) for bead in sorted(positions)]
    flits += [config_flit(UNIT_ID, ADDRESS_TOPOLOGY + number, topology_word(*entry))
              for number, entry in sorted(triplets.items())]
    flits += [config_flit(UNIT_ID, ADDRESS_TABLE + address, word)
              for address, word in sorted(table.items())]
    flits += register_flits(triplet_count, bead_count)
    return flits


def register_flits(triplet_count, bead_count):
    return [
        config_flit(UNIT_ID, ADDRESS_TRIPLET_COUNT, triplet_count),
        config_flit(UNIT_ID, ADDRESS_BEAD_COUNT, bead_count),
        config_flit(UNIT_ID, ADDRESS_TABLE_SMIN, TABLE_SMIN),
        config_flit(UNIT_ID, ADDRESS_TABLE_SHIFT, TABLE_SHIFT),
    ]


def as_map(sequence):
    return dict(enumerate(sequence))


# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------
# Bead 0 is the donor of every triplet, beads 1 to 64 are its hydrogens, beads
# 65 to 254 are acceptors and bead 255 lies 2.5 nm away. The donor sits near
# the corner of the box, so many displacements cross the 2**21 boundary.
def workload_load(triplet_count):
    rng = random.Random(1001)
    donor_at = (BOX - units(0.12), units(0.05), BOX // 2)
    positions = {0: donor_at}

    directions = sphere_directions(64)
    for index, direction in enumerate(directions):
        positions[1 + index] = place(donor_at, scaled(direction, rng.uniform(0.097, 0.103)))

    acceptor_class = {}
    for index in range(190):
        home = index % 64
        direction = tilted(directions[home], math.radians(rng.uniform(0.0, 35.0)), rng)
        positions[65 + index] = place(positions[1 + home], scaled(direction, rng.uniform(0.17, 0.27)))
        acceptor_class[65 + index] = rng.randrange(8)
    positions[255] = place(donor_at, (units(2.5), 0, 0))

    def nearest(home, count):
        ranked = sorted(range(64), key=lambda other: -sum(
            a * b for a, b in zip(directions[home], directions[other])))
        return ranked[1:1 + count]

    entries = []
    for index in range(190):
        acceptor = 65 + index
        entries.append((0, 1 + index % 64, acceptor, acceptor_class[acceptor], 0))
    neighbours = [(65 + index, 1 + other) for index in range(190) for other in nearest(index % 64, 4)]
    for acceptor, hydrogen in rng.sample(neighbours, 308):
        entries.append((0, hydrogen, acceptor, acceptor_class[acceptor], 0))
    for index in rng.sample(range(190), 10):
        opposite = nearest(index % 64, 63)[-1]
        entries.append((0, 1 + opposite, 65 + index, acceptor_class[65 + index], 0))
    for hydrogen in rng.sample(range(1, 65), 2):
        entries.append((0, hydrogen, 255, rng.randrange(8), 0))
    for hydrogen in rng.sample(range(1, 65), 2):
        entries.append((0, hydrogen, hydrogen, rng.randrange(8), 0))
    rng.shuffle(entries)

    # Flag bits above the skip bit are stored but have no effect.
    entries = [list(entry) for entry in entries]
    for entry in entries:
        if rng.random() < 0.125:
            entry[4] = rng.randrange(1, 16) << 1
    for number in rng.sample(range(512), 4):
        entries[number][4] |= FLAG_SKIP

    return [load_flits(positions, as_map(tuple(e) for e in entries),
                       as_map(realistic_table()), triplet_count, BEADS)]


# -----------------------------------------------------------------------------
# Hazards
# -----------------------------------------------------------------------------
# Beads 0 to 63 repeat in one role with a period of 1 to 8 triplets, while
# beads 64 to 127 fill the other two roles with a period of 32. Every bead lies
# within 0.28 nm of every other, so all triplets with three distinct beads are
# computed.
def hazards_load():
    rng = random.Random(2002)
    beads = cluster(rng, (300000, 700000, 1200000), 129, 0.14, 0.03)
    positions = {bead: beads[bead] for bead in range(128)}
    positions[200] = beads[128]

    entries = []
    repeated = 0
    filler = 0
    for role in range(3):
        for period in range(1, 9):
            group = [(repeated + index) % 64 for index in range(period)]
            repeated += period
            for step in range(3 * period):
                others = [64 + (2 * filler) % 64, 64 + (2 * filler + 1) % 64]
                filler += 1
                roles = others[:role] + [group[step % period]] + others[role:]
                entries.append((roles[0], roles[1], roles[2], rng.randrange(8), 0))

    # one bead in every role in turn, then in two roles of one triplet
    for step in range(12):
        roles = [70 + step, 90 + step, 110 + step]
        roles[step % 3] = 5
        entries.append((roles[0], roles[1], roles[2], rng.randrange(8), 0))
    entries += [
        (7, 8, 7, 0, 0),
        (7, 9, 7, 1, 0),
        (9, 7, 9, 2, 0),
        (10, 11, 12, 3, 0),
        (10, 11, 12, 4, 0),
        (10, 11, 12, 5, 0),
        (10, 11, 12, 6, 0),
        (12, 10, 11, 7, 0),
        (11, 12, 10, 0, 0),
        (13, 13, 14, 1, 0),
        (13, 14, 14, 2, 0),
        (13, 13, 13, 3, 0),
        (13, 14, 15, 4, 0),
        (15, 13, 200, 5, 0),
        (200, 15, 13, 6, 0),
    ]

    return [load_flits(positions, as_map(entries), as_map(realistic_table()),
                       len(entries), 128)]


# -----------------------------------------------------------------------------
# Edge
# -----------------------------------------------------------------------------
# Each entry gives the two displacements (d1 = H - D, d2 = A - H), the class
# and the flags of one triplet on three beads of its own. Classes 6 and 7 hold
# full-scale values, and a cosine just above one (vectors along (4, 3, 1))
# pushes the angle term and the energy past their formats. TRIPLET_COUNT and
# BEAD_COUNT are written above their limits, so the step runs 512 triplets and
# drains 256 beads.
def edge_load():
    rng = random.Random(3003)
    bond = (1638, 0, 0)
    good = (3100, 500, -200)
    along = (1600, 1200, 400)
    farther_along = (2800, 2100, 700)

    def in_interval(interval, fraction):
        return vector_at_most(TABLE_SMIN + (interval << TABLE_SHIFT) + int(fraction * (1 << TABLE_SHIFT)))

    vectors = [
        # flags
        (bond, good, 0, 0),
        (bond, good, 0, FLAG_SKIP),
        ((40000, 0, 0), good, 1, FLAG_SKIP),
        ((0, 0, 0), good, 2, FLAG_SKIP),
        (bond, good, 3, 0b11110),

        # range check
        ((32768, 0, 0), good, 0, 0),
        ((0, -32769, 0), good, 0, 0),
        (bond, (0, 0, 32768), 0, 0),
        (bond, (-32769, 0, 0), 0, 0),
        ((0, 0, 0), (40000, 0, 0), 1, 0),

        # largest displacements
        ((32767, 0, 0), (3000, 300, 0), 1, 0),
        ((-32768, -32768, -32768), (-1800, -1800, -1800), 2, 0),
        ((32767, -32768, 32767), (1700, -1700, 1700), 3, 0),
        (bond, (32767, -32768, 0), 4, 0),
        (bond, (-32768, -32768, -32768), 5, 0),
        (bond, (32767, 32767, 32767), 0, 0),

        # zero distance
        ((0, 0, 0), good, 0, 0),
        (bond, (0, 0, 0), 1, 0),
        ((0, 0, 0), (20000, 0, 0), 2, 0),

        # table limits
        (bond, vector_with_square(TABLE_CUTOFF), 0, 0),
        (bond, vector_at_most(TABLE_CUTOFF - 1), 0, 0),
        (bond, vector_with_square(TABLE_SMIN), 1, 0),
        (bond, vector_with_square(TABLE_SMIN + 1), 1, 0),
        (bond, vector_at_most(TABLE_SMIN - 1), 2, 0),
        (bond, (1, 0, 0), 3, 0),
        (bond, in_interval(1, 0.0), 4, 0),
        (bond, in_interval(15, 0.5), 5, 0),
        (bond, in_interval(16, 0.0), 0, 0),
        (bond, in_interval(31, 0.9), 1, 0),

        # saturation
        (bond, (-3000, 0, 0), 6, 0),
        ((1, 0, 0), (-1000, 2, 0), 6, 0),
        (along, farther_along, 6, 0),
        (along, farther_along, 7, 0),
        (bond, in_interval(20, 0.5), 6, 0),
        (bond, in_interval(20, 0.5), 7, 0),
        (bond, in_interval(5, 0.25), 7, 0),
        ((1, 1, 1), (-1, -1, -1), 6, 0),
        ((4, 3, 1), (4, 3, 1), 6, 0),
        ((4, 3, 1), (4, 3, 1), 7, 0),
        ((-4, -4, -2), (2, 2, 1), 6, 0),

        # largest gradients
        ((-2, -1, 0), (-1, 0, 0), 6, 0),
        ((1, 0, 0), (7, 4, 0), 6, 0),
        ((0, 1, 0), (0, -7, 4), 7, 0),
    ]

    # minimum image across the box boundary
    edge_positions = [
        ((BOX - 700, 5, 100), (900, 5, 100), (3900, BOX - 2900, 100), 0),
        ((40, 60, 3), (BOX - 1500, 400, BOX - 1630), (BOX - 4000, BOX - 900, BOX - 3500), 1),
        ((BOX - 16000, 200, 300), (16767, 200, 300), (19767, 400, 300), 2),
        ((20000, 500, 500), (BOX - 12768, 500, 500), (BOX - 15768, 500, 500), 3),
        ((BOX - 1, BOX - 1, BOX - 1), (1637, BOX - 1, BOX - 1), (4000, 1000, BOX - 500), 4),
        ((0, 0, 0), (1 << 20, 0, 0), (1 << 20, 2000, 0), 5),
        ((100, 0, 0), ((1 << 20) + 99, 0, 0), ((1 << 20) + 3000, 0, 0), 0),
        ((7, 8, 9), (7, 8 + (1 << 20), 9), (7, 2000 + (1 << 20), 9), 1),
    ]

    positions = {}
    entries = []
    bead = 0
    for index, (d1, d2, klass, flags) in enumerate(vectors):
        donor_at = ((index * 37813 + 5000) % BOX, (index * 51239 + 9000) % BOX, (index * 69001 + 7000) % BOX)
        hydrogen_at = place(donor_at, d1)
        positions[bead], positions[bead + 1], positions[bead + 2] = donor_at, hydrogen_at, place(hydrogen_at, d2)
        entries.append((bead, bead + 1, bead + 2, klass, flags))
        bead += 3
    for donor_at, hydrogen_at, acceptor_at, klass in edge_positions:
        positions[bead], positions[bead + 1], positions[bead + 2] = donor_at, hydrogen_at, acceptor_at
        entries.append((bead, bead + 1, bead + 2, klass, 0))
        bead += 3

    # one bead in two or three roles of a triplet
    entries += [(0, 1, 0, 0, 0), (0, 0, 2, 1, 0), (0, 2, 2, 2, 0), (1, 1, 1, 3, 0)]

    # realistic triplets fill the list up to 512
    first = bead
    points = cluster(rng, (900000, 400000, 1500000), BEADS - first, 0.14, 0.02)
    for offset, point in enumerate(points):
        positions[first + offset] = point
    while len(entries) < 512:
        donor, hydrogen, acceptor = rng.sample(range(first, BEADS), 3)
        entries.append((donor, hydrogen, acceptor, rng.randrange(6), 0))

    return [load_flits(positions, as_map(entries), as_map(extreme_table()), 1000, 300)]


# -----------------------------------------------------------------------------
# Small
# -----------------------------------------------------------------------------
def small_load():
    positions = {
        0: (1000000, 1000000, 1000000),
        1: (1001638, 1000000, 1000000),
        2: (1003000, 1004000, 1000000),
        3: (1003000, 1005638, 1000000),
        4: (1004700, 1000600, 1000000),
        5: (1004200, 999000, 1001500),
        6: (1003300, 1008900, 1000400),
        7: (1002200, 1008600, 998900),
    }
    entries = [
        (0, 1, 4, 0, 0),
        (0, 1, 5, 1, 0),
        (2, 3, 6, 2, 0),
        (2, 3, 7, 3, 0),
        (0, 1, 6, 4, 0),
        (2, 3, 4, 5, FLAG_SKIP),
    ]
    return [load_flits(positions, as_map(entries), as_map(realistic_table()), len(entries), 8)]


# -----------------------------------------------------------------------------
# Reload
# -----------------------------------------------------------------------------
# Eight donors (0 to 7) with one hydrogen each (8 to 15) and four acceptors
# each (16 to 47), groups 0.8 nm apart. The first step drains 32 beads and
# still adds forces into words 32 to 47, which the drain must clear, because
# the second step drains 48 beads.
def reload_loads():
    rng = random.Random(4004)
    positions = {}
    for group in range(8):
        donor_at = (500000 + units(0.8) * group, 600000, 700000)
        direction = random_direction(rng)
        positions[group] = donor_at
        positions[8 + group] = place(donor_at, scaled(direction, 0.1))
        for index in range(4):
            tilt = tilted(direction, math.radians(rng.uniform(0.0, 30.0)), rng)
            positions[16 + 4 * group + index] = place(positions[8 + group], scaled(tilt, rng.uniform(0.17, 0.25)))

    entries = {}
    number = 0
    for group in range(8):
        for index in range(5):
            acceptor = 16 + 4 * group + index % 4
            entries[number] = (group, 8 + group, acceptor, (group + index) % 8, 0)
            number += 1
    entries[25] = entries[25][:4] + (FLAG_SKIP,)
    first = load_flits(positions, entries, as_map(realistic_table()), 40, 32)

    moved = {}
    for bead in (3, 9, 12, 16, 21, 33):
        moved[bead] = place(positions[bead], scaled(random_direction(rng), 0.02))
    rewritten = {
        3: (0, 8, 18, 2, 0),
        7: (1, 9, 22, 2, 0),
        12: (2, 10, 27, 6, 0),
        20: entries[20][:4] + (FLAG_SKIP,),
        25: entries[25][:4] + (0,),
        40: (5, 13, 36, 2, 0),
        41: (6, 14, 42, 2, 0),
        42: (7, 15, 47, 1, 0),
        43: (7, 15, 44, 2, 0),
    }
    deeper = list(CLASSES)
    deeper[2] = (0.184, 22.0, 31.0)
    table = {2 * INTERVALS + i: word for i, word in enumerate(class_words(deeper[2]))}
    second = load_flits(moved, rewritten, table, 44, 48)
    return [first, second]


# -----------------------------------------------------------------------------
# Case table
# -----------------------------------------------------------------------------
# Each case is one step, or two steps for reload and reload2, run on one unit
# in order.
CASES = [
    # workload: 512 triplets on one donor, realistic geometry, 256 beads
    (("workload",), lambda: workload_load(512)),
    # workload_short: the same load with TRIPLET_COUNT 256
    (("workload_short",), lambda: workload_load(256)),
    # edge: every outcome, saturation, largest displacements, wrap, register limits
    (("edge",), edge_load),
    # hazards: one bead repeated at distances 1 to 8 in each role, beads in several roles
    (("hazards",), hazards_load),
    # small: six triplets on eight beads
    (("small",), small_load),
    # reload, reload2: a second step after rewriting positions, topology and table
    (("reload", "reload2"), reload_loads),
]


def generate():
    results = {}
    for names, build in CASES:
        unit = HbuUnit(UNIT_ID)
        for name, load in zip(names, build()):
            passed, own = unit.run(load)
            assert not passed and not own
            passed, own = unit.run([start_flit(UNIT_ID)])
            own[-1] = with_step(own[-1], 0)
            results[name] = (load, own, outcome_counts(unit.trace))
    return results


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    print("%-16s %6s %6s  %s" % ("case", "load", "expect", "  ".join(OUTCOME_NAMES)))
    for name, (load, expect, counts) in generate().items():
        write_hex(os.path.join(CASE_DIR, name + ".load.hex"), load, SOURCE)
        write_hex(os.path.join(CASE_DIR, name + ".expect.hex"), expect, SOURCE)
        print("%-16s %6d %6d  %s" % (name, len(load), len(expect), "  ".join(
            "%*d" % (len(label), count) for label, count in zip(OUTCOME_NAMES, counts))))


if __name__ == "__main__":
    main()
