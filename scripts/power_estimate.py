import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "scripts/power_window.sv"
SCRIPT = ROOT / "scripts/power_estimate.tcl"

GROUPS = ["sequential", "combinational", "clock", "macro"]


def fail(message):
    sys.exit(f"FAIL power estimate: {message}")


def need(path, what):
    if not Path(path).is_file():
        fail(f"no {what} {path}")
    return Path(path)


def load_config(path):
    config = tomllib.loads(need(path, "sign-off configuration").read_text())
    for name in [config.get("include")] if config.get("include") else []:
        included = tomllib.loads(need(ROOT / name, "included configuration").read_text())
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def run_logged(command, log, cwd=None, env=None):
    started = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, time.time() - started


# zero-delay cell models from the Liberty functions
def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # a space between two operands is an AND, as in "A B"
    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(~" + unary() + ")"
        if peek() == "(":
            take()
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
        else:
            value = take()
            value = {"0": "1'b0", "1": "1'b1"}.get(value, value)
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result


def block_of(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, text.index("{", start)):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise ValueError("unbalanced Liberty group")


def groups_of(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", text):
        yield match.group(1).strip().strip('"'), block_of(text, match.start())


def cell_model(name, text):
    inputs, outputs, body = [], [], []
    for pin, block in groups_of(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if direction is None or direction.group(1) not in ("input", "output"):
            continue
        if direction.group(1) == "input":
            inputs.append(pin)
            continue
        outputs.append(pin)
        function = re.search(r'(?<![\w])(state_)?function\s*:\s*"([^"]*)"', block)
        if function is None:
            raise ValueError(f"{name}/{pin} has no function")
        body.append(f"  assign {pin} = {liberty_expression(function.group(2))};")
    for (states, block), kind in [(group, "ff") for group in groups_of(text, "ff")] + \
            [(group, "latch") for group in groups_of(text, "latch")]:
        state, inverse = [word.strip() for word in states.split(",")]
        attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', block))
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{name} has an asynchronous clear or preset")
        body.insert(0, f"  reg {state};\n  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            body.insert(1, f"  always @({edge} {clock.lstrip('!').strip()}) "
                        f"{state} <= {liberty_expression(attributes['next_state'])};")
        else:
            body.insert(1, f"  always_latch if ({liberty_expression(attributes['enable'])}) "
                        f"{state} = {liberty_expression(attributes['data_in'])};")
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
    if gating:
        if gating.group(1) != "latch_posedge_precontrol":
            raise ValueError(f"{name} is a {gating.group(1)} clock gate")
        body.insert(0, "  reg IQ;\n  always_latch if (!CLK) IQ = ENA | SE;")
    ports = ", ".join(outputs + inputs)
    declarations = [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    return "\n".join([f"module {name} ({ports});"] + declarations + body + ["endmodule", ""])


def cell_models(cells, platform, path):
    wanted = set(cells)
    models = []
    for library in sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "FAKE" in library.name:
            continue
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for name in sorted(wanted):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            try:
                models.append(cell_model(name, block_of(text, start)))
            except ValueError as error:
                fail(f"no model for {name}: {error}")
            wanted.discard(name)
    for name in sorted(wanted):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
            fail(f"no Liberty cell {name}")
        models.append(f"module {name} ();\nendmodule\n")
    path.write_text("\n".join(models))


# every net of a flat netlist: ports bit by bit, then wires
def netlist_nets(text):
    nets = []
    for kind, width, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width.strip()[1:-1].split(":"))
                nets += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                nets.append(name)
    return list(dict.fromkeys(nets))


def verilog_reference(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


COUNTER_CPP = r"""
#include <cstdint>
#include <cstdio>
#include <vector>

static std::vector<uint64_t> toggles;
static std::vector<uint64_t> highs;

static void add(std::vector<uint64_t>& counts, int word, uint64_t bits) {
    if (counts.size() < (size_t)(word + 1) * 64) counts.resize((size_t)(word + 1) * 64);
    while (bits) {
        counts[(size_t)word * 64 + __builtin_ctzll(bits)]++;
        bits &= bits - 1;
    }
}

extern "C" void power_toggles(int word, unsigned long long bits) { add(toggles, word, bits); }
extern "C" void power_highs(int word, unsigned long long bits) { add(highs, word, bits); }

extern "C" void power_write(const char* path, int nets, int samples, int high_samples) {
    FILE* file = std::fopen(path, "w");
    if (!file) return;
    toggles.resize(nets);
    highs.resize(nets);
    std::fprintf(file, "# samples %d high_samples %d\n", samples, high_samples);
    for (int net = 0; net < nets; net++)
        std::fprintf(file, "%d %llu %llu\n", net, (unsigned long long)toggles[net], (unsigned long long)highs[net]);
    std::fclose(file);
}
"""


# Verilator's trace of this bench with a gate-level lane stops in an
# internal error, so the toggles are counted here instead. Every net is
# sampled twice each half period of clk (at 8% and 32% of the period after
# its edges, around the ring clock's edges at 14%), and a toggle is a change
# between samples, so glitches are not counted. High time is sampled every
# other cycle, alternately in the high and the low phase of clk.
def counter_module(nets, scope, period):
    words = (len(nets) + 63) // 64
    lines = ["`timescale 1ns/1ps", "", "module power_gates;", "  power_window window ();", "",
             '  import "DPI-C" function void power_toggles(input int word, input longint unsigned bits);',
             '  import "DPI-C" function void power_highs(input int word, input longint unsigned bits);',
             '  import "DPI-C" function void power_write(input string path, input int nets, input int samples,',
             "    input int high_samples);", "",
             f"  wire [63:0] probe [{words}];", f"  logic [63:0] last [{words}];"]
    for word in range(words):
        bits = [verilog_reference(scope, net) for net in reversed(nets[word * 64:(word + 1) * 64])]
        bits = ["1'b0"] * (64 - len(bits)) + bits
        lines.append(f"  assign probe[{word}] = {{{', '.join(bits)}}};")
    lines += ["",
              "  real from_ns;", "  real to_ns;", "  string path;", "  int samples = 0;", "  int high_samples = 0;",
              "",
              "  task automatic sample(input bit high);",
              f"    for (int word = 0; word < {words}; word++) begin",
              "      if (probe[word] != last[word])",
              "        power_toggles(word, probe[word] ^ last[word]);",
              "      if (high && probe[word] != 0)",
              "        power_highs(word, probe[word]);",
              "      last[word] = probe[word];",
              "    end",
              "    samples++;",
              "    if (high)",
              "      high_samples++;",
              "  endtask", "",
              "  initial begin",
              '    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns) &&',
              '        $value$plusargs("power_counts=%s", path)) begin',
              f"      #(from_ns + {0.08 * period:.4f});",
              f"      for (int word = 0; word < {words}; word++)",
              "        last[word] = probe[word];",
              f"      while ($realtime + {0.5 * period:.4f} < to_ns) begin",
              f"        #{0.24 * period:.4f};",
              "        sample((samples % 8) == 0 || (samples % 8) == 6);",
              f"        #{0.26 * period:.4f};",
              "        sample(0);",
              "      end",
              "    end",
              "  end", "",
              "  final",
              "    if (path != \"\")",
              f"      power_write(path, {len(nets)}, samples, high_samples);",
              "endmodule", ""]
    return "\n".join(lines)


# a Verilator build of the bench, kept while its inputs are unchanged
def build_bench(top, files, options, design, out, threads, key):
    digest = hashlib.sha256(key.encode())
    for path in [Path(__file__)] + files:
        digest.update(path.read_bytes())
    stamp = out / "sim.sha256"
    binary = out / "sim" / "sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"simulation build: {binary} is up to date")
        return binary
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale",
               design["bench"].get("timescale", "1ns/1ps"), "--top-module", top, "-j", str(threads),
               "--Mdir", str(out / "sim"), "-o", "sim"] + options + [str(path) for path in files]
    status, seconds = run_logged(command, out / "sim_build.log")
    if status != 0 or not binary.is_file():
        fail(f"verilator build failed, see {out / 'sim_build.log'}")
    print(f"simulation build: {seconds:.0f} s")
    stamp.write_text(digest.hexdigest())
    return binary


# the bench reads its cases relative to the sources' root
def run_workload(binary, design, sources, window, out, output):
    workload = [run for run in design["bench"]["plusargs"] if "workload" in run]
    if not workload:
        fail("the bench has no workload run")
    command = [str(binary)] + workload[0].split() + [
        f"+period_ns={design['clocks'][0]['period_ns']}", f"+power_from_ns={window[0]}",
        f"+power_to_ns={window[1]}", output]
    status, seconds = run_logged(command, out / "sim.log", cwd=sources)
    log = (out / "sim.log").read_text()
    print(f"simulation: {seconds:.0f} s")
    if status != 0 or "POWER window closes" not in log or re.search(r"POWER FAIL|BENCH FAIL|%Error", log):
        fail(f"workload simulation did not cover the window, see {out / 'sim.log'}")


def bench_files(design, sources):
    return [need(sources / name, "source") for name in design["files"] + design["bench"]["files"]]


# the RTL bench, lane 0 traced inside the window
def simulate_rtl(design, sources, window, out, threads):
    files = [WRAPPER] + bench_files(design, sources)
    binary = build_bench("power_window", files, ["--trace-saif", "--trace-max-array", "65536",
                         "--trace-max-width", "4096"], design, out, threads, "rtl")
    saif = out / "lane.saif"
    saif.unlink(missing_ok=True)
    run_workload(binary, design, sources, window, out, f"+power_saif={saif}")
    if not saif.is_file():
        fail(f"the simulation wrote no {saif}")
    return saif


# the bench with the database's netlist in place of the lane instance
def simulate_gates(design, sources, window, db, out, threads, activity):
    netlist = out / "lane.v"
    netlist.unlink(missing_ok=True)
    script = out / "netlist.tcl"
    script.write_text(f"read_db {{{db.resolve()}}}\nwrite_verilog {{{netlist.resolve()}}}\n")
    status, _ = run_logged(["openroad", "-no_splash", "-no_init", "-exit", str(script)], out / "netlist.log")
    if status != 0 or not netlist.is_file():
        fail(f"no netlist written from {db}, see {out / 'netlist.log'}")
    text = netlist.read_text()

    top = design["top"]
    instance = design["bench"]["instance"].split(".")[-1]
    text, count = re.subn(rf"^module {top} \(", f"module {top}_gates (", text, flags=re.M)
    if count != 1:
        fail(f"{netlist} has no module {top}")
    gates = out / f"{top}_gates.v"
    gates.write_text(text)

    files = bench_files(design, sources)
    pattern = re.compile(rf"^(\s*){top}(\s+{instance}\s*\()", re.M)
    holders = [path for path in files if pattern.search(path.read_text())]
    if len(holders) != 1:
        fail(f"{len(holders)} sources instantiate {top} {instance}, not one")
    copy = out / holders[0].name
    copy.write_text(pattern.sub(rf"\1{top}_gates\2", holders[0].read_text()))
    files[files.index(holders[0])] = copy

    cells = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)))
    cell_models(cells, Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7", out / "cells.v")
    nets = netlist_nets(text)
    scope = "window.bench." + design["bench"]["instance"]
    (out / "power_gates.sv").write_text(counter_module(nets, scope, design["clocks"][0]["period_ns"]))
    (out / "power_counts.cpp").write_text(COUNTER_CPP)

    files = [out / "power_gates.sv", out / "power_counts.cpp", WRAPPER, gates, out / "cells.v"] + files
    binary = build_bench("power_gates", files, [], design, out, threads, "gates")
    counts = out / "counts.txt"
    counts.unlink(missing_ok=True)
    run_workload(binary, design, sources, window, out, f"+power_counts={counts}")
    if not counts.is_file():
        fail(f"the simulation wrote no {counts}")

    lines = counts.read_text().splitlines()
    header = lines[0].split()
    high_samples = int(header[4])
    window_ns = window[1] - window[0]
    if len(lines) - 1 != len(nets) or high_samples == 0:
        fail(f"{counts} has {len(lines) - 1} nets of {len(nets)}")
    with open(activity, "w") as output:
        output.write(f"# window_ns {window[0]} {window[1]} nets {len(nets)} samples {header[2]}\n")
        for net, line in zip(nets, lines[1:]):
            _, toggles, highs = line.split()
            output.write(f"{net.lstrip(chr(92))}\t{int(toggles) / window_ns:.9g}\t"
                         f"{int(highs) / high_samples:.6f}\n")
    clock = dict(zip(nets, lines[1:])).get("clk", "0 0").split()[1]
    print(f"activity: {len(nets)} nets of the netlist, clk toggled {clock} times in the window")
    return activity


# toggles and high time of every bit under the lane instance
def lane_activity(saif, instance, window, out):
    window_ps = (window[1] - window[0]) * 1000.0
    scope = ["power_window", "bench"] + instance.split(".")
    stack = []
    duration = None
    rows = []
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with open(saif) as text:
        for line in text:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = float(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET" or line == "(SAIFILE":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None and len(stack) >= len(scope):
                names = [name for name in stack if name is not None]
                if names[:len(scope)] != scope:
                    continue
                match = entry.match(line)
                if not match:
                    fail(f"{saif}: cannot read '{line[:80]}'")
                net, _, high, toggles = match.groups()
                name = ".".join(names[len(scope):] + [net.replace("\\", "")])
                rows.append((name, int(toggles), int(high)))

    # Verilator counts toggles and high time from $dumpvars, but books the
    # time before it as low, so the trace must end exactly at the window's end.
    if duration is None or abs(duration - window[1] * 1000.0) > 1.0:
        fail(f"{saif} ends at {duration} ps, not at the window's end {window[1] * 1000.0:.0f} ps")
    if not rows:
        fail(f"{saif} has no nets under {'/'.join(scope)}")
    clock = {name: toggles for name, toggles, _ in rows}.get("clk", 0)
    activity = out / "activity.tsv"
    with open(activity, "w") as text:
        text.write(f"# window_ns {window[0]} {window[1]} registers {len(rows)} clk_toggles {clock}\n")
        for name, toggles, high in rows:
            text.write(f"{name}\t{toggles / (window_ps / 1000.0):.9g}\t{min(high / window_ps, 1.0):.6f}\n")
    print(f"activity: {len(rows)} bits of {instance}, clk toggled {clock} times in the window")
    return activity


# cell power from OpenSTA, and the SRAMs at Liberty's figure plus power.macro_mw
# for each instance, as sign-off counts them
def assemble(out, macro_mw, args):
    groups = json.loads((out / "groups.json").read_text())
    found, total, held = (int(word) for word in (out / "annotation.txt").read_text().split())
    macros = (out / "macros.txt").read_text().split()
    for macro in set(macros):
        if macro not in macro_mw:
            fail(f"no macro_mw for {macro}")
    result = {"db": args.db, "spef": args.spef, "sdc": args.sdc, "corner": "TT",
              "parasitics": "extracted" if args.spef else "estimated from placement",
              "annotated": found, "annotation_points": total, "held_ports": held,
              "annotated_share": found / total}
    for group in GROUPS[:3]:
        result[f"{group}_power_mw"] = 1000.0 * groups[group.capitalize()]["total"]
    result["macro_liberty_mw"] = 1000.0 * groups["Macro"]["total"]
    result["macro_fixed_mw"] = sum(macro_mw[macro] for macro in macros)
    result["macro_power_mw"] = result["macro_liberty_mw"] + result["macro_fixed_mw"]
    for part in ["internal", "switching", "leakage"]:
        result[f"cell_{part}_power_mw"] = 1000.0 * sum(groups[group][part] for group in
                                                       ["Sequential", "Combinational", "Clock"])
    result["power_mw"] = sum(result[f"{group}_power_mw"] for group in GROUPS)
    (out / "power.json").write_text(json.dumps(result, indent=1) + "\n")
    return result


def read_header(path):
    with open(path) as text:
        return text.readline().split()


def compare(estimate, report_path):
    report = json.loads(need(report_path, "sign-off report").read_text())
    figures = report.get("figures", {})
    lines = []
    for group in GROUPS + ["total"]:
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
        signoff = figures[key]
        ratio = estimate[group] / signoff if signoff else float("nan")
        lines.append((group, estimate[group], signoff, ratio))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--config", default="signoff/qrd_lane.toml")
    parser.add_argument("--sdc", default="flow/constraints/qrd_lane_func.sdc")
    parser.add_argument("--sources", default=".", help="root of the RTL, bench and cases that were laid out")
    parser.add_argument("--out", default="build/estimate/lane")
    parser.add_argument("--sim-out", default="", help="folder of the simulation, shared between estimates")
    parser.add_argument("--from", dest="source", choices=["gates", "rtl"], default="gates",
                        help="simulate the database's netlist, or the RTL with activity propagated from registers")
    parser.add_argument("--activity", default="", help="an activity file of an earlier estimate, instead of a run")
    parser.add_argument("--min-share", type=float, default=0.95)
    parser.add_argument("--signoff", default="", help="a sign-off report.json to compare with")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power.json").unlink(missing_ok=True)
    db = need(args.db, "database")
    spef = need(args.spef, "SPEF") if args.spef else None
    sdc = need(args.sdc, "SDC")
    config = load_config(args.config)
    design = json.loads(need(Path(args.sources) / config["design"], "design description").read_text())

    power = config.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{args.config} gives no power window")
    window = (float(power["from_ns"]), float(power["to_ns"]))
    macro_mw = power.get("macro_mw", {})
    held = [name for inserted in config.get("inserted", []) for name in inserted.get("hold", {})]
    held += [name for inserted in config.get("inserted", []) for name in inserted.get("ports", [])]

    if args.activity:
        activity = need(args.activity, "activity file")
        header = read_header(activity)
        if header[:2] != ["#", "window_ns"] or tuple(float(word) for word in header[2:4]) != window:
            fail(f"{activity} is not of the window {window[0]} to {window[1]} ns")
    else:
        sim_out = (Path(args.sim_out) if args.sim_out else out / f"sim_{args.source}").resolve()
        sim_out.mkdir(parents=True, exist_ok=True)
        sources = Path(args.sources).resolve()
        if args.source == "gates":
            activity = simulate_gates(design, sources, window, db, sim_out, args.threads, out / "activity.tsv")
        else:
            saif = simulate_rtl(design, sources, window, sim_out, args.threads)
            activity = lane_activity(saif, design["bench"]["instance"], window, out)
    kind = read_header(activity)[4]

    env = dict(os.environ, ESTIMATE_DB=str(db), ESTIMATE_SPEF=str(spef or ""), ESTIMATE_SDC=str(sdc),
               ESTIMATE_ACTIVITY=str(activity), ESTIMATE_OUT=str(out), ESTIMATE_THREADS=str(args.threads),
               ESTIMATE_MIN_SHARE=str(args.min_share), ESTIMATE_HELD=" ".join(held), ESTIMATE_KIND=kind)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    status, seconds = run_logged(["openroad", "-no_splash", "-no_init", "-exit", str(SCRIPT)],
                                 out / "estimate.log", env=env)
    log = (out / "estimate.log").read_text()
    for line in log.splitlines():
        if line.startswith(("annotated", "FAIL", "power ")):
            print(line)
    print(f"openroad: {seconds:.0f} s")
    if status != 0 or "power estimate done" not in log:
        fail(f"openroad stopped, see {out / 'estimate.log'}")

    result = assemble(out, macro_mw, args)
    estimate = {group: result[f"{group}_power_mw"] for group in GROUPS}
    estimate["total"] = result["power_mw"]
    if args.signoff:
        rows = compare(estimate, args.signoff)
        result["signoff"] = {group: {"estimate_mw": mine, "signoff_mw": theirs, "ratio": ratio}
                             for group, mine, theirs, ratio in rows}
        (out / "power.json").write_text(json.dumps(result, indent=1) + "\n")
        print(f"{'group':<14}{'estimate mW':>12}{'sign-off mW':>12}{'ratio':>8}")
        for group, mine, theirs, ratio in rows:
            print(f"{group:<14}{mine:>12.3f}{theirs:>12.3f}{ratio:>8.3f}")
    points = "cell outputs" if kind == "nets" else "register and SRAM outputs"
    print(f"PASS power estimate {result['power_mw']:.3f} mW, activity on "
          f"{100 * result['annotated_share']:.1f}% of {result['annotation_points']} {points} and input ports")


if __name__ == "__main__":
    main()
