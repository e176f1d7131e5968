#!/usr/bin/env python3
"""Exhaustive bound on the Newton result of the rotation generator for one seed table."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import lane_math  # noqa: E402

# y1 depends on sn >> 7 only, so a group of 128 operands shares one y1
GROUP = 7
LIMIT = 0.5


def check_range(table, first, last):
    sn = np.arange(first, last, dtype=np.int64) << GROUP
    index, offset = lane_math.seed_index(sn)
    word = table[index]
    tangent = lane_math.seed_tangent(word, offset)
    y0 = lane_math.seed_value(word, offset)
    root = lane_math.newton_root(sn, y0)
    error = lane_math.newton_error(sn, y0)
    y1 = lane_math.newton(sn, y0) / 8.0

    low = 2.0 ** 33 / np.sqrt(sn.astype(np.float64))
    high = 2.0 ** 33 / np.sqrt((sn + (1 << GROUP) - 1).astype(np.float64))
    worst = np.maximum(y1 - high, low - y1)
    seed = np.abs(y0 - low) / low
    bad = (worst >= LIMIT) | (tangent < 0) | (y0 <= 0) | (y0 >= (1 << 18)) | (root >= (1 << 27))
    bad |= (error < -(1 << 10)) | (error >= (1 << 10))
    return float(worst.max()), float(seed.max()), int(np.count_nonzero(bad))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="hex table, one word a line (default: the model's table)")
    args = parser.parse_args()

    if args.table:
        with open(args.table) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    else:
        words = lane_math.seed_table()
    if len(words) != 256:
        print("FAIL table has %d words" % len(words))
        return 1
    table = np.array(words, dtype=np.int64)

    worst = 0.0
    seed = 0.0
    bad = 0
    step = 1 << 21
    end = (1 << 32) >> GROUP
    for first in range((1 << 30) >> GROUP, end, step):
        chunk = check_range(table, first, min(first + step, end))
        worst = max(worst, chunk[0])
        seed = max(seed, chunk[1])
        bad += chunk[2]

    print("seed relative error %.3g (2^%.2f)" % (seed, np.log2(seed)))
    print("worst |y1 - y| = %.6f ulp of the 18-bit rho, limit %.1f" % (worst, LIMIT))
    if bad:
        print("FAIL %d operand groups outside the limits" % bad)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
