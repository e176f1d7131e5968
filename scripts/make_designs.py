#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RUNS = ["workload", "backpressure", "resets", "bursts", "numeric", "lanes", "banks", "ring"]
# Sign-off takes at most 12 runs, so the floor's seven cases go into four: three
# joined cases of two parts each (scripts/eco_cases.py) and eco_midwrite.
ECO_RUNS = ["eco_boundary_resets", "eco_floor_max_zero", "eco_midwrite", "eco_rank_zero_column"]
MAX_RUNS = 12
SRAMS = {"qrd_lane": ["fakeregfile_128x64", "fakeram7_256x32"], "qrd_staging": ["fakeram_256x64"]}
DOCUMENTS = ["Fast bit-accurate reciprocal square root", "Newton-Raphson divider with parallel power units"]


def verilog(*folders):
    return [str(path.relative_to(ROOT)) for folder in folders for path in sorted((ROOT / folder).glob("*.v"))]


def bench(files, instance=None):
    table = {
        "top": "qrd_tb",
        "files": files + verilog("rtl/models") + ["tb/qrd_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"+test={run}" for run in RUNS],
    }
    if instance:
        table["instance"] = instance
    return table


def design(top, files, reset, more_resets, bench_table, macros, goal):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench_table,
        "spec": "doc/specification.rst",
        "model": "model/qrd_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"flow/constraints/{top}_func.sdc"]},
        "goal": goal,
        "lineage": {"kind": "own", "documents": DOCUMENTS},
    }


lane = verilog("rtl/lane")
staging = verilog("rtl/staging")
top = verilog("rtl/top")
common = verilog("rtl/common")
partition_reset = {"port": "core_rst", "active": "high", "sync": True}
partition_ring_reset = [{"port": "ring_rst", "active": "high", "sync": True}]

designs = {
    "qrd_top": design(
        "qrd_top", common + lane + staging + top,
        {"port": "rst_n", "active": "low", "sync": False},
        [{"port": "ring_rst_n", "active": "low", "sync": False}],
        bench([]),
        ["qrd_lane", "qrd_staging"] + SRAMS["qrd_lane"] + SRAMS["qrd_staging"],
        {"figure": "bench_cycles_per_matrix", "claimed": None}),
    "qrd_lane": design(
        "qrd_lane", common + lane, partition_reset, partition_ring_reset,
        bench(staging + top, "dut.u_lane0"), SRAMS["qrd_lane"], None),
    "qrd_staging": design(
        "qrd_staging", common + staging, partition_reset, partition_ring_reset,
        bench(lane + top, "dut.u_staging"), SRAMS["qrd_staging"], None),
}

parser = argparse.ArgumentParser()
parser.add_argument("--eco", help="folder of the patched RTL and model; writes the designs of the ECO lane and top there")
parser.add_argument("--eco-runs", nargs="+", default=ECO_RUNS, help="the ECO runs after the base's")
args = parser.parse_args()

if args.eco:
    eco = args.eco.rstrip("/")

    # every directed case must run, alone or as a part of a joined case
    runs = args.eco_runs
    assert len(RUNS) + len(runs) <= MAX_RUNS, "%d bench runs, sign-off takes %d" % (len(RUNS) + len(runs), MAX_RUNS)
    directed = sorted(path.stem for path in (ROOT / "tests/cases").glob("eco_*.stim"))
    covered = set()
    for run in runs:
        lines = (ROOT / "tests/cases" / f"{run}.stim").read_text().splitlines()
        parts = lines[1][2:].split(", then ") if len(lines) > 1 and lines[1].startswith("# eco_") else [run]
        covered.update([run] + parts)
    missing = [name for name in directed if name not in covered]
    assert not missing, "directed cases in no bench run: " + ", ".join(missing)

    def patched(files):
        return [f"{eco}/{name}" if name.startswith("rtl/") and not name.startswith("rtl/models/") else name
                for name in files]

    # the lanes change; staging is one database in both revisions, and the top's
    # own RTL is the base's, judged with the ECO lanes inside
    eco_designs = {}
    for name in ("qrd_lane", "qrd_top"):
        table = designs[name]
        table["files"] = patched(table["files"])
        table["bench"]["files"] = [f"{eco}/tb/qrd_tb.sv" if name == "tb/qrd_tb.sv" else name
                                   for name in patched(table["bench"]["files"])]
        # the patched bench reads the ECO model's traces, the floor's directed cases among them
        table["bench"]["data"] = [f"{eco}/cases"]
        table["bench"]["plusargs"] += [f"+test={run}" for run in runs]
        table["model"] = f"{eco}/model/qrd_model.py"
        eco_designs[name] = table
    designs = eco_designs
    folder = ROOT / eco / "designs"
    folder.mkdir(parents=True, exist_ok=True)
else:
    folder = ROOT / "designs"

for name, table in designs.items():
    path = folder / f"{name}.json"
    path.write_text(json.dumps(table, indent=2) + "\n")
    print(f"wrote {path.relative_to(ROOT)}")
