"""Bit-exact arithmetic of a lane."""

import math
from fractions import Fraction

WORD_MIN = -32768
WORD_MAX = 32767

# rotation generator widths
SEED_FRACTION = 17
RHO_FRACTION = 15
NEWTON_X_DROP = 8
RESIDUAL_BITS = 56
RESIDUAL_TARGET = 68


def sat16(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def round_fraction(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and value > 0):
        return floor + 1
    return floor


def entry(v):
    assert WORD_MIN <= v <= WORD_MAX
    return (v + 4) >> 3


# seed table

def _segment(index):
    octave = index >> 7
    segment = index & 127
    if octave:
        return 0.5 + segment / 256.0, 1.0 / 256.0
    return 0.25 + segment / 512.0, 1.0 / 512.0


def seed_word(index):
    start, width = _segment(index)
    nodes = [(1.0 - math.cos((2 * k + 1) * math.pi / 6.0)) / 2.0 for k in range(3)]
    values = [2.0 ** SEED_FRACTION / math.sqrt(start + u * width) for u in nodes]

    # quadratic through the three chebyshev nodes, in powers of u
    (u0, u1, u2), (v0, v1, v2) = nodes, values
    d01 = (v1 - v0) / (u1 - u0)
    d12 = (v2 - v1) / (u2 - u1)
    f2 = (d12 - d01) / (u2 - u0)
    f1 = d01 - f2 * (u0 + u1)
    f0 = v0 - f1 * u0 - f2 * u0 * u0

    curve = int(round(f2 * 4.0))
    slope = int(round(-f1 / 2.0))
    base = int(round(f0)) - (1 << SEED_FRACTION)
    base = min(base, (1 << SEED_FRACTION) - 1)
    assert 0 <= curve < 32 and 0 <= slope < 1024 and base >= 0
    return (base << 15) | (slope << 5) | curve


def seed_table():
    return [seed_word(index) for index in range(256)]


def seed_index(sn):
    # plain arithmetic only, so that the seed check can pass numpy arrays
    octave = sn >> 31
    index = (octave << 7) | ((sn >> (23 + octave)) & 127)
    offset = (sn >> (7 + octave)) & 0xFFFF
    return index, offset


def seed_tangent(word, offset):
    return (((word >> 5) & 1023) << 3) - ((offset * (word & 31)) >> 16)


def seed_value(word, offset):
    base = (1 << SEED_FRACTION) | (word >> 15)
    return base - ((offset * seed_tangent(word, offset)) >> 18)


def newton_root(sn, y0):
    return ((sn >> NEWTON_X_DROP) * y0) >> 15


def newton_error(sn, y0):
    return ((1 << 43) - newton_root(sn, y0) * y0) >> 19


def newton(sn, y0):
    return (y0 << 3) + (((y0 >> 8) * newton_error(sn, y0)) >> 14)


# rotation generator

def _normalize(s):
    shift = 0
    while s << (2 * shift + 2) < (1 << 32) and shift < 15:
        shift += 1
    return s << (2 * shift), shift


def _reference_rho(s, fraction):
    # correctly rounded 1/sqrt(s) with fraction+1 significant bits, from s directly
    scale = 0
    while 1 << (2 * scale) <= s << (2 * fraction):
        scale += 1
    value = (math.isqrt((1 << (2 * scale + 2)) // s) + 1) // 2
    assert (1 << fraction) <= value <= (1 << (fraction + 1))
    return Fraction(value, 1 << scale)


def rotgen(op, a, b_re, b_im, table):
    assert op in (0, 1)
    assert 0 <= a <= WORD_MAX
    assert WORD_MIN <= b_re <= WORD_MAX and WORD_MIN <= b_im <= WORD_MAX

    # sum of squares
    s = a * a + b_re * b_re + b_im * b_im
    assert s < (1 << 32)
    zero = s == 0
    if zero:
        return {"c": 1 << 15, "s_re": 0, "s_im": 0, "r": 0, "zero": 1,
                "rho": 0xFFFF, "rho_shift": 3, "sat": op}

    # normalize and read the seed
    sn, e = _normalize(s)
    assert (1 << 30) <= sn < (1 << 32)
    index, offset = seed_index(sn)
    a_n = a << e
    re_n = b_re << e
    im_n = b_im << e
    assert a_n < (1 << 16) and -(1 << 16) < re_n < (1 << 16) and -(1 << 16) < im_n < (1 << 16)

    # quadratic seed and one newton step
    word = table[index]
    assert seed_tangent(word, offset) >= 0
    y0 = seed_value(word, offset)
    assert 0 < y0 < (1 << 18)
    assert newton_root(sn, y0) < (1 << 27)
    assert -(1 << 10) <= newton_error(sn, y0) < (1 << 10)
    y1 = newton(sn, y0)
    assert 0 <= y1 < (1 << 21)

    # candidate and midpoint at the op's rounding position
    if op:
        truncated = (y1 >> 5) << 2
        step = 4
    else:
        truncated = y1 >> 3
        step = 1
    assert truncated < (1 << 18)
    midpoint = 2 * truncated + step

    # residual sign of sn * midpoint^2 - 2^68, kept modulo 2^56
    product = sn * midpoint
    residual = (product * midpoint) & ((1 << RESIDUAL_BITS) - 1)
    increment = residual >> (RESIDUAL_BITS - 1)
    exact = sn * midpoint * midpoint - (1 << RESIDUAL_TARGET)
    assert exact != 0 and abs(exact) < (1 << (RESIDUAL_BITS - 1))
    assert increment == (exact < 0)
    y = truncated + increment * step

    # independent check of rho
    fraction = RHO_FRACTION if op else SEED_FRACTION
    rho = Fraction(y, 1 << (33 - e))
    assert rho == _reference_rho(s, fraction)

    # outputs
    c = (a_n * truncated + increment * step * a_n + (1 << 17)) >> 18
    s_re = min((re_n * truncated + increment * step * re_n + (1 << 17) - (re_n < 0)) >> 18, WORD_MAX)
    s_im = min((im_n * truncated + increment * step * im_n + (1 << 17) - (im_n < 0)) >> 18, WORD_MAX)
    assert 0 <= c <= (1 << 15) and s_re >= WORD_MIN and s_im >= WORD_MIN
    assert c == round_fraction(a * rho * (1 << 15))
    assert s_re == min(round_fraction(b_re * rho * (1 << 15)), WORD_MAX)
    assert s_im == min(round_fraction(b_im * rho * (1 << 15)), WORD_MAX)

    total = product + (2 * increment - 1) * step * sn
    assert 2 * sn * y == total
    r_twice = total >> (e + 33)
    r = min((r_twice + 1) >> 1, WORD_MAX)
    assert r == min(round_fraction(s * rho), WORD_MAX)

    overflow = y >> 18
    rho_out = (1 << 15) if overflow else y >> 2
    rho_shift = 19 - e - overflow
    assert (1 << 15) <= rho_out < (1 << 16) and 3 <= rho_shift <= 19
    if op:
        assert Fraction(rho_out, 1 << rho_shift) == rho * (1 << 12)
        if b_re == 0 and b_im == 0:
            assert rho_out == _reference_reciprocal(a, rho_shift)

    return {"c": c, "s_re": s_re, "s_im": s_im, "r": r, "zero": 0,
            "rho": rho_out, "rho_shift": rho_shift, "sat": 0}


def _reference_reciprocal(a, shift):
    numerator = 1 << (12 + shift)
    value = (2 * numerator + a) // (2 * a)
    return value


# array

def array_rot(c, s, R, x):
    s_re, s_im = s
    r_re, r_im = R
    x_re, x_im = x
    r_new = (sat16(round_shift(c * r_re + s_re * x_re + s_im * x_im, 15)),
             sat16(round_shift(c * r_im + s_re * x_im - s_im * x_re, 15)))
    x_new = (sat16(round_shift(c * x_re - s_re * r_re + s_im * r_im, 15)),
             sat16(round_shift(c * x_im - s_re * r_im - s_im * r_re, 15)))
    return r_new, x_new


def qr_row(R, row, table):
    """Rotate one incoming row (5 complex elements, column 4 is y) into R (4 x 5, in place)."""
    x = list(row)
    for j in range(4):
        a = R[j][j][0]
        result = rotgen(0, a, x[j][0], x[j][1], table)
        s = (result["s_re"], result["s_im"])
        for k in range(j + 1, 5):
            R[j][k], x[k] = array_rot(result["c"], s, R[j][k], x[k])
        R[j][j] = (result["r"], 0)
    return R


# back-substitution

def bs_step(acc, r, x):
    """Return RN(acc - r x / 2^12) saturated, and whether it saturated."""
    exact_re = (acc[0] << 12) - (r[0] * x[0] - r[1] * x[1])
    exact_im = (acc[1] << 12) - (r[0] * x[1] + r[1] * x[0])
    re = round_shift(exact_re, 12)
    im = round_shift(exact_im, 12)
    value = (sat16(re), sat16(im))
    return value, value != (re, im)


def bs_layer(t, rho, rho_shift):
    """Product of t and the reciprocal, saturated to 16 bits."""
    return tuple(sat16(round_shift(part * rho, rho_shift)) for part in t)


def bs_correct_part(t, x, pivot):
    remainder = (t << 12) - x * pivot
    twice = 2 * remainder
    move = 0
    if twice > pivot or (twice == pivot and x >= 0):
        move = 1
    elif -twice > pivot or (-twice == pivot and x <= 0):
        move = -1
    corrected = x + move
    return sat16(corrected), corrected != sat16(corrected)


def bs_correct(t, x, pivot):
    """Move each component by at most one LSB to the rounded quotient 2^12 t / pivot."""
    assert pivot > 0
    re, sat_re = bs_correct_part(t[0], x[0], pivot)
    im, sat_im = bs_correct_part(t[1], x[1], pivot)
    for part, result in zip(t, (re, im)):
        assert result == sat16(round_fraction(Fraction(part << 12, pivot)))
    return (re, im), sat_re or sat_im


def reciprocal(pivot, table):
    result = rotgen(1, pivot, 0, 0, table)
    return result["rho"], result["rho_shift"], result["sat"]


def bs_solve_layer(t, pivot, table):
    rho, rho_shift, sat = reciprocal(pivot, table)
    x = bs_layer(t, rho, rho_shift)
    if sat:
        return x, True
    return bs_correct(t, x, pivot)


def back_substitute(R, table):
    """Layers x0..x3 in Q3.12 and the 4-bit flag word, in the order of the ten steps."""
    z = [R[j][4] for j in range(4)]
    pivot = [R[j][j][0] for j in range(4)]
    flags = 0

    x3, sat = bs_solve_layer(z[3], pivot[3], table)
    flags |= sat << 3

    t2, sat_t2 = bs_step(z[2], R[2][3], x3)
    x2, sat = bs_solve_layer(t2, pivot[2], table)
    flags |= (sat or sat_t2) << 2

    u1, sat_u1 = bs_step(z[1], R[1][3], x3)
    t1, sat_t1 = bs_step(u1, R[1][2], x2)
    x1, sat = bs_solve_layer(t1, pivot[1], table)
    flags |= (sat or sat_u1 or sat_t1) << 1

    u0, sat_u0 = bs_step(z[0], R[0][3], x3)
    v0, sat_v0 = bs_step(u0, R[0][2], x2)
    t0, sat_t0 = bs_step(v0, R[0][1], x1)
    x0, sat = bs_solve_layer(t0, pivot[0], table)
    flags |= sat or sat_u0 or sat_v0 or sat_t0

    return [x0, x1, x2, x3], flags


def result_exp(exp):
    assert -128 <= exp <= 127
    return min(exp + 3, 127)


def detect(record, table):
    R = [[(0, 0)] * 5 for _ in range(4)]
    for i in range(16):
        row = [(entry(h[0]), entry(h[1])) for h in record["H"][i]]
        y = record["y"][i]
        row.append((entry(y[0]), entry(y[1])))
        qr_row(R, row, table)
    x, flags = back_substitute(R, table)
    return {"x": x, "flags": flags, "exp": result_exp(record["exp"])}


def process_batch(records, count, table):
    assert 1 <= count <= 16 and len(records) >= count
    return [detect(records[slot], table) for slot in range(count)]
