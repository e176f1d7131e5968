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

SRAMS = ("fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x64")
PARTITIONS = ("qrd_lane", "qrd_staging")
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}


class ChainError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    if result.returncode != 0:
        raise ChainError(f"{command[0]} failed, see {os.path.relpath(log, ROOT)}")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# netlist

def read_netlist(path):
    text = open(path).read()
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M)
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*)\)", match.group(3)):
            pins[pin] = clean(net)
        instances[clean(match.group(2))] = (match.group(1), pins)
    return ports, instances


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
    return drivers


def trace_clock(net, instances, drivers, ports):
    inversions = 0
    while net not in ports:
        if net not in drivers:
            raise ChainError(f"clock net {net} has no driver")
        name, master, pin = drivers[net]
        if master.startswith("INV"):
            inversions += 1
        elif not master.startswith(("BUF", "ICG")):
            raise ChainError(f"clock passes through {master} {name}")
        net = instances[name][1]["CLK" if master.startswith("ICG") else "A"]
    return net, inversions


def trace_chain(bit, clock, instances, drivers, ports):
    net = f"scan_out[{bit}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{bit}]":
        if net in seen:
            raise ChainError(f"loop at {net}")
        seen.add(net)
        if net not in drivers:
            raise ChainError(f"net {net} has no driver")
        name, master, pin = drivers[net]
        pins = instances[name][1]
        if master.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            root, clock_inversions = trace_clock(pins["CLK"], instances, drivers, ports)
            if root != clock or clock_inversions % 2:
                raise ChainError(f"{name} is clocked from {'inverted ' if clock_inversions % 2 else ''}{root}")
            net = pins["SI"]
        elif master.startswith("BUF"):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            raise ChainError(f"{master} {name} sits in the chain")
    flops.reverse()
    return flops, inversions % 2


def read_report(path):
    chains = []
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)", line)
        if match:
            chains.append((int(match.group(1)), match.group(2), int(match.group(3)),
                           clean(match.group(4)), clean(match.group(5))))
    return chains


# cell models

def build_models(work, level, masters):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")
    stubs = [f"{PLATFORM}/lib/NLDM/{sram}.lib" for sram in SRAMS]
    if level == "qrd_top":
        stubs += [os.path.join(ROOT, f"build/{partition}/pnr/{partition}.lib") for partition in PARTITIONS]
    script = os.path.join(work, "models.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func -overwrite {library}\n")
        handle.write(f"write_verilog -noattr {work}/cells.v\n")
        handle.write("design -reset\n")
        for library in stubs:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"write_verilog -noattr -blackboxes {work}/stubs.v\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "models.log"))

    # read_liberty leaves out the clock gates (statetable) and the tap cells (no pins)
    defined = set()
    for name in ("cells.v", "stubs.v"):
        defined |= set(re.findall(r"^module (\S+?)\s*\(", open(os.path.join(work, name)).read(), re.M))
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(f"module {master}(CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n"
                         "  output GCLK;\n  reg enable;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n"
                         "      enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n")
        elif master.startswith("TAPCELL"):
            extra.append(f"module {master}();\nendmodule\n")
        else:
            raise ChainError(f"no model for {master}")
    with open(os.path.join(work, "extra.v"), "w") as handle:
        handle.write("// generated by tests/scan/scan_sim.py\n" + "\n".join(extra))


def write_wrapper(work, level, ports, width):
    lines = ["// generated by tests/scan/scan_sim.py",
             "module scan_dut(clk, ring_clk, scan_in, scan_out);",
             "  input clk;", "  input ring_clk;",
             f"  input [{width - 1}:0] scan_in;", f"  output [{width - 1}:0] scan_out;",
             f"  {level} dut ("]
    connections = []
    for direction, _, name in ports:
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


