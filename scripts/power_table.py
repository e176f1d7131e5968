import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque

GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]

TOLERANCE = 0.005

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")

# ASAP7 output pins, and the SRAM models' *_out buses
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|clkchain|delaybuf)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|place|max_cap|max_length|wire|fanout|load_slew|gate_clone|buffer)\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SYNTH_NAME = re.compile(r"^_\d+_$")

# registers that take a product, whole or as Booth carry-save rows
PRODUCT_REGISTER = re.compile(r"\.(ka|sb)_(re|im)_\d+$|\.s\d+_square_\w+$|\.s\d+_[a-z_]+_(sum|carry|cin)$")


def fail(message):
    sys.exit(f"FAIL power table: {message}")


def figures_of(report, path):
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [group for group in GROUPS if not isinstance(figures.get(group), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {group: float(figures[group]) for group in GROUPS}


def macro_adders(path):
    # includes are named from the project root, the folder above signoff/
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    adders = {}
    pending = [path]
    while pending:
        name = pending.pop()
        try:
            config = tomllib.load(open(name, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(error)
        adders.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        pending.extend(os.path.join(root, name) for name in ([include] if isinstance(include, str) else include))
    return adders


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    if not lines:
        fail(f"{path} is empty")

    header = lines[0].lstrip("#").split("\t")
    columns = {name.strip().lower(): index for index, name in enumerate(header)}

    def column(*names):
        for name in names:
            if name in columns:
                return columns[name]
        fail(f"{path} has no column {' or '.join(names)} (header: {lines[0]})")

    name_column = column("instance", "name", "inst")
    master_column = column("cell", "master", "ref", "lib_cell")
    total_column = column("total_w", "total_mw")
    scale = 1000.0 if header[total_column].strip().lower() == "total_w" else 1.0

    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line}")
        try:
            total = float(fields[total_column])
        except ValueError:
            fail(f"{path} line {number} has no number in column {header[total_column]}: {line}")
        name = fields[name_column].lstrip("\\")
        if name in instances:
            fail(f"{path} line {number} repeats instance {name}")
        instances[name] = (fields[master_column], total * scale)
    return instances


# nets of one connection, up to its closing bracket
def bits(tokens, start):
    nets = []
    index = start
    while index < len(tokens):
        kind, text = tokens[index]
        if text in ("{", ","):
            index += 1
            continue
        if text in (")", "}"):
            break
        if kind == "constant":
            nets.append(None)
            index += 1
            continue
        if kind in ("name", "escaped"):
            name = text
            index += 1
            if kind == "name" and index < len(tokens) and tokens[index][1] == "[":
                selector = []
                index += 1
                while tokens[index][1] != "]":
                    selector.append(tokens[index][1])
                    index += 1
                index += 1
                if ":" in selector:
                    high, low = int(selector[0]), int(selector[2])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    continue
                name = f"{name}[{selector[0]}]"
            nets.append(name)
            continue
        raise ValueError(f"unexpected {text!r}")
    return nets, index


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)

    statements = [[]]
    for match in TOKEN.finditer(text):
        escaped, name, constant, symbol = match.groups()
        if escaped is not None:
            token = ("escaped", escaped)
        elif name is not None:
            token = ("name", name)
        elif constant is not None:
            token = ("constant", constant)
        else:
            token = ("symbol", symbol)
        if token == ("name", "endmodule"):
            statements.append([])
        elif token == ("symbol", ";"):
            statements.append([])
        else:
            statements[-1].append(token)

    modules = []
    ports = {}
    instances = {}
    aliases = []
    for tokens in statements:
        if not tokens:
            continue
        keyword = tokens[0][1]
        if keyword == "module":
            modules.append(tokens[1][1])
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            index = 1
            width = None
            if tokens[index][1] == "[":
                width = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index += 5
            for kind, name in tokens[index:]:
                if name == ",":
                    continue
                if width is None:
                    ports[name] = keyword
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
            continue
        if keyword == "assign":
            equals = [index for index, token in enumerate(tokens) if token[1] == "="]
            left, _ = bits(tokens, 1)
            right, _ = bits(tokens, equals[0] + 1)
            aliases.extend(zip(left, right))
            continue
        if len(tokens) < 3 or tokens[2][1] != "(":
            fail(f"{path}: unread statement {' '.join(token[1] for token in tokens[:8])}")
        master, name = keyword, tokens[1][1]
        pins = {}
        index = 3
        try:
            while index < len(tokens):
                if tokens[index][1] == ".":
                    pin = tokens[index + 1][1]
                    nets, index = bits(tokens, index + 3)
                    pins[pin] = nets
                index += 1
        except (ValueError, IndexError):
            fail(f"{path}: unread connections of instance {name}")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)

    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat netlist")
    return modules[0], ports, instances, aliases


def cell_type(master):
    return STANDARD_CELL.sub("", master)


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    unit = []
    for part in parts:
        if not re.fullmatch(r"u_\w+", part) or len(unit) == depth:
            break
        unit.append(part)
    return ".".join(unit) if unit else "top level"


def register_of(name):
    return re.sub(r"(\[\d+\])*(\$_.*)?$", "", name)


def classify(ports, cells, aliases, depth):
    # nets of an assign are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    driver.setdefault(net, (name, pin))
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver.setdefault(root(port), (None, port))

    kind = {}
    for name, (master, _) in cells.items():
        base = cell_type(master)
        if not STANDARD_CELL.search(master):
            kind[name] = "macro"
        elif PHYSICAL.match(base):
            kind[name] = "physical"
        elif SEQUENTIAL.match(base):
            kind[name] = "flop"
        elif base.startswith("ICG"):
            kind[name] = "gate"
        else:
            kind[name] = "logic"

    # clock network, back from every clock pin through buffers, inverters and gates
    clock_cells = set()
    queue = deque()
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in CLOCK_PINS:
                queue.extend(root(net) for net in nets if net is not None)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source, _ = driver.get(net, (None, None))
        if source is None:
            continue
        base = cell_type(cells[source][0])
        if kind[source] == "gate" or (kind[source] == "logic" and (BUFFER.match(base) or INVERTER.match(base))):
            clock_cells.add(source)
            for pin, nets in cells[source][1].items():
                if pin in ("A", "CLK"):
                    queue.extend(root(net) for net in nets if net is not None)

    # gates take the unit of most of the registers that they clock
    gate_unit = {}
    for name in cells:
        if kind[name] != "gate":
            continue
        reached = Counter()
        queue = deque(root(net) for net in cells[name][1].get("GCLK", []) if net is not None)
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if kind[load] == "flop":
                    reached[unit_of(load, depth)] += 1
                elif load in clock_cells and kind[load] == "logic":
                    for output_pin, nets in cells[load][1].items():
                        if output_pin in OUTPUT_PINS:
                            queue.extend(root(net) for net in nets if net is not None)
        gate_unit[name] = reached.most_common(1)[0][0] if reached else "top level"

    # data cells take the unit of the register that they reach first, back from every endpoint
    label = {}
    queue = deque()
    for name, (master, pins) in cells.items():
        if kind[name] == "flop":
            endpoint = (unit_of(name, depth), register_of(name))
        elif kind[name] == "gate":
            endpoint = (gate_unit[name], None)
        elif kind[name] == "macro":
            endpoint = (unit_of(name, depth), None)
        else:
            continue
        for pin, nets in pins.items():
            if pin in CLOCK_PINS or pin in OUTPUT_PINS or pin.endswith("_out"):
                continue
            queue.extend((root(net), endpoint) for net in nets if net is not None)
    for port, direction in ports.items():
        if direction == "output":
            queue.append((root(port), ("output ports", None)))
    seen = set()
    while queue:
        net, endpoint = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source, _ = driver.get(net, (None, None))
        if source is None or kind[source] != "logic" or source in clock_cells or source in label:
            continue
        label[source] = endpoint
        for pin, nets in cells[source][1].items():
            if pin not in OUTPUT_PINS:
                queue.extend((root(net), endpoint) for net in nets if net is not None)

    classes = {}
    how = Counter()
    for name, (master, pins) in cells.items():
        base = cell_type(master)
        if kind[name] == "macro":
            classes[name] = ("SRAM macros", None)
        elif kind[name] == "physical":
            classes[name] = ("fill, tap and tie cells", None)
        elif kind[name] == "flop":
            classes[name] = ("flops", unit_of(name, depth))
        elif kind[name] == "gate":
            classes[name] = ("clock gates", None)
        elif CLOCK_NAME.match(name) or name in clock_cells:
            how["clock by name" if CLOCK_NAME.match(name) else "clock by connectivity"] += 1
            if CLOCK_NAME.match(name) and name in clock_cells:
                how["clock by both"] += 1
            classes[name] = ("clock buffers", None)
        elif INVERTER.match(base) and qn_input(pins, driver, kind, root):
            classes[name] = ("QN inverters", None)
        elif HOLD_NAME.match(name):
            classes[name] = ("hold buffers", None)
        elif REPAIR_NAME.match(name):
            classes[name] = ("repair buffers", None)
        elif PORT_NAME.match(name):
            classes[name] = ("port buffers", None)
        elif SYNTH_NAME.match(name):
            classes[name] = ("logic", label[name][0] if name in label else None)
        else:
            classes[name] = ("unclassified", None)
    return classes, label, how


def qn_input(pins, driver, kind, root):
    for net in pins.get("A", []):
        if net is None:
            continue
        source, pin = driver.get(root(net), (None, None))
        if source is not None and kind[source] == "flop" and pin == "QN":
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="signoff run folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", help="routed netlist of the same database")
    parser.add_argument("--depth", type=int, default=2, help="levels of u_ instances in a unit")
    parser.add_argument("--min-flops", type=int, default=100,
                        help="a unit below the top with fewer flops is counted in its parent")
    parser.add_argument("--registers", type=int, default=0, help="also list the N registers that take the most logic")
    parser.add_argument("--config", help="sign-off configuration, for the power that power.macro_mw adds to each macro")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(error)
    figures = figures_of(report, f"{args.run}/report.json")
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    total = figures["power_mw"]
    if total <= 0:
        fail(f"power_mw is {total}")

    powers = read_instances(f"{args.run}/power/instances.tsv")
    _, ports, cells, aliases = read_netlist(args.netlist)
    classes, label, how = classify(ports, cells, aliases, args.depth)

    # small units fold into their parents
    flop_count = Counter(unit for row, unit in classes.values() if row == "flops")

    def fold(unit):
        while unit in flop_count and "." in unit and flop_count[unit] < args.min_flops:
            unit = unit.rsplit(".", 1)[0]
        return unit

    classes = {name: (row, fold(unit) if row in ("flops", "logic") and unit else unit)
               for name, (row, unit) in classes.items()}
    label = {name: (fold(unit), register) for name, (unit, register) in label.items()}
    units = sorted({unit for row, unit in classes.values() if row == "flops"}
                   | {unit for unit, _ in label.values() if unit.startswith("u_")})

    def unit_label(unit):
        if any(other.startswith(unit + ".") for other in units):
            return f"{unit} (rest)"
        return unit

    class_rows = defaultdict(lambda: [0, 0.0])
    unit_rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
    products = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: [0, 0.0])
    absent = []
    for name, (row, unit) in classes.items():
        if name not in powers:
            absent.append(name)
            continue
        power = powers[name][1]
        class_rows[(row, unit)][0] += 1
        class_rows[(row, unit)][1] += power

        # a unit takes its flops and the data cells that reach its registers first
        if row == "flops":
            owner = unit
        elif name in label:
            owner = label[name][0]
        elif row in ("logic", "unclassified"):
            owner = "reaching no register or port"
        else:
            owner = row
        column = 0 if row == "flops" else 2
        unit_rows[owner][column] += 1
        unit_rows[owner][column + 1] += power

        if row == "logic" and name in label and label[name][1]:
            register = label[name][1]
            registers[register][0] += 1
            registers[register][1] += power
            if PRODUCT_REGISTER.search(register):
                products[unit][0] += 1
                products[unit][1] += power
    # instances.tsv leaves out what power.macro_mw adds
    adders = macro_adders(args.config) if args.config else {}
    for name, (row, unit) in classes.items():
        master = cells[name][0]
        if row == "SRAM macros" and master in adders:
            class_rows[("power.macro_mw", None)][0] += 1
            class_rows[("power.macro_mw", None)][1] += adders[master]
            unit_rows["SRAM macros"][3] += adders[master]

    if absent:
        class_rows[("in the netlist, not in instances.tsv", None)] = [len(absent), 0.0]
        unit_rows["in the netlist, not in instances.tsv"] = [0, 0.0, len(absent), 0.0]
    extra = [name for name in powers if name not in classes]
    if extra:
        power = sum(powers[name][1] for name in extra)
        class_rows[("in instances.tsv, not in the netlist", None)] = [len(extra), power]
        unit_rows["in instances.tsv, not in the netlist"] = [0, 0.0, len(extra), power]

    def share(power):
        return f"{100 * power / total:.1f}"

    tables = []
    lines = [("Signoff group", "mW", "%")]
    for group in GROUPS:
        lines.append((group, f"{figures[group]:.3f}", share(figures[group])))
    tables.append(lines)

    order = ["flops", "clock gates", "clock buffers", "QN inverters", "hold buffers", "repair buffers",
             "port buffers", "SRAM macros", "power.macro_mw", "fill, tap and tie cells", "logic", "unclassified",
             "in instances.tsv, not in the netlist", "in the netlist, not in instances.tsv"]
    lines = [("Cell class", "Cells", "mW", "%")]
    by_class = 0.0
    for row in order:
        keys = sorted((key for key in class_rows if key[0] == row), key=lambda key: (key[1] is None, str(key[1])))
        for key in keys:
            count, power = class_rows[key]
            by_class += power
            if row == "flops":
                text = f"flops, {unit_label(key[1])}"
            elif row == "logic" and key[1] is None:
                text = "logic reaching no register or port"
            elif row == "SRAM macros":
                text = "SRAM macros, Liberty"
            elif row == "power.macro_mw":
                text = "SRAM macros, power.macro_mw"
            elif row == "logic":
                text = f"logic, {unit_label(key[1]) if key[1] in units else key[1]}"
            else:
                text = row
            lines.append((text, f"{count:,}", f"{power:.3f}", share(power)))
            if row == "logic" and key[1] in products:
                count, power = products[key[1]]
                lines.append(("  of it multipliers", f"{count:,}", f"{power:.3f}", share(power)))
    count = sum(count for key, (count, _) in class_rows.items() if key[0] != "power.macro_mw")
    lines.append(("total", f"{count:,}", f"{by_class:.3f}", share(by_class)))
    tables.append(lines)

    lines = [("Unit", "Flops", "mW", "Other cells", "mW", "Total mW", "%")]
    by_unit = 0.0
    rest = sorted((unit for unit in unit_rows if unit not in units),
                  key=lambda unit: (unit in order, order.index(unit) if unit in order else 0, unit))
    for unit in units + rest:
        if unit not in unit_rows:
            continue
        flops, flop_power, others, other_power = unit_rows[unit]
        power = flop_power + other_power
        by_unit += power
        lines.append((unit_label(unit) if unit in units else unit, f"{flops:,}", f"{flop_power:.3f}",
                      f"{others:,}", f"{other_power:.3f}", f"{power:.3f}", share(power)))
    lines.append(("total", "", "", "", "", f"{by_unit:.3f}", share(by_unit)))
    tables.append(lines)

    if args.registers:
        lines = [("Register reached first", "Logic cells", "mW", "%")]
        for register, (count, power) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
            lines.append((register, f"{count:,}", f"{power:.3f}", share(power)))
        tables.append(lines)

    for lines in tables:
        if args.rst:
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            for line in lines:
                for index, cell in enumerate(line):
                    print(f"   {'*' if index == 0 else ' '} - {cell.strip()}")
        else:
            widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
            for line in lines:
                print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                for index, (cell, width) in enumerate(zip(line, widths))))
        print()

    print(f"clock buffers: {how['clock by name']} by name ({how['clock by both']} of them on the traced "
          f"clock network), {how['clock by connectivity']} more by the network alone")
    print(f"power check {status}, power_mw {total:.3f} mW, cell classes {by_class:.3f} mW, units {by_unit:.3f} mW")

    for name, value in (("cell classes", by_class), ("units", by_unit)):
        if abs(value - total) > TOLERANCE * total:
            fail(f"the {name} add up to {value:.3f} mW, power_mw is {total:.3f} mW")


if __name__ == "__main__":
    main()
