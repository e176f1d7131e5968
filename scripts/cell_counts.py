#!/usr/bin/env python3
import argparse

import cells

COPIES = {"qrd_lane": 4, "qrd_staging": 1, "qrd_top": 1}

parser = argparse.ArgumentParser(description="kit cells and SRAMs summed over the levels, each partition counted once for each copy")
parser.add_argument("--stage", choices=("synth", "placed"), default="synth")
parser.add_argument("--placed", default="build/{level}/pnr/5_global_place.odb", help="database of a placed level, {level} for its name")
arguments = parser.parse_args()

rows = []
for level, copies in COPIES.items():
    if arguments.stage == "synth":
        path = f"build/{level}/synth/{level}.v"
    else:
        path = arguments.placed.format(level=level)
    names = cells.masters(path, level)
    counts = cells.by_flavour(names)
    logic = sum(counts.values())
    srams = sum(1 for name in names if name.startswith("fakeram") or name.startswith("fakeregfile"))
    rows.append((level, copies, logic, srams, counts["SLVT"]))

print(f"{'level':<12} {'copies':>6} {'cells':>8} {'SLVT':>6} {'SRAMs':>6} {'all cells':>10}")
for level, copies, logic, srams, slvt in rows:
    print(f"{level:<12} {copies:>6} {logic:>8} {slvt:>6} {srams:>6} {copies * logic:>10}")
total = sum(copies * logic for _, copies, logic, _, _ in rows)
total_srams = sum(copies * srams for _, copies, _, srams, _ in rows)
print(f"{arguments.stage}: {total} cells and {total_srams} SRAMs over all levels")
