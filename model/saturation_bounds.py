#!/usr/bin/env python3
# =============================================================================
# saturation_bounds.py : values that reach each saturation of the arithmetic
# =============================================================================

import heapq
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hbu_force as model

S16_LOW, S16_HIGH = -(1 << 15), (1 << 15) - 1
S18_LOW, S18_HIGH = -(1 << 17), (1 << 17) - 1
S28_LOW, S28_HIGH = -(1 << 27), (1 << 27) - 1
U17_HIGH          = (1 << 17) - 1
U18_HIGH          = (1 << 18) - 1
MANTISSA_LOW      = 1 << 16
MANTISSA_HIGH     = 1 << 18
THREE             = 3 << 16
DISPLACEMENT_HIGH = (1 << 15) - 1

# -----------------------------------------------------------------------------
# Recording of values before saturation
# -----------------------------------------------------------------------------
# The model's saturation functions are replaced by wrappers that note each
# value they receive, so every figure below comes from the model's own code.
SIGNED_VALUES = []
UNSIGNED_VALUES = []
saturate_signed = model.sat_signed
saturate_unsigned = model.sat_unsigned


def record_signed(value, bits):
    SIGNED_VALUES.append(value)
    return saturate_signed(value, bits)


def record_unsigned(value, bits):
    UNSIGNED_VALUES.append(value)
    return saturate_unsigned(value, bits)


model.sat_signed = record_signed
model.sat_unsigned = record_unsigned

# Order of the saturations inside one computed triplet
TRIPLET_SIGNED = (["u"] * 6 + ["c", "c2", "c3", "c4", "R", "Rd", "W", "W1", "W2"]
                  + ["cu"] * 6 + ["v"] * 6 + ["g1"] * 3 + ["B"] + ["g2"] * 3 + ["E"])
RSQRT_UNSIGNED = ["t", "p", "y"] * 2


class Extremes:
    def __init__(self):
        self.low = {}
        self.high = {}

    def note(self, name, value, witness):
        if name not in self.low or value < self.low[name][0]:
            self.low[name] = (value, witness)
        if name not in self.high or value > self.high[name][0]:
            self.high[name] = (value, witness)

    def range(self, name):
        return self.low[name][0], self.high[name][0]


found = Extremes()

# -----------------------------------------------------------------------------
# Reciprocal square root, every normalized square
# -----------------------------------------------------------------------------
# The Newton steps see only mh = m >> 14, and every mh from 2**16 to 2**18 - 1
# is reached (s = mh * 2**12 + 1 is a sum of three squares below 2**30, so
# k = 1), which makes this pass exhaustive.
inverse = {}
for mantissa in range(MANTISSA_LOW, MANTISSA_HIGH):
    y = model.SEED_TABLE[mantissa >> 12]
    for step in range(2):
        UNSIGNED_VALUES.clear()
        y = model.newton_step(y, mantissa)
        t, p, y_raw = UNSIGNED_VALUES
        witness = f"mh {mantissa}, step {step + 1}"
        found.note("t", t, witness)
        found.note("p", p, witness)
        found.note("q", THREE - saturate_unsigned(p, model.NEWTON_T_BITS), witness)
        found.note("y", y_raw, witness)
    inverse[mantissa] = y

# -----------------------------------------------------------------------------
# Unit vectors
# -----------------------------------------------------------------------------
# Each candidate is kept with its squared norm after rounding, because the
# largest cosine comes from the pair of equal vectors with the largest norm.
rng = random.Random(1)
best_norm = []
best_component = []


def unit_raw(vector):
    square = sum(v * v for v in vector)
    y, pairs = model.rsqrt(square)
    SIGNED_VALUES.clear()
    model.unit_vector(vector, y, pairs)
    return list(SIGNED_VALUES)


