#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(.*?)\s*$")
PIN = re.compile(r"^([\^v]) (\S+) \((.+)\)$")
LABELS = [
    ("clock", re.compile(r"^clock (\S+) \((rise|fall) edge\)$")),
    ("source", re.compile(r"^clock source latency$")),
    ("network", re.compile(r"^clock network delay \((propagated|ideal)\)$")),
    ("uncertainty", re.compile(r"^clock uncertainty$")),
    ("pessimism", re.compile(r"^clock reconvergence pessimism$")),
    ("library", re.compile(r"^library (setup|hold) time$")),
    ("input", re.compile(r"^(?:[\^v] )?input external delay$")),
    ("output", re.compile(r"^output external delay$")),
    ("limit", re.compile(r"^(max_delay|min_delay)$")),
    ("arrival", re.compile(r"^data arrival time$")),
    ("required", re.compile(r"^data required time$")),
    ("slack", re.compile(r"^slack \((MET|VIOLATED)\)$")),
]
# labels that follow the capture clock's arrival at its register
CAPTURE_MARGINS = {"uncertainty", "pessimism", "library", "output"}
SIDES = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


class Row:
    def __init__(self, kind, numbers, match, text):
        self.kind = kind
        self.numbers = numbers
        self.match = match
        self.text = text

    @property
    def time(self):
        return self.numbers[-1]

    @property
    def delay(self):
        return self.numbers[-2] if len(self.numbers) > 1 else None

    @property
    def pin(self):
        return self.match.group(2) if self.kind == "pin" else None

    @property
    def cell(self):
        return self.match.group(3) if self.kind == "pin" else None


def parse_row(text, where):
    match = ROW.match(text)
    if not match:
        raise ReportError(f"{where}: cannot parse '{text.strip()}'")
    numbers = [float(value) for value in match.group(1).split()]
    description = match.group(2)
    pin = PIN.match(description)
    if pin:
        if not 1 <= len(numbers) <= 5:
            raise ReportError(f"{where}: cannot parse '{text.strip()}'")
        return Row("pin", numbers, pin, text)
    for kind, pattern in LABELS:
        label = pattern.match(description)
        if label:
            if len(numbers) > 2:
                raise ReportError(f"{where}: cannot parse '{text.strip()}'")
            return Row(kind, numbers, label, text)
    raise ReportError(f"{where}: cannot parse '{text.strip()}'")


def decimals(text):
    value = text.split()[0]
    return len(value.split(".")[1]) if "." in value else 0


class Path:
    pass


def parse_path(lines, index, name):
    def where(at):
        return f"{name} line {at + 1}"

    def take(prefix, at):
        if at >= len(lines):
            raise ReportError(f"{name}: ends inside the path that starts at line {index + 1}")
        if not lines[at].startswith(prefix):
            raise ReportError(f"{where(at)}: expected '{prefix}', found '{lines[at].strip()}'")
        return lines[at][len(prefix):].strip(), at + 1

    def point(prefix, at):
        text, at = take(prefix, at)
        fields = text.split(None, 1)
        if not fields:
            raise ReportError(f"{where(at - 1)}: no {prefix.lower().rstrip(':')}")
        clause = fields[1] if len(fields) > 1 else ""
        if not clause and at < len(lines) and lines[at].strip().startswith("("):
            clause = lines[at].strip()
            at += 1
        return fields[0], clause, at

    path = Path()
    path.start, path.start_clause, at = point("Startpoint:", index)
    path.end, path.end_clause, at = point("Endpoint:", at)
    path.group, at = take("Path Group:", at)
    path.type, at = take("Path Type:", at)
    if path.type not in ("max", "min"):
        raise ReportError(f"{where(at - 1)}: unknown path type '{path.type}'")

    # launch side down to the data arrival, capture side down to the required time
    sections = {"launch": [], "capture": []}
    section = None
    while True:
        if at >= len(lines):
            raise ReportError(f"{name}: ends inside the path that starts at line {index + 1}")
        text = lines[at]
        at += 1
        if section is None:
            if text.strip().startswith("Fanout") and text.strip().endswith("Description"):
                section = "launch"
            elif text.strip():
                raise ReportError(f"{where(at - 1)}: expected the column header, found '{text.strip()}'")
            continue
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        row = parse_row(text, where(at - 1))
        sections[section].append(row)
        if section == "launch" and row.kind == "arrival":
            section = "capture"
        elif section == "capture" and row.kind == "required":
            break
        elif row.kind in ("arrival", "required", "slack"):
            raise ReportError(f"{where(at - 1)}: '{text.strip()}' out of place")

    # required, arrival and slack once more
    tail = []
    while len(tail) < 3:
        if at >= len(lines):
            raise ReportError(f"{name}: ends inside the path that starts at line {index + 1}")
        text = lines[at]
        at += 1
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        tail.append(parse_row(text, where(at - 1)))
    if [row.kind for row in tail] != ["required", "arrival", "slack"]:
        raise ReportError(f"{where(at - 1)}: the path does not end in required, arrival and slack")
    path.slack = tail[2].time
    path.slack_places = decimals(tail[2].text)
    path.violated = tail[2].match.group(1) == "VIOLATED"

    read_launch(path, sections["launch"], where(index))
    read_capture(path, sections["capture"], where(index))

    step = 1.5 * 10 ** -path.slack_places
    expected = path.required - path.arrival if path.type == "max" else path.arrival - path.required
    if abs(expected - path.slack) > step:
        raise ReportError(f"{where(index)}: slack {path.slack} does not follow from arrival and required")
    return path, at


