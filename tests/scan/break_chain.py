#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def find(statements, instance):
    for index, statement in enumerate(statements):
        match = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|\S+)\s*\(", statement)
        if match and clean(match.group(1)) == instance:
            return index
    sys.exit(f"no instance {instance}")


def pin_net(statement, pin):
    name, _, bit = pin.partition("[")
    for match in PIN.finditer(statement):
        if match.group(1) != name:
            continue
        connection = match.group(2)
        if not bit:
            return match.start(2), match.end(2), connection
        items = connection.strip()[1:-1].split(",")
        position = len(items) - 1 - int(bit[:-1])
        offset = match.start(2) + connection.index("{") + 1 + sum(len(item) + 1 for item in items[:position])
        return offset, offset + len(items[position]), items[position]
    sys.exit(f"no pin {pin}")


def swap(statements, first, second):
    # exchange the nets on two pins, given as INSTANCE.PIN
    ends = []
    for target in (first, second):
        instance, _, pin = target.rpartition(".")
        index = find(statements, instance)
        ends.append((index, *pin_net(statements[index], pin)))
    (index_a, start_a, end_a, net_a), (index_b, start_b, end_b, net_b) = ends
    edits = sorted([(index_a, start_a, end_a, net_b), (index_b, start_b, end_b, net_a)], key=lambda edit: (edit[0], -edit[1]))
    for index, start, end, net in edits:
        statements[index] = statements[index][:start] + net + statements[index][end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap-pins", nargs=2, action="append", default=[], metavar="INSTANCE.PIN")
    parser.add_argument("--swap-flops", nargs=2, action="append", default=[], metavar="INSTANCE")
    arguments = parser.parse_args()

    statements = open(arguments.netlist).read().split(";")
    for first, second in arguments.swap_pins:
        swap(statements, first, second)
    for first, second in arguments.swap_flops:
        swap(statements, f"{first}.SI", f"{second}.SI")
        swap(statements, f"{first}.QN", f"{second}.QN")
    with open(arguments.output, "w") as handle:
        handle.write(";".join(statements))


if __name__ == "__main__":
    main()
