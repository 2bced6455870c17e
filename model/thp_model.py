LINES = 4
TONES = 2048
POINT_BITS = 16
COEF_BITS = 12
FRACTION_BITS = 10
WIDTH_BITS = 4
WORD_BITS = 256
POINT_WORD_BITS = 128
ALL_LINES = (1 << LINES) - 1

# Feedback coefficients in word order, as (line, source line)
FEEDBACK_ORDER = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]
GAIN_BASE = 144
WIDTH_BASE = 240


# FIXED-POINT HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_shift(value):
    # Python's >> floors, which gives round half up after adding the half
    return (value + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def saturate(value, bits=POINT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def complex_multiply(a, b):
    a_i, a_q = a
    b_i, b_q = b
    return (a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i)


# RECURSION

def precode_line(x, feedback, u_previous, width):
    """Return (u, y) for one line, with feedback = [(b_kj, u_j)]."""
    s_i = x[0] << FRACTION_BITS
    s_q = x[1] << FRACTION_BITS
    for coefficient, u_j in zip(feedback, u_previous):
        p_i, p_q = complex_multiply(coefficient, u_j)
        s_i -= p_i
        s_q -= p_q
    r = (to_signed(round_shift(s_i), POINT_BITS),
         to_signed(round_shift(s_q), POINT_BITS))
    return (to_signed(r[0], width + 1), to_signed(r[1], width + 1))


def scale(gain, u):
    p_i, p_q = complex_multiply(gain, u)
    return (saturate(round_shift(p_i)), saturate(round_shift(p_q)))


def mask_coef(coef, mask):
    """Return the coefficients as line enable mask bit j = 0 leaves them: g_j = 0 and
    b_kj = 0 for every k > j. The widths are not masked."""
    b = {}
    for (k, j), pair in coef["b"].items():
        b[(k, j)] = pair if (mask >> j) & 1 else (0, 0)
    g = [pair if (mask >> k) & 1 else (0, 0) for k, pair in enumerate(coef["g"])]
    return {"b": b, "g": g, "w": list(coef["w"])}


def precode(points, coef, mask=ALL_LINES):
    """Precode one tone.

    points: four (I, Q) pairs in QR line order.
    coef: dict with "b" {(k, j): (I, Q)}, "g" [4 x (I, Q)], "w" [4 ints].
    mask: LINE_ENABLE bits, one per line in QR order.
    Returns four (I, Q) pairs.
    """
    coef = mask_coef(coef, mask)
    u = []
    y = []
    for k in range(LINES):
        feedback = [coef["b"][(k, j)] for j in range(k)]
        u_k = precode_line(points[k], feedback, u, coef["w"][k])
        u.append(u_k)
        y.append(scale(coef["g"][k], u_k))
    return y


# WORD PACKING

def pack_pair(pair, bits):
    return to_unsigned(pair[0], bits) | (to_unsigned(pair[1], bits) << bits)


def unpack_pair(value, bits):
    return (to_signed(value, bits), to_signed(value >> bits, bits))


def pack_coef(coef):
    word = 0
    pair_bits = 2 * COEF_BITS
    for index, key in enumerate(FEEDBACK_ORDER):
        word |= pack_pair(coef["b"][key], COEF_BITS) << (pair_bits * index)
    for k in range(LINES):
        word |= pack_pair(coef["g"][k], COEF_BITS) << (GAIN_BASE + pair_bits * k)
    for k in range(LINES):
        width = coef["w"][k]
        if not 0 <= width < (1 << WIDTH_BITS):
            raise ValueError("width field out of range: %d" % width)
        word |= width << (WIDTH_BASE + WIDTH_BITS * k)
    return word


def unpack_coef(word):
    pair_bits = 2 * COEF_BITS
    pair_mask = (1 << pair_bits) - 1
    b = {}
    for index, key in enumerate(FEEDBACK_ORDER):
        b[key] = unpack_pair((word >> (pair_bits * index)) & pair_mask, COEF_BITS)
    g = [unpack_pair((word >> (GAIN_BASE + pair_bits * k)) & pair_mask, COEF_BITS)
         for k in range(LINES)]
    w = [(word >> (WIDTH_BASE + WIDTH_BITS * k)) & 0xF for k in range(LINES)]
    return {"b": b, "g": g, "w": w}


def pack_points(points):
    word = 0
    for k in range(LINES):
        word |= pack_pair(points[k], POINT_BITS) << (2 * POINT_BITS * k)
    return word


def unpack_points(word):
    mask = (1 << (2 * POINT_BITS)) - 1
    return [unpack_pair((word >> (2 * POINT_BITS * k)) & mask, POINT_BITS)
            for k in range(LINES)]


def mask_word(coef_word, mask):
    """Apply a line enable mask to a packed coefficient word, as the dispatch stage does."""
    return pack_coef(mask_coef(unpack_coef(coef_word), mask))


def precode_word(point_word, coef_word, mask=ALL_LINES):
    """Precode packed 128-bit points with a packed 256-bit coefficient word."""
    return pack_points(precode(unpack_points(point_word), unpack_coef(coef_word), mask))
