#!/usr/bin/env python3
import sys

sys.path.insert(0, "model")
import lane_math

# layer = t / R[j][j] in Q3.12, correctly rounded. The product with the
# rounded reciprocal alone is one LSB off in the first four cases
# (21870, 1358, 405 and -1358).
cases = [
    (3072, (16402, 0), (21869, 0)),
    (3000, (995, 0), (1359, 0)),
    (1000, (99, 0), (406, 0)),
    (3000, (-995, 995), (-1359, 1359)),
    (3, (1, -1), (1365, -1365)),
]

table = lane_math.seed_table()
failures = 0
for pivot, numerator, expected in cases:
    rho, shift, saturated = lane_math.reciprocal(pivot, table)
    product = lane_math.bs_layer(numerator, rho, shift)
    got, saturated = lane_math.bs_solve_layer(numerator, pivot, table)
    print(f"R = {pivot}, t = {numerator}: product of the reciprocal {product}, layer {got}")
    if tuple(got) != expected:
        print(f"FAIL R = {pivot}, t = {numerator}: expected {expected}, got {got}")
        failures += 1
    else:
        print(f"pass R = {pivot}, t = {numerator}: {expected}")

print(f"{len(cases) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
