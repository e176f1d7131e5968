#!/usr/bin/env python3
"""Writes the timed clock-to-output arrivals into the views of one corner.

usage: view_outputs.py GENERATED.lib ARRIVALS.txt MAX.lib MIN.lib

GENERATED.lib is write_timing_model's view; ARRIVALS.txt comes from
view_outputs.tcl: 'port clock_port edge output_edge side index arrival_ps'.
MAX.lib is the view with each clocked output arc's cell_rise and cell_fall
values from the max arrivals; MIN.lib is the same view, its library named
with '_min', with those values from the min arrivals. OpenSTA takes one arc
from a clock pin to an output, so the two sides are two libraries, as
read_liberty -max and -min read them. Load points below the pin's own
capacitance were not timed: they keep the generated value, moved by the
difference at the first timed point. The transition tables stay as written.
Any clocked arc without arrivals, or an unexpected line, stops the script
with an error, and neither view is written.
"""
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f'view_outputs.py: {message}')


def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start:]."""
    opening = text.index('{', start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    fail(f'unbalanced braces after offset {start}')


def main():
    if len(sys.argv) != 5:
        fail('usage: view_outputs.py GENERATED.lib ARRIVALS.txt MAX.lib MIN.lib')
    view, arrivals_path, max_path, min_path = sys.argv[1:]
    with open(view) as file:
        text = file.read()
    if not re.search(r'capacitive_load_unit \(1,fF\);', text) or not re.search(r'time_unit\s*:\s*"1ps";', text):
        fail(f'{view}: units are not 1 fF and 1 ps')

    arrivals = defaultdict(dict)
    with open(arrivals_path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 7 or words[2] not in ('rise', 'fall') or words[3] not in ('rise', 'fall') \
                    or words[4] not in ('max', 'min'):
                fail(f'{arrivals_path} line {number}: cannot parse {line.strip()!r}')
            try:
                arrivals[tuple(words[:5])][int(words[5])] = float(words[6])
            except ValueError:
                fail(f'{arrivals_path} line {number}: cannot parse {line.strip()!r}')
    if not arrivals:
        fail(f'{arrivals_path}: no arrivals')

    library = re.match(r'library \(([^)]+)\) \{', text)
    if not library:
        fail(f'{view}: no library group at the start')
    pieces = {'max': [], 'min': []}
    position = 0
    arcs = 0
    used = set()
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : output;', text):
        port = pin.group(1)
        end = block_end(text, pin.start())
        body_start = pin.end()
        for timing in re.finditer(r'\n(\s*)timing\(\) \{', text[body_start:end]):
            start = body_start + timing.start() + 1
            stop = block_end(text, start)
            group = text[start:stop]
            kind = re.search(r'timing_type : (\w+);', group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not kind or kind.group(1) not in ('rising_edge', 'falling_edge'):
                continue
            if not related:
                fail(f'{view}: a clocked arc of {port} has no related pin')
            edge = 'rise' if kind.group(1) == 'rising_edge' else 'fall'
            versions = {}
            for side in ('max', 'min'):
                version = group
                for rf in ('rise', 'fall'):
                    table = re.search(r'cell_%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);' % rf, version)
                    if not table:
                        continue
                    key = (port, related.group(1), edge, rf, side)
                    points = arrivals.get(key)
                    if not points:
                        fail(f'{view}: no {side} arrival for {port} {rf} from {related.group(1)} {edge}')
                    used.add(key)
                    generated = [float(value) for value in table.group(2).split(',')]
                    if max(points) >= len(generated):
                        fail(f'{view}: {port} {rf} timed at point {max(points)} of {len(generated)}')
                    first = min(points)
                    if sorted(points) != list(range(first, len(generated))):
                        fail(f'{view}: {port} {rf} {side} timed at points {sorted(points)}')
                    shift = points[first] - generated[first]
                    values = [points.get(index, generated[index] + shift) for index in range(len(generated))]
                    written = ','.join(f'{value:.5f}' for value in values)
                    version = version[:table.start(2)] + written + version[table.end(2):]
                versions[side] = version
            for side in ('max', 'min'):
                pieces[side].append(text[position:start])
                pieces[side].append(versions[side])
            position = stop
            arcs += 1
    if not arcs:
        fail(f'{view}: no clocked output arc')
    unused = sorted(set(arrivals) - used)
    name = library.group(1)
    for side, path in (('max', max_path), ('min', min_path)):
        pieces[side].append(text[position:])
        written = ''.join(pieces[side])
        if side == 'min':
            written = f'library ({name}_min) {{' + written[library.end():]
        with open(path, 'w') as file:
            file.write(written)
    print(f'view_outputs.py: {arcs} clocked output arcs timed, max into {max_path}, min into {min_path}; '
          f'{len(unused)} timed paths without an arc{": " + " ".join(map(str, unused[:4])) if unused else ""}')


if __name__ == '__main__':
    main()