def try_vector(vector):
    vector = tuple(vector)
    unit = unit_raw(vector)
    for value in unit:
        found.note("u", value, f"d {vector}")
    norm = sum(v * v for v in unit)
    heapq.heappush(best_norm, (norm, vector))
    if len(best_norm) > 24:
        heapq.heappop(best_norm)
    heapq.heappush(best_component, (max(abs(v) for v in unit), vector))
    if len(best_component) > 24:
        heapq.heappop(best_component)


def in_range(value):
    return -(1 << 15) <= value <= DISPLACEMENT_HIGH


def shuffled(vector):
    vector = [rng.choice((-1, 1)) * v for v in vector]
    rng.shuffle(vector)
    return vector


# axis-aligned, diagonal and plane diagonal, every length
for length in range(1, 1 << 15):
    for sign in (-1, 1):
        a = sign * length
        try_vector((a, 0, 0))
        try_vector((a, a, 0))
        try_vector((a, a, a))
try_vector((-(1 << 15), 0, 0))
try_vector((-(1 << 15), -(1 << 15), -(1 << 15)))

# smallest lengths
for x in range(-3, 4):
    for y in range(-3, 4):
        for z in range(-3, 4):
            if (x, y, z) != (0, 0, 0):
                try_vector((x, y, z))

# lengths near powers of two, off the axes
for power in range(1, 16):
    for offset in (-2, -1, 1, 2):
        a = (1 << power) + offset
        if 0 < a <= DISPLACEMENT_HIGH:
            try_vector((a, 1, 0))
            try_vector((a, 1, 1))
            try_vector((a, a - 1, a + 1 if a < DISPLACEMENT_HIGH else a))

# random directions and lengths
for _ in range(60000):
    try_vector([rng.randint(-(1 << 15), DISPLACEMENT_HIGH) for _ in range(3)])

# The squares whose mh has the largest y * sqrt(m) give the largest rounded
# norms. Vectors are sampled inside those mh intervals at every pair count.
ratio = {mantissa: y * math.sqrt(((mantissa + 1) << 14) - 1)
         for mantissa, y in inverse.items()}
