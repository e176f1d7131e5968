#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MARGIN = 64
JOBS = 4

SRAMS = ("fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x64")
PARTITIONS = ("qrd_lane", "qrd_staging")
DATABASES = {"placed": "7_place.odb", "final": "final.odb"}

# top scan bit to partition instance and partition scan bit
TOP_ROUTES = {2 * lane + bit: (f"u_lane{lane}", "qrd_lane", bit) for lane in range(4) for bit in (0, 1)}
TOP_ROUTES.update({8 + bit: ("u_staging", "qrd_staging", bit) for bit in (0, 1)})


class ChainError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    if result.returncode != 0:
        raise ChainError(f"{os.path.basename(command[0])} failed, see {os.path.relpath(log, ROOT)}")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# netlists

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
VECTOR = re.compile(r"^\s*wire\s+\[(\d+):(\d+)\]\s*([^;]+);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "endmodule")


class Module:
    def __init__(self, name, text, cells):
        self.name = name
        self.ports = []
        self.vectors = {}
        self.directions = {}
        for direction, high, low, names in PORT.findall(text):
            for port in names.split(","):
                port = clean(port)
                self.ports.append((direction, port, (int(high), int(low)) if high else None))
                if high:
                    self.vectors[port] = (int(high), int(low))
                for bit in bits_of(port, self.vectors.get(port)):
                    self.directions[bit] = direction
        self.instances = {}
        if cells:
            return
        for high, low, names in VECTOR.findall(text):
            for wire in names.split(","):
                self.vectors.setdefault(clean(wire), (int(high), int(low)))
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: connection for pin, connection in PIN.findall(match.group(3))}
            self.instances[clean(match.group(2))] = (match.group(1), pins)

    def inputs(self):
        return {bit for bit, direction in self.directions.items() if direction == "input"}


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_modules(path, cells=False):
    modules = {}
    for chunk in open(path).read().split("endmodule")[:-1]:
        header = re.search(r"^\s*module\s+(\S+?)\s*\(", chunk, re.M)
        if header:
            modules[header.group(1)] = Module(header.group(1), chunk[header.start():], cells)
    return modules


def resolve(module, library):
    # bus pins of partitions and SRAMs become one entry a bit, MSB first as written
    drivers = {}
    for name, (master, pins) in module.instances.items():
        if master not in library:
            continue
        definition = library[master]
        resolved = {}
        for pin, connection in pins.items():
            span = definition.vectors.get(pin)
            if connection.startswith("{"):
                nets = [clean(item) for item in connection[1:-1].split(",")]
            elif span and clean(connection) in module.vectors:
                nets = bits_of(clean(connection), module.vectors[clean(connection)])
            else:
                nets = [clean(connection)] if connection.strip() else []
            if not nets:
                continue
            pin_bits = bits_of(pin, span)
            if len(nets) != len(pin_bits):
                raise ChainError(f"{name}.{pin} has {len(nets)} nets for {len(pin_bits)} bits")
            for bit, net in zip(pin_bits, nets):
                resolved[bit] = net
                if definition.directions.get(bit) == "output":
                    drivers[net] = (name, bit)
        module.instances[name] = (master, resolved)
    module.drivers = drivers


def write_netlist(level, database, netlist, work):
    if not os.path.exists(database):
        raise ChainError(f"{os.path.relpath(database, ROOT)} is missing")
    run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "2", os.path.join(HERE, "netlist.tcl")],
        os.path.join(work, f"{level}.netlist.log"), env=dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist))


