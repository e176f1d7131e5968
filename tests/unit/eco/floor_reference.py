from fractions import Fraction

WORD_MIN = -32768
WORD_MAX = 32767


def rn(value):
    value = Fraction(value)
    below = value.numerator // value.denominator
    rest = value - below
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and value > 0):
        return below + 1
    return below


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def floored(pivot, floor):
    return floor > 0 and pivot * pivot < 1 << floor


# rho, shift and out_sat of the generator's op 1 on a diagonal
def reciprocal(pivot, floor=0):
    if floored(pivot, floor):
        g = min(floor, 31)
        if g % 2 == 0:
            return 32768, 3 + g // 2, False
        return 46341, 3 + (g + 1) // 2, False
    if pivot == 0:
        return 65535, 3, True

    # 2^12 / pivot to 16 significant bits
    shift = 3 + pivot.bit_length()
    rho = rn(Fraction(1 << (12 + shift), pivot))
    if rho == 1 << 16:
        rho, shift = 1 << 15, shift - 1
    assert 1 << 15 <= rho < 1 << 16
    return rho, shift, False


def correct(t, x, pivot):
    remainder = (t << 12) - x * pivot
    if 2 * remainder > pivot or (2 * remainder == pivot and x >= 0):
        return x + 1
    if -2 * remainder > pivot or (-2 * remainder == pivot and x <= 0):
        return x - 1
    return x


# layer x = t / R[j][j] in Q3.12 and whether its own arithmetic was limited
def layer(t, pivot, floor=0):
    rho, shift, zero = reciprocal(pivot, floor)
    product = [saturate(rn(Fraction(part * rho, 1 << shift))) for part in t]
    if zero:
        return tuple(product), True
    if pivot == 0:
        return tuple(product), False
    moved = [correct(part, x, pivot) for part, x in zip(t, product)]
    limited = any(saturate(x) != x for x in moved)
    return tuple(saturate(x) for x in moved), limited


def step(acc, r, x):
    re = rn(Fraction((acc[0] << 12) - (r[0] * x[0] - r[1] * x[1]), 1 << 12))
    im = rn(Fraction((acc[1] << 12) - (r[0] * x[1] + r[1] * x[0]), 1 << 12))
    value = (saturate(re), saturate(im))
    return value, value != (re, im)


# the ten steps of back-substitution on R (4 x 5, column 4 is z)
def back_substitute(R, floor=0):
    z = [R[j][4] for j in range(4)]
    pivot = [R[j][j][0] for j in range(4)]
    x = [None] * 4
    flags = 0
    for j in (3, 2, 1, 0):
        t = z[j]
        limited = False
        for k in range(3, j, -1):
            t, saturated = step(t, R[j][k], x[k])
            limited |= saturated
        x[j], saturated = layer(t, pivot[j], floor)
        flags |= (limited or saturated) << j
    return x, flags
