#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)

import floor_reference as reference

parser = argparse.ArgumentParser(description="checks the floored reciprocals and layers of the patched model")
parser.add_argument("--model", default=os.path.join(ROOT, "build", "eco", "model"),
                    help="folder of the patched model (make eco-model)")
args = parser.parse_args()


def load(name, folder):
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "lane_math.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


eco = load("eco_lane_math", args.model)
base = load("base_lane_math", os.path.join(ROOT, "model"))
assert "floor" in eco.rotgen.__code__.co_varnames, "%s is not the patched model" % args.model
table = eco.seed_table()
assert table == base.seed_table()

failures = 0
checks = 0


def check(name, got, expected):
    global failures, checks
    checks += 1
    if got != expected:
        failures += 1
        if failures <= 20:
            print("FAIL %s: expected %s, got %s" % (name, expected, got))


# the table of floored reciprocals, as stated
def stated(g):
    if g % 2 == 0:
        return 32768, 3 + g // 2
    return 46341, 3 + (g + 1) // 2


def rn_sqrt(n):
    root = math.isqrt(n)
    return root + 1 if (2 * root + 1) ** 2 <= 4 * n else root


# the stated values are 2^(12 - G/2) to 16 significant bits
for g in range(1, 32):
    rho, shift = stated(g)
    check("G = %d" % g, rho, rn_sqrt(1 << (2 * (12 + shift) - g)))
    check("G = %d mantissa" % g, 1 << 15 <= rho < 1 << 16, True)

# every field value against the table, on the diagonals it floors
for floor in range(1, 64):
    g = min(floor, 31)
    largest = math.isqrt((1 << floor) - 1)
    for pivot in sorted({0, 1, min(largest, 32767), min(largest, 32767) // 2, 1000, 32767}):
        if pivot * pivot >= 1 << floor:
            continue
        rho, shift, saturated = eco.reciprocal(pivot, table, floor)
        check("F = %d, R = %d" % (floor, pivot), (rho, shift, saturated), stated(g) + (0,))

# worked boundaries
for floor, pivot, expected in [(20, 1023, (32768, 13)), (20, 1024, (32768, 13)),
                               (21, 1448, (46341, 14)), (21, 1449, (46314, 14))]:
    rho, shift, saturated = eco.reciprocal(pivot, table, floor)
    check("F = %d, R = %d" % (floor, pivot), (rho, shift, saturated), expected + (0,))
check("F = 20, R = 1,023 floored", eco.floored(1, 1023 * 1023, 20), True)
check("F = 20, R = 1,024 kept", eco.floored(1, 1024 * 1024, 20), False)
check("F = 20, R = 1,000 floored", eco.floored(1, 1000 * 1000, 20), True)
check("F = 19, R = 1,000 kept", eco.floored(1, 1000 * 1000, 19), False)

# each F floors exactly the diagonals below 2^(F/2), every other keeps its own reciprocal
for floor in range(1, 30):
    first = math.isqrt((1 << floor) - 1) + 1
    for pivot in (first - 1, first):
        check("F = %d, R = %d" % (floor, pivot), eco.reciprocal(pivot, table, floor)[:2],
              reference.reciprocal(pivot, floor)[:2])
    check("F = %d, R = %d own reciprocal" % (floor, first), eco.reciprocal(first, table, floor),
          base.reciprocal(first, table))

# the worked layer: product 400, corrected to 401, and 410 without the floor
check("F = 20, R = 1,000, t = 100 product", eco.bs_layer((100, -100), *eco.reciprocal(1000, table, 20)[:2]),
      (400, -400))
check("F = 20, R = 1,000, t = 100", eco.bs_solve_layer((100, -100), 1000, table, 20), ((401, -401), False))
check("F = 19, R = 1,000, t = 100", eco.bs_solve_layer((100, -100), 1000, table, 19), ((410, -410), False))
check("F = 0, R = 1,000, t = 100", eco.bs_solve_layer((100, -100), 1000, table, 0), ((410, -410), False))

# a zero diagonal: 0 in both revisions, flag only without the floor
check("F = 0, R = 0", eco.bs_solve_layer((0, 0), 0, table, 0), ((0, 0), True))
for floor in (1, 2, 30, 31, 32, 63):
    check("F = %d, R = 0" % floor, eco.bs_solve_layer((0, 0), 0, table, floor), ((0, 0), False))

# field 0 is the base revision, and the model follows the reference for every field
rng = random.Random(20)
pivots = list(range(0, 32768, 97)) + [1, 2, 3, 723, 724, 725, 1023, 1024, 1448, 1449, 16383, 16384, 32767]
for pivot in pivots:
    check("F = 0, R = %d" % pivot, eco.reciprocal(pivot, table, 0), base.reciprocal(pivot, table))
for floor in (0, 1, 2, 3, 12, 19, 20, 21, 24, 29, 30, 31, 32, 40, 63):
    for pivot in pivots:
        rho, shift, saturated = reference.reciprocal(pivot, floor)
        check("F = %d, R = %d" % (floor, pivot), eco.reciprocal(pivot, table, floor), (rho, shift, int(saturated)))
        t = (rng.randint(-32768, 32767), rng.randint(-4096, 4095)) if pivot else (0, 0)
        check("F = %d, R = %d, t = %s" % (floor, pivot, t), eco.bs_solve_layer(t, pivot, table, floor),
              reference.layer(t, pivot, floor))
        if floor == 0 and pivot:
            check("F = 0, R = %d, t = %s" % (pivot, t), eco.bs_solve_layer(t, pivot, table, 0),
                  base.bs_solve_layer(t, pivot, table))

print("%d checks, %d failed" % (checks, failures))
sys.exit(1 if failures else 0)