def write_simulation_netlist(source, target):
    # fillers and tap cells have no pins and would only slow Verilator down
    text = open(source).read()
    text = re.sub(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\(\s*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def read_report(path):
    chains = []
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)", line)
        if match:
            chains.append((int(match.group(1)), match.group(2), int(match.group(3)),
                           clean(match.group(4)), clean(match.group(5))))
    return chains


# cell models

def build_models(work):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")
    script = os.path.join(work, "models.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func -overwrite {library}\n")
        handle.write(f"write_verilog -noattr {work}/cells.v\n")
        handle.write("design -reset\n")
        for sram in SRAMS:
            handle.write(f"read_liberty -lib {PLATFORM}/lib/NLDM/{sram}.lib\n")
        handle.write(f"write_verilog -noattr -blackboxes {work}/stubs.v\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "models.log"))


def write_extra_models(work, masters, library):
    # read_liberty leaves out the clock gates, whose function is a state table
    library = dict(library)
    extra = []
    for master in sorted(masters - set(library)):
        if master.startswith("ICG"):
            extra.append(f"module {master}(CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n"
                         "  output GCLK;\n  reg enable;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n"
                         "      enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n")
        else:
            raise ChainError(f"no model for {master}")
    path = os.path.join(work, "extra.v")
    with open(path, "w") as handle:
        handle.write("// generated by tests/scan/scan_sim.py\n" + "\n".join(extra))
    library.update(read_modules(path, cells=True))
    return library


def classify(path):
    kinds = {}
    for chunk in open(path).read().split("endmodule")[:-1]:
        header = re.search(r"^module\s+(\S+?)\s*\(", chunk, re.M)
        if not header:
            continue
        inputs = re.findall(r"^\s*input\s+(\w+);", chunk, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+);", chunk, re.M)
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        body = "\n".join(re.findall(r"^\s*assign\s+(.*);", chunk, re.M))
        if re.search(r"[&|^?]", body):
            continue
        if re.fullmatch(rf"{outputs[0]} = {inputs[0]}", body):
            kinds[header.group(1)] = ("buffer", inputs[0])
        elif body.count("~") == 1 and f"~{inputs[0]}" in body:
            kinds[header.group(1)] = ("inverter", inputs[0])
    return kinds


# tracing

class Design:
    def __init__(self, modules, top, kinds):
        self.modules = modules
        self.top = top
        self.kinds = kinds
        self.inputs = {name: module.inputs() for name, module in modules.items()}

    def module(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return self.modules[name]

    def driver(self, path, net):
        # one step back from a net: a port of the top, a port crossing or a cell output
        module = self.module(path)
        if net in self.inputs[module.name]:
            if not path:
                return ("port", path, net)
            parent = self.module(path[:-1])
            pins = parent.instances[path[-1]][1]
            if net not in pins:
                raise ChainError(f"{'/'.join(path)}/{net} is unconnected")
            return ("up", path[:-1], pins[net], net)
        if net not in module.drivers:
            raise ChainError(f"net {'/'.join(path + (net,))} has no driver")
        instance, pin = module.drivers[net]
        master = module.instances[instance][0]
        if master in self.modules:
            return ("down", path + (instance,), pin)
        return ("cell", path, instance, master, pin)


def full_name(path, instance):
    return "/".join(path + (instance,))


def trace_clock(design, path, net):
    inversions = 0
    for _ in range(1000):
        step = design.driver(path, net)
        if step[0] == "port":
            return net, inversions
        if step[0] == "up":
            path, net = step[1], step[2]
            continue
        if step[0] == "down":
            raise ChainError(f"clock comes out of {'/'.join(step[1])}")
        _, path, instance, master, pin = step
        pins = design.module(path).instances[instance][1]
        kind = design.kinds.get(master)
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif kind:
            inversions += kind[0] == "inverter"
            net = pins[kind[1]]
        else:
            raise ChainError(f"clock passes through {master} {full_name(path, instance)}")
    raise ChainError("clock path does not end")


def trace_chain(design, bit, clock):
    # walk back from scan_out to the first input port of the top
    path, net = (), f"scan_out[{bit}]"
    flops = []
    segments = []
    mismatches = []
    misclocked = []
    inversions = 0
    seen = set()
    while True:
        if (path, net) in seen:
            raise ChainError(f"loop at {'/'.join(path + (net,))}")
        seen.add((path, net))
        step = design.driver(path, net)
        if step[0] == "port":
            break
        if step[0] == "down":
            path, net = step[1], step[2]
            segments.append([path, net, None])
            continue
        if step[0] == "up":
            if not segments or segments[-1][0] != path:
                raise ChainError(f"chain enters {'/'.join(path)} at {step[3]} from outside a segment")
            segments[-1][2] = step[3]
            path, net = step[1], step[2]
            continue
        _, path, instance, master, pin = step
        pins = design.module(path).instances[instance][1]
        kind = design.kinds.get(master)
        if master.startswith("SDFH"):
            flops.append((path, instance))
            inversions += 1
            root, clock_inversions = trace_clock(design, path, pins["CLK"])
            if root != clock or clock_inversions % 2:
                misclocked.append(f"{full_name(path, instance)} is clocked from "
                                  f"{'inverted ' if clock_inversions % 2 else ''}{root}")
            net = pins["SI"]
        elif kind:
            inversions += kind[0] == "inverter"
            net = pins[kind[1]]
        else:
            raise ChainError(f"{master} {full_name(path, instance)} sits in the chain")
    if net != f"scan_in[{bit}]":
        mismatches.append(f"chain starts at {net}")
    if misclocked:
        mismatches.append(misclocked[-1] + (f" and {len(misclocked) - 1} more" if len(misclocked) > 1 else ""))
    flops.reverse()
    return flops, inversions % 2, segments, mismatches


# simulation

def write_wrapper(work, module, width):
    lines = ["// generated by tests/scan/scan_sim.py",
             "module scan_dut(clk, ring_clk, scan_in, scan_out);",
             "  input clk;", "  input ring_clk;",
             f"  input [{width - 1}:0] scan_in;", f"  output [{width - 1}:0] scan_out;",
             f"  {module.name} dut ("]
    connections = []
    for direction, name, _ in module.ports:
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name == "scan_en" or name.endswith("rst_n"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(os.path.join(work, "scan_dut.v"), "w") as handle:
        handle.write("\n".join(lines))


class Run:
    def __init__(self, arguments):
        self.stage = arguments.stage
        self.base = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", arguments.stage))
        self.databases = self.pairs(arguments.database, arguments.levels, "--database")
        self.netlists = self.pairs(arguments.netlist, arguments.levels, "--netlist")
        self.reports = self.pairs(arguments.report, arguments.levels, "--report")
        self.length_offset = arguments.length_offset
        self.cache = {}
        self.library = None
        self.kinds = None

    @staticmethod
    def pairs(values, levels, option):
        result = {}
        for value in values or []:
            level, separator, path = value.rpartition("=")
            if not separator:
                if len(levels) != 1:
                    sys.exit(f"{option} needs LEVEL=FILE with more than one level")
                level = levels[0]
            result[level] = os.path.abspath(path)
        return result

    def report(self, level):
        path = self.reports.get(level, os.path.join(ROOT, f"build/{level}/pnr/reports/scan.rpt"))
        if not os.path.exists(path):
            raise ChainError(f"{os.path.relpath(path, ROOT)} is missing")
        chains = read_report(path)
        if not chains:
            raise ChainError(f"no chains in {os.path.relpath(path, ROOT)}")
        return chains

    def models(self):
        if self.library is None:
            work = os.path.join(self.base, "models")
            os.makedirs(work, exist_ok=True)
            build_models(work)
            self.library = read_modules(os.path.join(work, "cells.v"), cells=True)
            self.library.update(read_modules(os.path.join(work, "stubs.v"), cells=True))
            self.kinds = classify(os.path.join(work, "cells.v"))
            self.model_files = [os.path.join(work, "cells.v"), os.path.join(work, "stubs.v")]
        return self.library

    def netlist(self, level):
        # the netlist of one level, written from its database unless given
        if level in self.cache:
            return self.cache[level]
        work = os.path.join(self.base, level)
        os.makedirs(work, exist_ok=True)
        start = time.time()
        if level in self.netlists:
            source = self.netlists[level]
            if not os.path.exists(source):
                raise ChainError(f"{os.path.relpath(source, ROOT)} is missing")
        else:
            database = self.databases.get(level, os.path.join(ROOT, f"build/{level}/pnr/{DATABASES[self.stage]}"))
            source = os.path.join(work, f"{level}.v")
            write_netlist(level, database, source, work)
        simulation = os.path.join(work, f"{level}.sim.v")
        write_simulation_netlist(source, simulation)
        modules = read_modules(simulation)
        if level not in modules:
            raise ChainError(f"{os.path.relpath(source, ROOT)} has no module {level}")
        self.cache[level] = (modules[level], simulation, time.time() - start)
        return self.cache[level]

    def level(self, level):
        work = os.path.join(self.base, level)
        os.makedirs(work, exist_ok=True)
        timing = {}
        results = {}
        expected = {}
        coverage = None

        # expected chains: the level's own, then those through the partitions
        try:
            own = self.report(level)
        except ChainError as error:
            return [(f"{level:<12} FAIL  {error}", False)]
        for bit, clock, length, first, last in own:
            expected[bit] = (clock, length, first, last, None)
        if level == "qrd_top":
            for bit, (instance, partition, partition_bit) in TOP_ROUTES.items():
                try:
                    entry = [chain for chain in self.report(partition) if chain[0] == partition_bit]
                    if not entry:
                        raise ChainError(f"{partition} scan.rpt has no chain {partition_bit}")
                    _, clock, length, first, last = entry[0]
                    expected[bit] = (clock, length, first, last, (instance, partition, partition_bit))
                except ChainError as error:
                    expected[bit] = ("?", 0, None, None, (instance, partition, partition_bit))
                    results[bit] = (False, str(error))

        setup = {}
        try:
            self.models()
            module, simulation, seconds = self.netlist(level)
            timing["netlist"] = seconds
            modules = {level: module}
            sources = [simulation]
            if level == "qrd_top":
                for partition in PARTITIONS:
                    partition_module, partition_simulation, seconds = self.netlist(partition)
                    timing[f"{partition} netlist"] = seconds
                    modules[partition] = partition_module
                    sources.insert(0, partition_simulation)

            start = time.time()
            masters = set()
            for definition in modules.values():
                masters |= {master for master, _ in definition.instances.values()} - set(modules)
            library = write_extra_models(work, masters, self.library)
            linked = dict(library)
            linked.update(modules)
            for definition in modules.values():
                if not hasattr(definition, "drivers"):
                    resolve(definition, linked)
            design = Design(modules, level, self.kinds)

            on_chains = set()
            for bit, (clock, length, first, last, route) in sorted(expected.items()):
                if bit in results:
                    continue
                try:
                    flops, invert, segments, mismatches = trace_chain(design, bit, clock)
                    names = [full_name(*flop) for flop in flops]
                    on_chains |= {flop[1] for flop in flops if not flop[0]}
                    if route is None:
                        if segments:
                            mismatches.append(f"chain passes through {'/'.join(segments[0][0])}")
                        if len(flops) != length:
                            mismatches.append(f"netlist has {len(flops)} flops, scan.rpt {length}")
                        elif (names[0], names[-1]) != (first, last):
                            mismatches.append(f"ends {names[0]} .. {names[-1]} differ from scan.rpt")
                        shifts = length
                    else:
                        instance, partition, partition_bit = route
                        inside = [name for name in names if name.startswith(instance + "/")]
                        found = [("/".join(path), out, into) for path, out, into in segments]
                        if found != [(instance, f"scan_out[{partition_bit}]", f"scan_in[{partition_bit}]")]:
                            passed = ", ".join(f"{path} {out} .. {into}" for path, out, into in found)
                            mismatches.append(f"passes {passed or 'no partition'}, expected {instance} chain {partition_bit}")
                        if len(inside) != length:
                            mismatches.append(f"{instance} has {len(inside)} flops, its scan.rpt {length}")
                        elif (inside[0], inside[-1]) != (f"{instance}/{first}", f"{instance}/{last}"):
                            mismatches.append(f"ends {inside[0]} .. {inside[-1]} differ from {partition} scan.rpt")
                        shifts = length + len(flops) - len(inside)
                        expected[bit] = (clock, shifts, first, last, route)
                    setup[bit] = (shifts + self.length_offset, invert, 1 if clock == "ring_clk" else 0)
                    if mismatches:
                        results[bit] = (False, "; ".join(mismatches))
                except ChainError as error:
                    results[bit] = (False, str(error))

            local = {name for name, (master, _) in module.instances.items() if master.startswith("SDFH")}
            missing = local - on_chains
            coverage = (not missing, f"{len(local)} scan flops, {len(missing)} on no chain"
                        + (f" (first {sorted(missing)[0]})" if missing else ""))
            timing["trace"] = time.time() - start

            start = time.time()
            width = max(expected) + 1
            write_wrapper(work, module, width)
            with open(os.path.join(work, "chains.hex"), "w") as handle:
                for bit in range(width):
                    handle.write("%08x %08x %08x\n" % setup.get(bit, (0, 0, 0)))
            sources = self.model_files + [os.path.join(work, "extra.v")] + sources
            sources += [os.path.join(work, "scan_dut.v"), os.path.join(HERE, "scan_tb.v")]

            verilator = ["verilator", "--timing", "-j", str(JOBS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "--timescale", "1ns/1ps", "--top-module", "scan_tb", f"-GWIDTH={width}",
                         f"-GMARGIN={MARGIN}", f"-GSETUP=\"{work}/chains.hex\"", "-Mdir", os.path.join(work, "obj"),
                         "-o", "scan_tb"]
            optimization = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
            log = os.path.join(work, "verilator.log")
            blocks = [partition for partition in PARTITIONS if partition in modules and partition != level]
            if not blocks:
                run(verilator + ["--binary", "-MAKEFLAGS", " ".join(optimization)] + sources, log)
            else:
                # build each partition as a hierarchical block, because a flattened top
                # spends several times as long in Verilator for the same result
                with open(os.path.join(work, "blocks.vlt"), "w") as handle:
                    handle.write("`verilator_config\n")
                    for partition in blocks:
                        handle.write(f"hier_block -module \"{partition}\"\n")
                run(verilator + ["--cc", "--exe", "--main", "--hierarchical", os.path.join(work, "blocks.vlt")] + sources,
                    log)

                # The generated makefile verilates a block once for each of its two targets when
                # make runs in parallel, and the two runs race, so the blocks are verilated first.
                make = ["make", "-C", os.path.join(work, "obj"), "-f", "Vscan_tb_hier.mk", f"-j{JOBS}"] + optimization
                run(make + [f"V{partition}/V{partition}.mk" for partition in blocks], os.path.join(work, "blocks.log"))
                run(make + ["hier_build"], os.path.join(work, "make.log"))
            timing["build"] = time.time() - start

            start = time.time()
            log = os.path.join(work, "sim.log")
            run([os.path.join(work, "obj", "scan_tb")], log)
            timing["simulation"] = time.time() - start
            for line in open(log):
                match = re.match(r"result (\d+) compared (\d+) errors (\d+) first (\d+)", line)
                if not match:
                    continue
                bit, compared, errors, first = map(int, match.groups())
                if bit not in setup:
                    continue
                if errors:
                    detail = f"{errors} of {compared} bits wrong, first at pattern bit {first}"
                elif compared != setup[bit][0] + MARGIN:
                    detail = f"compared {compared} bits"
                else:
                    detail = None
                if bit in results:
                    results[bit] = (False, results[bit][1] + "; simulation " + (detail or "passes"))
                elif detail:
                    results[bit] = (False, detail)
                else:
                    results[bit] = (True, f"{compared} bits returned after {setup[bit][0]} shifts")
        except ChainError as error:
            for bit in expected:
                if bit in results and not results[bit][0]:
                    results[bit] = (False, f"{results[bit][1]}; {error}")
                else:
                    results[bit] = (False, str(error))
            if coverage is None:
                coverage = (False, str(error))

        lines = []
        for bit, (clock, length, _, _, route) in sorted(expected.items()):
            passed, detail = results.get(bit) or (False, "no result from simulation")
            via = f"{route[0]}.{route[2]}" if route else "own"
            lines.append((f"{level:<12} chain {bit:2d} {clock:<9} {via:<12} {length:6d} flops  "
                          f"{'pass' if passed else 'FAIL'}  {detail}", passed))
        lines.append((f"{level:<12} coverage  {'pass' if coverage[0] else 'FAIL'}  {coverage[1]}", coverage[0]))
        if timing:
            print(f"{level}: " + ", ".join(f"{stage} {seconds:.0f} s" for stage, seconds in timing.items()),
                  file=sys.stderr)
        return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", choices=sorted(DATABASES), default="final",
                        help="database the netlists are written from, final.odb by default")
    parser.add_argument("--database", action="append", metavar="[LEVEL=]FILE", help="use this database for a level")
    parser.add_argument("--netlist", action="append", metavar="[LEVEL=]FILE", help="use this netlist for a level")
    parser.add_argument("--report", action="append", metavar="[LEVEL=]FILE", help="use this scan.rpt for a level")
    parser.add_argument("--work", help="build folder, build/scan/STAGE by default")
    parser.add_argument("--length-offset", type=int, default=0, help="add to every expected length")
    arguments = parser.parse_args()

    session = Run(arguments)
    passed = failed = 0
    for level in arguments.levels:
        for line, result in session.level(level):
            print(line, flush=True)
            passed += bool(result)
            failed += not result
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
