#!/usr/bin/env python3
"""Worst setup slack of each register group in an OpenSTA endpoint report."""

import re
import sys


def main():
    worst = {}
    for line in open(sys.argv[1]):
        fields = re.sub(r"\([^)]*\)", "", line).split()
        if len(fields) != 4 or not re.fullmatch(r"-?[0-9.]+", fields[3]):
            continue
        name = re.sub(r"\$.*|\[\d+\]|/[A-Za-z_]+$", "", fields[0])
        worst[name] = min(worst.get(name, float("inf")), float(fields[3]))
    if not worst:
        print("FAIL no endpoints in %s" % sys.argv[1])
        return 1
    for name, slack in sorted(worst.items(), key=lambda item: item[1]):
        print("%-24s %8.1f" % (name, slack))
    return 0


if __name__ == "__main__":
    sys.exit(main())
