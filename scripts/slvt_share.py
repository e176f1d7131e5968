#!/usr/bin/env python3
import argparse

import cells

parser = argparse.ArgumentParser(description="SLVT share of the kit cells of one level")
parser.add_argument("design", help="flat netlist (.v) or database (.odb)")
parser.add_argument("--top", help="module name, by default the netlist's file name")
parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share allowed, in percent")
arguments = parser.parse_args()

counts = cells.by_flavour(cells.masters(arguments.design, arguments.top))
total = sum(counts.values())
if total == 0:
    cells.fail(f"{arguments.design}: no kit cells")

share = 100.0 * counts["SLVT"] / total
print(f"{arguments.design}: {total} cells, " + ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("LVT", "RVT", "SLVT"))
      + f", SLVT share {share:.1f}%")
if share > arguments.max:
    cells.fail(f"SLVT share {share:.1f}% is over {arguments.max:g}%")