def belongs(row, name):
    return row.kind == "pin" and (row.pin == name or row.pin.startswith(name + "/"))


def read_launch(path, rows, where):
    edges = [row for row in rows if row.kind == "clock"]
    path.launch_clock = edges[0].match.group(1) if edges else None
    path.launch_edge = edges[0].time if edges else None

    starts = [number for number, row in enumerate(rows) if row.kind == "input" or belongs(row, path.start)]
    if not starts:
        raise ReportError(f"{where}: the launch side never reaches {path.start}")
    first = starts[0]
    path.input_delay = rows[first].delay if rows[first].kind == "input" else None

    # the clock reaches the register itself, or the reference of an input delay
    path.launch_pin = None
    path.launch_time = None
    if path.input_delay is None:
        path.launch_pin = rows[first].pin
        path.launch_time = rows[first].time
    else:
        for row in rows[:first]:
            if row.kind == "pin":
                path.launch_pin = row.pin
                path.launch_time = row.time
            elif row.kind == "network":
                path.launch_time = row.time

    data = rows[first + 1:]
    if not data or data[-1].kind != "arrival":
        raise ReportError(f"{where}: no data arrival time")
    path.arrival = data[-1].time
    path.stages = [row for row in data[:-1] if row.kind == "pin"]
    for row in path.stages:
        if row.delay is None:
            raise ReportError(f"{where}: no delay on '{row.text.strip()}'")
    if not path.stages:
        raise ReportError(f"{where}: no data path stage")


def read_capture(path, rows, where):
    edges = [row for row in rows if row.kind == "clock"]
    limits = [row for row in rows if row.kind == "limit"]
    path.capture_clock = edges[0].match.group(1) if edges else None
    path.capture_edge = edges[0].time if edges else None
    path.limit = (limits[0].match.group(1), limits[0].time) if limits else None
    if not edges and not limits:
        raise ReportError(f"{where}: no capture clock edge and no path delay limit")

    path.capture_time = None
    path.capture_pin = None
    path.margins = {}
    margins_started = False
    for row in rows[:-1]:
        if row.kind in CAPTURE_MARGINS:
            margins_started = True
            key = row.match.group(1) if row.kind == "library" else row.kind
            path.margins[key] = row.delay
        elif row.kind == "pin":
            path.capture_pin = row.pin
            if not margins_started:
                path.capture_time = row.time
        elif row.kind == "network" and not margins_started:
            path.capture_time = row.time
    if edges and path.capture_time is None:
        raise ReportError(f"{where}: no clock arrival on the capture side")
    path.required = rows[-1].time


def read_report(filename, side, scale, strict):
    if not os.path.isfile(filename):
        raise ReportError(f"{filename}: missing report")
    with open(filename) as handle:
        lines = handle.read().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("Startpoint:"):
            path, index = parse_path(lines, index, filename)
            if path.type == SIDES[side]:
                paths.append(path)
            elif strict:
                raise ReportError(f"{filename}: a {path.type} path in a {side} report")
        elif strict and lines[index].strip() and lines[index].strip() != "No paths found.":
            raise ReportError(f"{filename} line {index + 1}: cannot parse '{lines[index].strip()}' outside a path")
        else:
            index += 1
    if not paths:
        raise ReportError(f"{filename}: no {side} path")

    worst = paths[0]
    for path in paths[1:]:
        if path.slack < worst.slack:
            worst = path
    worst.scale = scale
    worst.groups = sorted({path.group for path in paths})
    return worst


def ps(path, value, sign=False):
    if value is None:
        return "n/a"
    return f"{value * path.scale:{'+' if sign else ''}.1f}"


