#!/usr/bin/env python3
"""Bank contents and expected results of a few lane batches, for tb_lane.v."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lane_math

COUNTS = [16, 5, 16, 1]


def element(pair):
    return (pair[0] & 0xFFFF) | ((pair[1] & 0xFFFF) << 16)


def random_pair(rng, scale):
    return (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))


def make_record(rng, kind):
    scale = {"full": 32768, "small": 2048, "tiny": 64}.get(kind, 32768)
    H = [[random_pair(rng, scale) for _ in range(4)] for _ in range(16)]
    y = [random_pair(rng, scale) for _ in range(16)]
    if kind == "zero":
        H = [[(0, 0)] * 4 for _ in range(16)]
        y = [(0, 0)] * 16
    elif kind == "zero_column":
        for row in H:
            row[2] = (0, 0)
    elif kind == "equal_columns":
        for row in H:
            row[1] = row[0]
    elif kind == "h00_zero":
        H[0][0] = (0, 0)
    return {"H": H, "y": y, "exp": rng.randint(-128, 127)}


def bank_words(records, rng):
    words = []
    for bank in range(16):
        for slot in range(16):
            record = records[slot]
            if record is None:
                words += [rng.getrandbits(64) for _ in range(3)]
                continue
            h = record["H"][bank]
            words.append(element(h[0]) | (element(h[1]) << 32))
            words.append(element(h[2]) | (element(h[3]) << 32))
            high = (record["exp"] & 0xFF) if bank == 0 else 0
            words.append(element(record["y"][bank]) | (high << 32))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    table = lane_math.seed_table()
    kinds = ["full", "small", "zero", "zero_column", "equal_columns", "h00_zero", "tiny"]

    banks = []
    expect = []
    for count in COUNTS:
        records = [make_record(rng, rng.choice(kinds) if rng.random() < 0.4 else "full")
                   for _ in range(count)]
        records[0]["exp"] = 127
        records[-1]["exp"] = -128
        empty = {"H": [[(0, 0)] * 4 for _ in range(16)], "y": [(0, 0)] * 16, "exp": 0}
        results = lane_math.process_batch(records + [empty] * (16 - count), count, table)
        banks += bank_words(records + [None] * (16 - count), rng)
        for slot in range(16):
            if slot < count:
                result = results[slot]
                data = 0
                for j in range(4):
                    data |= element(result["x"][j]) << (32 * j)
                expect.append((result["flags"] << 136) | ((result["exp"] & 0xFF) << 128) | data)
            else:
                expect.append(0)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "seeds.hex"), "w") as f:
        f.writelines("%08x\n" % word for word in table)
    with open(os.path.join(args.out, "banks.hex"), "w") as f:
        f.writelines("%016x\n" % word for word in banks)
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.writelines("%035x\n" % word for word in expect)
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.writelines("%02x\n" % count for count in COUNTS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
