import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FILLERS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

ODB_SCRIPT = """
read_db {odb}
foreach inst [[ord::get_db_block] getInsts] {{
    puts "CELL [[$inst getMaster] getName]"
}}
"""


def netlist_masters(path, top):
    """Master name of every instance in module top of a flat netlist."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        raise SystemExit(f"{path}: no module {top}")
    statements = body.group(1).split(";")
    masters = []
    for statement in statements:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "module"):
            masters.append(match.group(1))
    return masters


def odb_masters(path):
    """Master name of every instance of a database, through openroad."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT.format(odb=Path(path).resolve()))
    try:
        run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script.name],
                             capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script.name)
    if run.returncode != 0:
        raise SystemExit(f"openroad could not read {path}: {run.stderr.strip()[-300:]}")
    return [line.split()[1] for line in run.stdout.splitlines() if line.startswith("CELL ")]


def masters(path, top=None):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"{path}: no such file")
    if path.suffix == ".odb":
        found = odb_masters(path)
    else:
        found = netlist_masters(path, top or path.stem)
    if not found:
        raise SystemExit(f"{path}: no instances found")
    return found


def by_flavour(names):
    """Kit cells counted by threshold flavour, fillers, taps and decaps left out."""
    counts = collections.Counter()
    for name in names:
        match = KIT_CELL.search(name)
        if match and not FILLERS.match(name):
            counts[FLAVOURS[match.group(1)]] += 1
    return counts


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)