def excerpt(label, side, path):
    lines = [f"{label} {side}  slack {ps(path, path.slack, True)}{' VIOLATED' if path.violated else ''}"
             f"  group {path.group} (of {', '.join(path.groups)})"]
    lines.append(f"  start    {path.start} {path.start_clause}".rstrip())
    lines.append(f"  end      {path.end} {path.end_clause}".rstrip())

    launch_latency = capture_latency = None
    if path.launch_clock is None:
        clock = re.search(r"clocked by (\S+?)\)", path.start_clause)
        name = clock.group(1) if clock else "none"
        text = f"  launch   {name}, no clock edge in the path, {path.launch_pin} at {ps(path, path.launch_time)}"
    else:
        if path.launch_time is not None:
            launch_latency = path.launch_time - path.launch_edge
        reference = " (input delay reference)" if path.input_delay is not None and path.launch_pin else ""
        where = f" at {path.launch_pin}{reference}" if path.launch_pin else ""
        text = (f"  launch   {path.launch_clock} edge {ps(path, path.launch_edge)}, clock {ps(path, path.launch_time)}{where}"
                f", latency {ps(path, launch_latency)}")
    if path.input_delay is not None:
        text += f", input delay {ps(path, path.input_delay)}"
    lines.append(text)

    if path.capture_clock is None:
        kind, value = path.limit
        text = f"  capture  none, {kind} {ps(path, value)}"
    else:
        capture_latency = path.capture_time - path.capture_edge
        reference = " (output delay reference)" if "output" in path.margins else ""
        where = f" at {path.capture_pin}{reference}" if path.capture_pin else ""
        text = (f"  capture  {path.capture_clock} edge {ps(path, path.capture_edge)}, clock {ps(path, path.capture_time)}{where}"
                f", latency {ps(path, capture_latency)}")
        if launch_latency is not None:
            text += f", skew {ps(path, capture_latency - launch_latency, True)}"
    lines.append(text)

    margins = ", ".join(f"{key} {ps(path, value, True)}" for key, value in path.margins.items())
    lines.append(f"  arrival {ps(path, path.arrival)}  required {ps(path, path.required)}"
                 + (f"  ({margins})" if margins else ""))
    largest = sorted(path.stages, key=lambda row: -row.delay)[:3]
    for row in largest:
        lines.append(f"  stage {ps(path, row.delay):>7}  {row.pin} ({row.cell})")
    return lines


def signoff_run(name, folder, modes, corners):
    summary = os.path.join(folder, "report.json")
    if not os.path.isfile(summary):
        raise ReportError(f"{folder}: no report.json, so the run did not finish")
    with open(summary) as handle:
        try:
            record = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReportError(f"{summary}: {error}")
    if "verdict" not in record:
        raise ReportError(f"{summary}: no verdict")
    kind = "release run" if record.get("release") else "run"
    header = f"{name}: {kind} in {folder}, SIGNOFF {record['verdict']}"
    jobs = []
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                filename = os.path.join(folder, "timing", mode, corner, f"{side}.rpt")
                jobs.append((f"{name} {mode} {corner}", side, filename, 1000.0, True))
    return header, jobs


def flat_run(name, folder, modes, corners):
    jobs = []
    for mode in modes:
        for corner in corners:
            filename = os.path.join(folder, f"{mode}_{corner.lower()}.rpt")
            for side in SIDES:
                jobs.append((f"{name} {mode} {corner}", side, filename, 1.0, False))
    return f"{name}: flat timing in {folder}", jobs


def flat_figure(filename, side):
    with open(filename) as handle:
        for line in handle:
            match = re.match(rf"^{side}\s+wns ({NUMBER}) ps", line)
            if match:
                return float(match.group(1))
    raise ReportError(f"{filename}: no {side} wns line")


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=FOLDER")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold path of each mode and corner, from existing timing reports")
    parser.add_argument("--run", type=pair, action="append", default=[], help="NAME=FOLDER of a signoff run")
    parser.add_argument("--flat", type=pair, action="append", default=[], help="NAME=FOLDER of flat timing reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run and not arguments.flat:
        parser.error("no --run and no --flat")

    output = ["worst setup and hold paths, written by scripts/worst_paths.py from the timing reports below",
              "times in ps; latency is the clock arrival at the register less the clock edge, skew is capture latency less launch latency",
              ""]
    failures = []
    count = 0
    sources = [(signoff_run, entry) for entry in arguments.run] + [(flat_run, entry) for entry in arguments.flat]
    for reader, (name, folder) in sources:
        try:
            header, jobs = reader(name, folder, arguments.modes, arguments.corners)
        except ReportError as error:
            failures.append(str(error))
            output += [f"{name}: FAIL {error}", ""]
            continue
        blocks = []
        worst = {}
        for label, side, filename, scale, strict in jobs:
            try:
                path = read_report(filename, side, scale, strict)
                if not strict:
                    figure = flat_figure(filename, side)
                    if abs(figure - path.slack * scale) > 0.11:
                        raise ReportError(f"{filename}: worst {side} path {path.slack * scale:+.1f} ps against the report's wns {figure:+.1f} ps")
            except ReportError as error:
                failures.append(str(error))
                blocks += [f"{label} {side}  FAIL {error}", ""]
                continue
            count += 1
            blocks += excerpt(label, side, path) + [""]
            if side not in worst or path.slack < worst[side][0].slack:
                worst[side] = (path, label.split(" ", 1)[1])
        figures = "; ".join(f"worst {side} {ps(path, path.slack, True)} ps ({where})" for side, (path, where) in worst.items())
        print(f"{header}{'; ' + figures if figures else ''}")
        output += [header + (f"; {figures}" if figures else ""), ""] + blocks

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output).rstrip() + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL worst paths: {len(failures)} excerpts not written, see {arguments.out}")
        sys.exit(1)
    print(f"worst paths: {count} excerpts in {arguments.out}")


if __name__ == "__main__":
    main()
