#!/usr/bin/env python3
# =============================================================================
# gen_force_vectors.py : stimulus and expected results for hbu_force
# =============================================================================

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hbu_force as model

# -----------------------------------------------------------------------------
# Commands of the stimulus file
# -----------------------------------------------------------------------------
TRIPLET = 0
TABLE   = 1
CONFIG  = 2
GAP     = 3
RESET   = 4

FORCE_MASK  = (1 << 29) - 1
ENERGY_MASK = (1 << 16) - 1
DISP_MASK   = (1 << 16) - 1
WORD_MASK   = (1 << 16) - 1


def signed_field(value):
    return value & WORD_MASK


def table_word(e0, e1, d0, d1):
    return (signed_field(e0) | signed_field(e1) << 16
            | signed_field(d0) << 32 | signed_field(d1) << 48)


def table_fields(word):
    return tuple(model.wrap_signed(word >> (16 * part), 16) for part in range(4))


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def random_table(rng, style):
    words = []
    for _ in range(256):
        if style == "extreme":
            pick = lambda: rng.choice([-32768, -32767, -20000, 0, 20000, 32767])
        elif style == "small":
            pick = lambda: rng.randint(-300, 300)
        else:
            pick = lambda: rng.randint(-32768, 32767)
        words.append(table_word(pick(), pick(), pick(), pick()))
    return words


# -----------------------------------------------------------------------------
# Displacements
# -----------------------------------------------------------------------------
def random_vector(rng, bits=None):
    if bits is None:
        bits = rng.randint(0, 16)
    limit = (1 << bits) - 1 if bits < 16 else 32767
    low = -limit - 1 if bits >= 16 else -limit
    return [rng.randint(low, limit) for _ in range(3)]


def vector_of_square(rng, target):
    """A displacement whose squared length is close to target."""
    length = math.sqrt(max(target, 0))
    direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(v * v for v in direction)) or 1.0
    vector = [int(round(length * v / norm)) for v in direction]
    return [max(-32768, min(32767, v)) for v in vector]


def out_of_range_vector(rng):
    vector = random_vector(rng)
    axis = rng.randrange(3)
    vector[axis] = rng.choice([rng.randint(32768, (1 << 20) - 1), rng.randint(-(1 << 20), -32769)])
    return vector


def pick_second(rng, first, s_min, shift):
    kind = rng.random()
    if kind < 0.45:
        span = 32 << shift
        target = s_min + rng.randint(0, span)
        return vector_of_square(rng, target)
    if kind < 0.55:
        scale = rng.choice([-3, -2, -1, 1, 2, 3])
        vector = [v * scale for v in first]
        if all(-32768 <= v <= 32767 for v in vector):
            return vector
        return list(first)
    if kind < 0.65:
        return [-v for v in first] if all(v != -32768 for v in first) else list(first)
    if kind < 0.75:
        return vector_of_square(rng, rng.randint(0, max(s_min, 1)))
    return random_vector(rng)


# -----------------------------------------------------------------------------
# One triplet
# -----------------------------------------------------------------------------
def triplet_line(rng, table, s_min, shift, first, second, skip):
    class_index = rng.randrange(8)
    beads = [rng.randrange(256) for _ in range(3)]

    def lookup(interval):
        return table_fields(table[class_index * 32 + interval])

    force_d, force_h, force_a, energy, outcome = model.triplet(first, second, lookup, s_min, shift, skip)
    out_of_range = not (model.in_range(first) and model.in_range(second))
    fields = [v & DISP_MASK for v in first + second]
    fields += [int(skip), int(out_of_range), class_index] + beads
    fields += [v & FORCE_MASK for v in force_d + force_h + force_a]
    fields += [energy & ENERGY_MASK, outcome]
    return outcome, f"{TRIPLET} " + " ".join(f"{v:x}" for v in fields)


def segment(rng, lines, counts, table_style, s_min, shift, size):
    table = random_table(rng, table_style)
    for address, word in enumerate(table):
        lines.append(f"{TABLE} {address:x} {word:x}")
    lines.append(f"{CONFIG} {s_min:x} {shift:x}")
    for _ in range(size):
        kind = rng.random()
        skip = kind < 0.03
        if kind < 0.06:
            first, second = out_of_range_vector(rng), random_vector(rng)
            if rng.random() < 0.5:
                first, second = second, first
        elif kind < 0.09:
            first, second = random_vector(rng), random_vector(rng)
            if rng.random() < 0.5:
                first = [0, 0, 0]
            else:
                second = [0, 0, 0]
        else:
            first = random_vector(rng)
            second = pick_second(rng, first, s_min, shift)
        outcome, line = triplet_line(rng, table, s_min, shift, first, second, skip)
        counts[outcome] += 1
        lines.append(line)
        if rng.random() < 0.05:
            lines.append(f"{GAP} {rng.randint(1, 6):x}")
        if rng.random() < 0.002:
            lines.append(f"{RESET} {rng.randint(1, 4):x}")


def corner_segment(rng, lines, counts):
    """Hand-picked displacements over the full range of pair counts."""
    table = random_table(rng, "extreme")
    for address, word in enumerate(table):
        lines.append(f"{TABLE} {address:x} {word:x}")
    s_min, shift = 0, 27
    lines.append(f"{CONFIG} {s_min:x} {shift:x}")
    values = [1, 2, 3, 127, 128, 255, 4095, 16383, 16384, 23170, 32767, -1, -32767, -32768]
    for value in values:
        for other in values:
            for first, second in (([value, 0, 0], [other, 0, 0]),
                                  ([value, value, value], [0, other, 0]),
                                  ([value, -value if value != -32768 else 32767, 1], [other, other, -other if other != -32768 else 32767])):
                outcome, line = triplet_line(rng, table, s_min, shift, first, second, False)
                counts[outcome] += 1
                lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=16)
    parser.add_argument("--size", type=int, default=700)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "force" / "force_vectors.txt")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    counts = [0] * 5
    shifts = [0, 1, 4, 9, 14, 16, 17, 20, 23, 25, 26, 27, 28, 30, 31]
    styles = ["random", "random", "small", "extreme"]
    corner_segment(rng, lines, counts)
    for index in range(args.segments):
        shift = shifts[index % len(shifts)]
        s_min = rng.choice([0, rng.randint(0, 1 << 20), rng.randint(0, 1 << 31), rng.randint(0, 3 << 30)])
        segment(rng, lines, counts, styles[index % len(styles)], s_min, shift, args.size)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    names = ["computed", "skipped", "out of range", "zero distance", "beyond cutoff"]
    print(", ".join(f"{name} {count}" for name, count in zip(names, counts)))


if __name__ == "__main__":
    main()