def simulate_level(level, work, netlist_override=None, length_offset=0):
    os.makedirs(work, exist_ok=True)
    database = os.path.join(ROOT, f"build/{level}/pnr/7_place.odb")
    report = os.path.join(ROOT, f"build/{level}/pnr/reports/scan.rpt")
    chains = read_report(report) if os.path.exists(report) else []
    if not chains:
        return [(None, "no chains in scan.rpt", False)]
    results = {bit: None for bit, *_ in chains}
    timing = {}

    try:
        start = time.time()
        netlist = os.path.join(work, f"{level}.v")
        if netlist_override:
            netlist = os.path.abspath(netlist_override)
        else:
            if not os.path.exists(database):
                raise ChainError(f"{os.path.relpath(database, ROOT)} is missing")
            run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "2", os.path.join(HERE, "netlist.tcl")],
                os.path.join(work, "netlist.log"), env=dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist))
        ports, instances = read_netlist(netlist)
        port_bits = set()
        for direction, bus, name in ports:
            if bus:
                high, low = map(int, bus.strip()[1:-1].split(":"))
                port_bits |= {f"{name}[{index}]" for index in range(low, high + 1)}
            else:
                port_bits.add(name)
        drivers = drivers_of(instances)
        timing["netlist"] = time.time() - start

        setup = {}
        for bit, clock, length, first, last in chains:
            try:
                flops, invert = trace_chain(bit, clock, instances, drivers, port_bits)
                if len(flops) != length:
                    raise ChainError(f"netlist has {len(flops)} flops, scan.rpt {length}")
                if (flops[0], flops[-1]) != (first, last):
                    raise ChainError(f"ends {flops[0]} .. {flops[-1]} differ from scan.rpt")
                setup[bit] = (length + length_offset, invert, 1 if clock == "ring_clk" else 0)
            except ChainError as error:
                results[bit] = (False, str(error))

        start = time.time()
        masters = {master for master, _ in instances.values()}
        build_models(work, level, masters)
        width = max(bit for bit, *_ in chains) + 1
        write_wrapper(work, level, ports, width)
        with open(os.path.join(work, "chains.hex"), "w") as handle:
            for bit in range(width):
                handle.write("%08x %08x %08x\n" % setup.get(bit, (0, 0, 0)))
        sources = [os.path.join(work, name) for name in ("cells.v", "stubs.v", "extra.v")]
        sources += [netlist, os.path.join(work, "scan_dut.v"), os.path.join(HERE, "scan_tb.v")]
        run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "scan_tb", f"-GWIDTH={width}", f"-GMARGIN={MARGIN}",
             f"-GSETUP=\"{work}/chains.hex\"", "-Mdir", os.path.join(work, "obj"),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_tb"] + sources,
            os.path.join(work, "verilator.log"))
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
            if bit not in setup or results[bit] is not None:
                continue
            if errors:
                results[bit] = (False, f"{errors} of {compared} bits wrong, first at pattern bit {first}")
            elif compared != setup[bit][0] + MARGIN:
                results[bit] = (False, f"compared {compared} bits")
            else:
                results[bit] = (True, f"{compared} bits returned after {setup[bit][0]} shifts")
    except ChainError as error:
        for bit in results:
            if results[bit] is None:
                results[bit] = (False, str(error))

    lines = []
    for bit, clock, length, *_ in chains:
        passed, detail = results[bit] or (False, "no result from simulation")
        lines.append((bit, f"{level:<12} chain {bit:2d} {clock:<9} {length:6d} flops  "
                           f"{'pass' if passed else 'FAIL'}  {detail}", passed))
    print(f"{level}: " + ", ".join(f"{stage} {seconds:.0f} s" for stage, seconds in timing.items()), file=sys.stderr)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--netlist", help="use this netlist in place of one written from the placed database")
    parser.add_argument("--work", help="build folder, build/scan/LEVEL by default")
    parser.add_argument("--length-offset", type=int, default=0, help="add to every expected length")
    arguments = parser.parse_args()

    passed = failed = 0
    for level in arguments.levels:
        work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", level))
        for bit, line, result in simulate_level(level, work, arguments.netlist, arguments.length_offset):
            print(line if bit is not None else f"{level:<12} FAIL  {line}")
            passed += bool(result)
            failed += not result
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