top_mantissas = sorted(ratio, key=ratio.get, reverse=True)[:12]
for mantissa in top_mantissas:
    for pairs in range(4):
        low = -(-(mantissa << 14) // 4 ** pairs)
        high = min((((mantissa + 1) << 14) - 1) // 4 ** pairs, 3 * DISPLACEMENT_HIGH ** 2)
        if low > high:
            continue
        for _ in range(12000 >> pairs):
            a = rng.randint(0, min(math.isqrt(high), DISPLACEMENT_HIGH))
            b = rng.randint(0, min(math.isqrt(high - a * a), DISPLACEMENT_HIGH))
            c = math.isqrt(high - a * a - b * b)
            if c <= DISPLACEMENT_HIGH and a * a + b * b + c * c >= low:
                try_vector(shuffled([a, b, c]))

# -----------------------------------------------------------------------------
# Triplets
# -----------------------------------------------------------------------------
# Interval 0 covers every square with a shift of 31, and E0 and D0 then give
# the radial term and derivative directly.
EXTREME_FIELDS = (S16_LOW, S16_HIGH)


def run_triplet(d1, d2, fields, s_min=0, shift=31):
    SIGNED_VALUES.clear()
    UNSIGNED_VALUES.clear()
    outcome = model.triplet(d1, d2, lambda interval: fields, s_min, shift)[4]
    if outcome != model.COMPUTED:
        return
    witness = f"d1 {tuple(d1)}, d2 {tuple(d2)}, fields {fields}"
    for name, value in zip(TRIPLET_SIGNED, SIGNED_VALUES, strict=True):
        found.note(name, value, witness)
    for name, value in zip(RSQRT_UNSIGNED * 2, UNSIGNED_VALUES, strict=True):
        found.note(name, value, witness)


def run_pair(d1, d2):
    if all(map(in_range, d1)) and all(map(in_range, d2)):
        for radial in EXTREME_FIELDS:
            for derivative in EXTREME_FIELDS:
                run_triplet(d1, d2, (radial, 0, derivative, 0))


# full-scale table fields with the largest fraction
for e0 in EXTREME_FIELDS:
    for e1 in EXTREME_FIELDS:
        run_triplet((300, 0, 0), (300, 0, 0), (e0, e1, e0, e1), s_min=90000 - 65535, shift=16)

# parallel and anti-parallel pairs of the extreme vectors
extreme_vectors = [vector for _, vector in best_norm + best_component]
for d1 in extreme_vectors:
    run_pair(d1, d1)
    run_pair(d1, [-v for v in d1])
    run_pair((1, 0, 0), d1)
    run_pair(d1, (1, 0, 0))

# perpendicular pairs
for d1 in extreme_vectors[:12]:
    for d2 in extreme_vectors[:12]:
        if sum(a * b for a, b in zip(d1, d2)) == 0:
            run_pair(d1, d2)
    run_pair(d1, (d1[1], -d1[0], 0))

# smallest vectors against each other
small = [(x, y, z) for x in (-1, 0, 1) for y in (-1, 0, 1) for z in (-1, 0, 1)
         if (x, y, z) != (0, 0, 0)]
for d1 in small:
    for d2 in small:
        run_pair(d1, d2)

# nearly parallel and anti-parallel
for _ in range(1500):
    d1 = [rng.randint(-(1 << 15), DISPLACEMENT_HIGH) for _ in range(3)]
    scale = rng.choice((-1, 1)) * rng.uniform(0.001, 1.0)
    d2 = [max(-(1 << 15), min(DISPLACEMENT_HIGH, round(v * scale) + rng.randint(-2, 2))) for v in d1]
    if any(d2):
        run_pair(d1, d2)

# A short vector (pair count 15, shift 6) against a long one at every
# angle gives the largest gradients, near 30 and 150 degrees.
for step in range(3600):
    angle = math.radians(step / 20.0)
    long = (round(30000 * math.cos(angle)), round(30000 * math.sin(angle)), 0)
    run_pair((1, 0, 0), long)
    run_pair(long, (1, 0, 0))

# random pairs
for _ in range(3000):
    d1 = [rng.randint(-(1 << 15), DISPLACEMENT_HIGH) >> rng.randint(0, 14) for _ in range(3)]
    d2 = [rng.randint(-(1 << 15), DISPLACEMENT_HIGH) >> rng.randint(0, 14) for _ in range(3)]
    if any(d1) and any(d2):
        run_pair(d1, d2)

# -----------------------------------------------------------------------------
# Analytic bounds
# -----------------------------------------------------------------------------
# The pass over every mh is exact for t, p, q and y. The unrounded unit
# component is at most sqrt(m) * y / 2**17, and rounding adds at most
# sqrt(3) / 2 to the norm. The rest follows by intervals, with v bounded by
# its norm.
def rounded(value, shift):
    return model.round_shift(value, shift)


bound = {name: found.range(name) for name in ("t", "p", "q", "y")}
y_high = bound["y"][1]

unit_real = max(y * math.sqrt(((mantissa + 1) << 14) - 1)
                for mantissa, y in inverse.items()) / (1 << 17)
unit_high = max((math.isqrt((((mantissa + 1) << 14) - 1) * y * y) + (1 << 16)) >> 17
                for mantissa, y in inverse.items())
bound["u"] = (-unit_high, unit_high)

norm_square = math.floor((unit_real + math.sqrt(3.0) / 2.0) ** 2)
bound["c"] = (rounded(-norm_square, 14), rounded(norm_square, 14))
cosine_high = max(-bound["c"][0], bound["c"][1])
square_high = rounded(cosine_high * cosine_high, 14)
bound["c2"] = (0, square_high)
bound["c3"] = (rounded(-square_high * cosine_high, 14), rounded(square_high * cosine_high, 14))
bound["c4"] = (0, rounded(square_high * square_high, 14))
bound["cu"] = (rounded(-cosine_high * unit_high, 14), rounded(cosine_high * unit_high, 14))

norm = math.sqrt(norm_square)
difference_high = math.floor(norm + 0.5 * norm / (1 << 14) + 0.5)
bound["v"] = (-difference_high, difference_high)


def corners(first, second, shift):
    values = [rounded(a * b, shift) for a in first for b in second]
    return min(values), max(values)


interpolated = corners(EXTREME_FIELDS, (0, 65535), 16)
bound["R"] = bound["Rd"] = (S16_LOW + interpolated[0], S16_HIGH + interpolated[1])
bound["W"] = corners(EXTREME_FIELDS, bound["c3"], 12)
bound["W1"] = bound["W2"] = corners((S18_LOW, S18_HIGH), (0, y_high), 16)
bound["B"] = bound["E"] = corners(EXTREME_FIELDS, bound["c4"], 14)

# The smallest shift of the gradients is 21 - 15.
angular = corners((S18_LOW, S18_HIGH), bound["v"], 6)
radial = corners((S16_LOW, S16_HIGH), bound["u"], 14)
bound["g1"] = angular
bound["g2"] = (angular[0] + radial[0], angular[1] + radial[1])

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
ROWS = [
    ("y1, y2",         "y",  "u17",          0,       U17_HIGH),
    ("t",              "t",  "u18",          0,       U18_HIGH),
    ("p",              "p",  "u18",          0,       U18_HIGH),
    ("q",              "q",  "clamp at 0",   0,       None),
    ("u1, u2",         "u",  "s16",          S16_LOW, S16_HIGH),
    ("c",              "c",  "s16",          S16_LOW, S16_HIGH),
    ("c2",             "c2", "s16",          S16_LOW, S16_HIGH),
    ("c3",             "c3", "s16",          S16_LOW, S16_HIGH),
    ("c4",             "c4", "s16",          S16_LOW, S16_HIGH),
    ("c u1, c u2",     "cu", "s16",          S16_LOW, S16_HIGH),
    ("v1, v2",         "v",  "s16",          S16_LOW, S16_HIGH),
    ("R",              "R",  "s16",          S16_LOW, S16_HIGH),
    ("Rd",             "Rd", "s16",          S16_LOW, S16_HIGH),
    ("W",              "W",  "s18",          S18_LOW, S18_HIGH),
    ("W1",             "W1", "s18",          S18_LOW, S18_HIGH),
    ("W2",             "W2", "s18",          S18_LOW, S18_HIGH),
    ("B",              "B",  "s16",          S16_LOW, S16_HIGH),
    ("E",              "E",  "s16",          S16_LOW, S16_HIGH),
    ("g1",             "g1", "s28",          S28_LOW, S28_HIGH),
    ("g2",             "g2", "s28",          S28_LOW, S28_HIGH),
]


def beyond(values, low, high):
    return values[0] < low or (high is not None and values[1] > high)


header = ("Quantity", "Bound", "Found low", "Found high", "Analytic low", "Analytic high", "Reachable")
print(f"{header[0]:<12}{header[1]:<12}{header[2]:>12}{header[3]:>12}"
      f"{header[4]:>14}{header[5]:>14}  {header[6]}")
for label, name, format_name, low, high in ROWS:
    values = found.range(name)
    limits = bound[name]
    if beyond(values, low, high):
        reachable = "yes"
    elif beyond(limits, low, high):
        reachable = "open"
    else:
        reachable = "no"
    print(f"{label:<12}{format_name:<12}{values[0]:>12}{values[1]:>12}"
          f"{limits[0]:>14}{limits[1]:>14}  {reachable}")

print()
print("Inputs of the reachable extremes")
for label, name, format_name, low, high in ROWS:
    if beyond(found.range(name), low, high):
        print(f"  {label:<12} low   {found.low[name][1]}")
        print(f"  {'':<12} high  {found.high[name][1]}")
