# =============================================================================
# hbu_force.py : bit-exact arithmetic of the force pipeline
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
DISP_BITS     = 16      # displacement component, signed integer
COORD_BITS    = 21      # coordinate, unsigned, taken modulo 2**21
RSQRT_BITS    = 17      # y = 1/sqrt(m), unsigned Q1.16
NEWTON_T_BITS = 18      # y*y and m*y*y, unsigned Q2.16
UNIT_BITS     = 16      # unit vector, cosine and its powers, signed Q1.14
ANGLE_BITS    = 18      # A = 4*R*c^3 and A*y, signed integer energy units
GRAD_BITS     = 28      # gradient component, signed, 2**-8 energy units per length unit
TABLE_BITS    = 16      # table fields, signed
ENERGY_BITS   = 16      # energy of one triplet, signed

# Outcome of a triplet, in priority order
COMPUTED      = 0
SKIPPED       = 1
OUT_OF_RANGE  = 2
ZERO_DISTANCE = 3
BEYOND_CUTOFF = 4


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------
def round_shift(value, shift):
    """Round half up, then shift right arithmetically."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# -----------------------------------------------------------------------------
# Reciprocal square root seed
# -----------------------------------------------------------------------------
def seed_entry(index):
    """Seed for a normalized m in [index/16, (index+1)/16), unsigned Q1.16."""
    return sat_unsigned(int(math.floor(65536.0 * 4.0 / math.sqrt(index + 0.5) + 0.5)),
                        RSQRT_BITS)


SEED_TABLE = [seed_entry(index) for index in range(64)]


# -----------------------------------------------------------------------------
# Reciprocal square root of a nonzero 32-bit square
# -----------------------------------------------------------------------------
def normalize(square):
    """Shift left by an even count until bit 31 or bit 30 is set."""
    pairs = 0
    m = square
    while m < (1 << 30):
        m <<= 2
        pairs += 1
    return m, pairs


def newton_step(y, m_high):
    t = sat_unsigned(round_shift(y * y, 16), NEWTON_T_BITS)
    p = sat_unsigned(round_shift(m_high * t, 16), NEWTON_T_BITS)
    q = max(0, (3 << 16) - p)
    return sat_unsigned(round_shift(y * q, 17), RSQRT_BITS)


def rsqrt(square):
    """Return (y, pairs) with 1/sqrt(square) = y * 2**(pairs - 31)."""
    m, pairs = normalize(square)
    m_high = m >> 14
    y = SEED_TABLE[m >> 26]
    y = newton_step(y, m_high)
    y = newton_step(y, m_high)
    return y, pairs


# -----------------------------------------------------------------------------
# Displacement and range check
# -----------------------------------------------------------------------------
def displacement(to_coord, from_coord):
    """Minimum image of to - from, as a signed 21-bit value."""
    return wrap_signed(to_coord - from_coord, COORD_BITS)


def in_range(vector):
    return all(-(1 << 15) <= v < (1 << 15) for v in vector)


# -----------------------------------------------------------------------------
# Table lookup
# -----------------------------------------------------------------------------
def table_index(square, s_min, shift):
    """Return (interval, fraction); interval 32 or more is beyond the cutoff."""
    offset = max(0, square - s_min)
    interval = offset >> shift
    remainder = offset - (interval << shift)
    fraction = (remainder << 16) >> shift
    return interval, fraction


def interpolate(value, slope, fraction):
    return sat_signed(value + round_shift(slope * fraction, 16), TABLE_BITS)


# -----------------------------------------------------------------------------
# One triplet
# -----------------------------------------------------------------------------
def unit_vector(vector, y, pairs):
    return [sat_signed(round_shift(v * y, 17 - pairs), UNIT_BITS) for v in vector]


def dot_unit(a, b):
    return sat_signed(round_shift(sum(x * y for x, y in zip(a, b)), 14), UNIT_BITS)


def scale_unit(scalar, vector):
    return [sat_signed(round_shift(scalar * v, 14), UNIT_BITS) for v in vector]


def triplet(d1, d2, table_word, s_min, shift, skip=False):
    """Forces on donor, hydrogen and acceptor, the energy and the outcome.

    d1 = H - D and d2 = A - H are signed displacements of any width (already
    reduced to the minimum image); table_word is the function that returns
    (E0, E1, D0, D1) for an interval.
    """
    zero = ([0, 0, 0], [0, 0, 0], [0, 0, 0], 0)
    if skip:
        return zero + (SKIPPED,)
    if not (in_range(d1) and in_range(d2)):
        return zero + (OUT_OF_RANGE,)

    # squared distances
    s1 = sum(v * v for v in d1)
    s2 = sum(v * v for v in d2)
    if s1 == 0 or s2 == 0:
        return zero + (ZERO_DISTANCE,)
    interval, fraction = table_index(s2, s_min, shift)
    if interval >= 32:
        return zero + (BEYOND_CUTOFF,)

    # reciprocal square roots
    y1, k1 = rsqrt(s1)
    y2, k2 = rsqrt(s2)

    # unit vectors and cosine
    e1 = unit_vector(d1, y1, k1)
    e2 = unit_vector(d2, y2, k2)
    c = dot_unit(e1, e2)
    c2 = sat_signed(round_shift(c * c, 14), UNIT_BITS)
    c3 = sat_signed(round_shift(c2 * c, 14), UNIT_BITS)
    c4 = sat_signed(round_shift(c2 * c2, 14), UNIT_BITS)

    # radial term
    e0, e1_slope, g0, g1_slope = table_word(interval)
    radial = interpolate(e0, e1_slope, fraction)
    derivative = interpolate(g0, g1_slope, fraction)

    # angular gradient
    a = sat_signed(round_shift(radial * c3, 12), ANGLE_BITS)
    ay1 = sat_signed(round_shift(a * y1, 16), ANGLE_BITS)
    ay2 = sat_signed(round_shift(a * y2, 16), ANGLE_BITS)
    ce1 = scale_unit(c, e1)
    ce2 = scale_unit(c, e2)
    v1 = [sat_signed(x - y, UNIT_BITS) for x, y in zip(e2, ce1)]
    v2 = [sat_signed(x - y, UNIT_BITS) for x, y in zip(e1, ce2)]
    g1 = [sat_signed(round_shift(ay1 * v, 21 - k1), GRAD_BITS) for v in v1]
    g2_angle = [round_shift(ay2 * v, 21 - k2) for v in v2]

    # radial gradient
    b = sat_signed(round_shift(c4 * derivative, 14), TABLE_BITS)
    g2_radial = [round_shift(b * v, 14) for v in e2]
    g2 = [sat_signed(x + y, GRAD_BITS) for x, y in zip(g2_angle, g2_radial)]

    # forces and energy
    force_d = g1
    force_a = [-v for v in g2]
    force_h = [x - y for x, y in zip(g2, g1)]
    energy = sat_signed(round_shift(radial * c4, 14), ENERGY_BITS)
    return force_d, force_h, force_a, energy, COMPUTED
