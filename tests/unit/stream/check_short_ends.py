#!/usr/bin/env python3
"""Streams tests/cases/short_ends.def through the DEF filter of the GDS step and
checks each net's wire: the short unextended end of a path is dropped, a lone
short segment and a longer end are kept."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
script = sys.argv[1] if len(sys.argv) > 1 else str(ROOT / "scripts/def_short_ends.py")
case = ROOT / "tests/cases/short_ends.def"

expected = {
    "path_end": "+ ROUTED M2 ( 100 200 ) ( 400 * )",
    "lone_end": "NEW M2 ( 800 200 ) ( 803 * 0 ) ;",
    "long_end": "+ ROUTED M2 ( 900 200 ) ( 1200 * ) ( 1220 * 0 ) ;",
    "upright_end": "+ ROUTED M3 ( 1300 200 ) ( * 500 )",
}

with tempfile.TemporaryDirectory() as work:
    target = Path(work) / "out.def"
    subprocess.run([sys.executable, script, str(case), str(target)], check=True)
    lines = [line.strip() for line in target.read_text().splitlines()]

failed = 0
for net, line in expected.items():
    start = lines.index(next(entry for entry in lines if entry.startswith(f"- {net} ")))
    body = []
    for entry in lines[start + 1:]:
        body.append(entry)
        if entry.endswith(";"):
            break
    if line in body:
        print(f"pass {net}")
    else:
        print(f"FAIL {net}: no line '{line}' in {body}")
        failed += 1
print(f"{len(expected) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
