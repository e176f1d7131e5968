#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# what each corner compares
CORNER_CLASSES = {
    'slow': ('setup', 'output max'),
    'typical': ('setup', 'hold', 'output max', 'output min'),
    'fast': ('hold', 'output min'),
}
CHECK_TYPES = {
    'setup_rising': ('setup', 'rise'), 'setup_falling': ('setup', 'fall'),
    'recovery_rising': ('setup', 'rise'), 'recovery_falling': ('setup', 'fall'),
    'hold_rising': ('hold', 'rise'), 'hold_falling': ('hold', 'fall'),
    'removal_rising': ('hold', 'rise'), 'removal_falling': ('hold', 'fall'),
}
EDGE_TYPES = {'rising_edge': 'rise', 'falling_edge': 'fall'}
UNCOMPARED_TYPES = ('min_clock_tree_path', 'max_clock_tree_path')


class ViewError(Exception):
    pass


# liberty reader
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, (default, None))[0]

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f'{path} line {line}: cannot parse {text[position:match.start()][:40]!r}')
        position = match.end()
        value = match.group()
        if value[0].isspace() or value.startswith('/*') or value.startswith('\\'):
            if value == '\\':
                raise ViewError(f'{path} line {line}: stray backslash')
            line += value.count('\n')
            continue
        tokens.append((value, line))
        line += value.count('\n')
    if position != len(text):
        raise ViewError(f'{path} line {line}: cannot parse {text[position:][:40]!r}')
    return tokens


def read_liberty(path):
    if not os.path.isfile(path):
        raise ViewError(f'missing file {path}')
    with open(path) as file:
        tokens = liberty_tokens(file.read(), path)
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f'{path}: ends inside a group')
        index += 1
        return tokens[index - 1]

    def word(token):
        value, line = token
        if value in ('(', ')', '{', '}', ':', ';', ','):
            raise ViewError(f'{path} line {line}: cannot parse {value!r}')
        return value[1:-1] if value.startswith('"') else value

    def body(group):
        while True:
            name, line = take()
            if name == '}':
                return
            word((name, line))
            separator, _ = take()
            if separator == ':':
                # OpenSTA writes the cell's area without its semicolon
                value = take()
                word(value)
                if index < len(tokens) and tokens[index][0] == ';':
                    take()
                elif index < len(tokens) and tokens[index][1] == value[1]:
                    raise ViewError(f'{path} line {line}: cannot parse attribute {name}')
                group.attributes[name] = (word(value), line)
            elif separator == '(':
                args = []
                while True:
                    token = take()
                    if token[0] == ')':
                        break
                    args.append(word(token))
                    if tokens[index][0] == ',':
                        take()
                after, _ = take()
                if after == '{':
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                elif after == ';':
                    group.complex[name].append(args)
                else:
                    raise ViewError(f'{path} line {line}: cannot parse {name} ( ... ) {after!r}')
            else:
                raise ViewError(f'{path} line {line}: cannot parse {name!r} {separator!r}')

    root = Group('', [], 0)
    tokens.append(('}', tokens[-1][1] if tokens else 0))
    body(root)
    if index != len(tokens):
        raise ViewError(f'{path} line {tokens[index][1]}: text after the library')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: holds {len(libraries)} libraries')
    return libraries[0]


def numbers(strings, path, line):
    values = []
    for text in strings:
        for item in text.split(','):
            try:
                values.append(float(item))
            except ValueError:
                raise ViewError(f'{path} line {line}: {item!r} is not a number')
    return values


def unit_scale(text, units, path):
    match = re.fullmatch(r'([0-9.]+)\s*([a-zA-Z]+)', text or '')
    if not match or match.group(2).lower() not in units:
        raise ViewError(f'{path}: unit {text!r} is not one of {", ".join(units)}')
    return float(match.group(1)) * units[match.group(2).lower()]


def liberty_view(path, level):
    library = read_liberty(path)
    time_scale = unit_scale(library.attribute('time_unit'), {'ps': 1.0, 'ns': 1000.0}, path)
    load_units = library.complex.get('capacitive_load_unit')
    if not load_units or len(load_units[0]) != 2:
        raise ViewError(f'{path}: no capacitive_load_unit')
    load_scale = unit_scale(''.join(load_units[0]), {'ff': 1.0, 'pf': 1000.0}, path)
    templates = {}
    for template in library.children('lu_table_template'):
        variables = [template.attribute(f'variable_{axis}') for axis in (1, 2, 3)]
        templates[template.args[0]] = [variable for variable in variables if variable]
    cells = library.children('cell')
    if len(cells) != 1 or cells[0].args != [level]:
        raise ViewError(f'{path}: holds cells {[cell.args for cell in cells]}, not {level} alone')
    cell = cells[0]

    pins = []
    for group in cell.groups:
        if group.name == 'pin':
            pins.append(group)
        elif group.name == 'bus':
            bits = group.children('pin')
            if not bits or len(bits) != len(group.groups):
                raise ViewError(f'{path} line {group.line}: bus {group.args[0]} is not written bit by bit')
            pins.extend(bits)
        else:
            raise ViewError(f'{path} line {group.line}: unexpected group {group.name} in the cell')

    def table(group, scale):
        template = group.args[0] if group.args else 'scalar'
        values = numbers([text for args in group.complex.get('values', []) for text in args], path, group.line)
        indexes = []
        for axis in (1, 2, 3):
            entries = group.complex.get(f'index_{axis}')
            if entries:
                indexes.append(numbers(entries[0], path, group.line))
        variables = templates.get(template, [])
        if template != 'scalar' and template not in templates:
            raise ViewError(f'{path} line {group.line}: no template {template}')
        if len(indexes) < len(variables):
            raise ViewError(f'{path} line {group.line}: {group.name} has fewer indexes than {template}')
        size = 1
        for index in indexes:
            size *= len(index)
        if len(values) != size:
            raise ViewError(f'{path} line {group.line}: {group.name} has {len(values)} values for {size} index points')
        return {'variables': variables, 'indexes': indexes, 'values': [value * scale for value in values],
                'line': group.line}

    view = {'pins': {}, 'path': path}
    for pin in pins:
        name = pin.args[0]
        if name in view['pins']:
            raise ViewError(f'{path} line {pin.line}: pin {name} written twice')
        direction = pin.attribute('direction')
        if direction not in ('input', 'output', 'inout'):
            raise ViewError(f'{path} line {pin.line}: pin {name} has direction {direction}')
        entry = {'direction': direction, 'capacitance': float(pin.attribute('capacitance', 0)) * load_scale,
                 'clock': pin.attribute('clock') == 'true', 'arcs': [], 'other': []}
        for timing in pin.groups:
            if timing.name != 'timing':
                raise ViewError(f'{path} line {timing.line}: unexpected group {timing.name} in pin {name}')
            kind = timing.attribute('timing_type', 'combinational')
            related = timing.attribute('related_pin')
            tables = {}
            for group in timing.groups:
                if group.name not in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
                                      'rise_constraint', 'fall_constraint'):
                    raise ViewError(f'{path} line {group.line}: unexpected group {group.name} in a timing arc of {name}')
                tables[group.name] = table(group, time_scale)
            arc = {'type': kind, 'related': related, 'tables': tables, 'line': timing.line}
            if kind in CHECK_TYPES:
                arc['role'], arc['edge'] = CHECK_TYPES[kind]
                arc['tables'] = {rf: tables[f'{rf}_constraint'] for rf in ('rise', 'fall') if f'{rf}_constraint' in tables}
                if not arc['tables']:
                    raise ViewError(f'{path} line {timing.line}: {kind} arc of {name} has no constraint table')
            elif kind in EDGE_TYPES:
                arc['role'], arc['edge'] = 'output', EDGE_TYPES[kind]
                arc['tables'] = {rf: tables[f'cell_{rf}'] for rf in ('rise', 'fall') if f'cell_{rf}' in tables}
                if not arc['tables']:
                    raise ViewError(f'{path} line {timing.line}: {kind} arc of {name} has no delay table')
            elif kind in UNCOMPARED_TYPES:
                entry['other'].append(arc)
                continue
            else:
                arc['role'] = 'unsupported'
            if not related:
                raise ViewError(f'{path} line {timing.line}: {kind} arc of {name} has no related pin')
            entry['arcs'].append(arc)
        view['pins'][name] = entry
    return view


# abstract LEF
def read_lef(path):
    if not os.path.isfile(path):
        raise ViewError(f'missing file {path}')
    lef = {'macros': [], 'units': None}
    macro = pin = None
    section = None
    layer = None
    with open(path) as file:
        lines = file.read().split('\n')
    for number, text in enumerate(lines, 1):
        words = text.split()
        if not words or words[0].startswith('#'):
            continue

        def statement(count):
            if len(words) != count + 2 or words[-1] != ';':
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
            return words[1:-1]

        keyword = words[0]
        if section == 'units':
            if keyword == 'DATABASE' and len(words) == 4 and words[1] == 'MICRONS' and words[3] == ';':
                lef['units'] = float(words[2])
            elif words == ['END', 'UNITS']:
                section = None
            else:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
        elif section in ('port', 'obs'):
            if keyword == 'LAYER':
                layer = statement(1)[0]
            elif keyword == 'RECT':
                if layer is None:
                    raise ViewError(f'{path} line {number}: RECT before LAYER')
                try:
                    rect = tuple(float(value) for value in statement(4))
                except ValueError:
                    raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
                (pin['shapes'] if section == 'port' else macro['obstructions']).append((layer, rect))
            elif words == ['END']:
                section = 'pin' if section == 'port' else 'macro'
                layer = None
            else:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
        elif section == 'pin':
            if keyword in ('DIRECTION', 'USE', 'SHAPE'):
                pin[keyword.lower()] = statement(1)[0]
            elif words == ['PORT']:
                section = 'port'
            elif words == ['END', pin['name']]:
                section = 'macro'
            else:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
        elif section == 'macro':
            if words[-1] != ';' and keyword in ('FOREIGN', 'CLASS', 'SYMMETRY'):
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
            if keyword == 'FOREIGN':
                macro['foreign'] = words[1:-1]
            elif keyword == 'CLASS':
                macro['class'] = ' '.join(words[1:-1])
            elif keyword == 'ORIGIN':
                macro['origin'] = tuple(float(value) for value in statement(2))
            elif keyword == 'SYMMETRY':
                macro['symmetry'] = words[1:-1]
            elif keyword == 'SIZE':
                values = statement(3)
                if values[1] != 'BY':
                    raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
                macro['size'] = (float(values[0]), float(values[2]))
            elif keyword == 'PIN' and len(words) == 2:
                pin = {'name': words[1], 'shapes': [], 'line': number}
                if words[1] in macro['pins']:
                    raise ViewError(f'{path} line {number}: pin {words[1]} written twice')
                macro['pins'][words[1]] = pin
                section = 'pin'
            elif words == ['OBS']:
                section = 'obs'
            elif words == ['END', macro['name']]:
                section = None
            else:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
        elif keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
            statement(1)
        elif words == ['UNITS']:
            section = 'units'
        elif keyword == 'MACRO' and len(words) == 2:
            macro = {'name': words[1], 'pins': {}, 'obstructions': [], 'line': number}
            lef['macros'].append(macro)
            section = 'macro'
        elif words == ['END', 'LIBRARY']:
            section = 'end'
        else:
            raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
    if section != 'end':
        raise ViewError(f'{path}: ends without END LIBRARY')
    return lef


def read_terminals(path):
    if not os.path.isfile(path):
        raise ViewError(f'missing file {path}')
    database = {'terminals': {}}
    ended = False
    with open(path) as file:
        for number, text in enumerate(file, 1):
            words = text.split()
            if words[:1] == ['block'] and len(words) == 4:
                database['block'] = words[1]
                database['units'] = int(words[3])
            elif words[:1] == ['die'] and len(words) == 5:
                database['die'] = tuple(int(value) for value in words[1:])
            elif words[:1] == ['terminal'] and len(words) == 4:
                database['terminals'][words[1]] = {'direction': words[2], 'use': words[3], 'shapes': []}
            elif words[:1] == ['box'] and len(words) == 7:
                database['terminals'][words[1]]['shapes'].append((words[2], tuple(int(value) for value in words[3:])))
            elif words == ['end']:
                ended = True
            else:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
    if not ended or 'die' not in database:
        raise ViewError(f'{path}: incomplete, the terminal dump did not finish')
    return database


def read_pin_order(path, units):
    if not os.path.isfile(path):
        raise ViewError(f'missing file {path}')
    pins = defaultdict(list)
    with open(path) as file:
        for number, text in enumerate(file, 1):
            if not text.strip() or text.startswith('#'):
                continue
            words = text.split()
            try:
                name, side, layer = words[:3]
                x, y, width, height = (float(value) for value in words[3:])
            except ValueError:
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
            if side not in ('north', 'east', 'south', 'west'):
                raise ViewError(f'{path} line {number}: side {side} is not a die edge')
            box = tuple(round(value * units) for value in
                        (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
            pins[name].append({'side': side, 'shape': (layer, box), 'line': number})
    if not pins:
        raise ViewError(f'{path} holds no pins')
    return pins


def show(shape, units):
    layer, box = shape
    return f'{layer} ({" ".join(f"{value / units:.3f}" for value in box)})'


def dump_terminals(args, out):
    terminals = os.path.join(out, 'terminals.txt')
    log = os.path.join(out, 'terminals.log')
    database_path = os.path.join(args.pnr, 'final.odb')
    if not os.path.isfile(database_path):
        raise ViewError(f'missing file {database_path}')
    if os.path.exists(terminals):
        os.remove(terminals)
    with open(log, 'w') as file:
        status = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit',
                                 os.path.join(SCRIPTS, 'view_terminals.tcl')],
                                env=dict(os.environ, VIEWS_DB=database_path, VIEWS_TERMINALS=terminals),
                                stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ViewError(f'openroad stopped with status {status} reading {database_path}, see {log}')
    return read_terminals(terminals)


def check_pins(args, out, database):
    reasons = []
    database_path = os.path.join(args.pnr, 'final.odb')
    units = database['units']
    lef_path = os.path.join(args.views, f'{args.level}.lef')
    lef = read_lef(lef_path)
    order = read_pin_order(args.pins, units)
    if lef['units'] is None:
        reasons.append(f'{lef_path} has no DATABASE MICRONS')
    if len(lef['macros']) != 1 or lef['macros'][0]['name'] != args.level:
        raise ViewError(f'{lef_path} holds macros {[macro["name"] for macro in lef["macros"]]}, not {args.level} alone')
    macro = lef['macros'][0]
    x0, y0, x1, y1 = database['die']
    if database['block'] != args.level:
        reasons.append(f'the routed database holds block {database["block"]}, not {args.level}')
    size = macro.get('size')
    die = (x1 - x0, y1 - y0)
    if size is None:
        reasons.append(f'{lef_path} has no SIZE')
    elif any(abs(lef_value * units - value) > 0.5 for lef_value, value in zip(size, die)):
        reasons.append(f'SIZE {size[0]:.3f} by {size[1]:.3f} um in the view, die {die[0] / units:.3f} by {die[1] / units:.3f} um '
                       f'in the routed database')
    origin = macro.get('origin', (0.0, 0.0))
    if origin != (0.0, 0.0):
        reasons.append(f'ORIGIN {origin[0]} {origin[1]} in the view, where the pins are placed from 0 0')

    def lef_shapes(pin):
        return Counter((layer, tuple(round(value * units) + offset for value, offset in zip(rect, (x0, y0, x0, y0))))
                       for layer, rect in pin['shapes'])

    for name in sorted(set(database['terminals']) - set(macro['pins'])):
        reasons.append(f'pin {name} of the routed database is not in the view')
    for name in sorted(set(macro['pins']) - set(database['terminals'])):
        reasons.append(f'pin {name} of the view is not in the routed database')
    signals = 0
    supplies = 0
    for name in sorted(set(database['terminals']) & set(macro['pins'])):
        terminal = database['terminals'][name]
        pin = macro['pins'][name]
        if pin.get('direction') != terminal['direction']:
            reasons.append(f'pin {name} is {pin.get("direction")} in the view, {terminal["direction"]} in the routed database')
        # write_abstract_lef writes a clock net's pin as USE SIGNAL
        uses = {'CLOCK': ('CLOCK', 'SIGNAL')}.get(terminal['use'], (terminal['use'],))
        if pin.get('use') not in uses:
            reasons.append(f'pin {name} has USE {pin.get("use")} in the view, {terminal["use"]} in the routed database')
        shapes = lef_shapes(pin)
        stored = Counter(terminal['shapes'])
        if not shapes:
            reasons.append(f'pin {name} has no shape in the view')
        elif shapes != stored:
            extra = sorted((shapes - stored).elements())
            missing = sorted((stored - shapes).elements())
            reasons.append(f'pin {name}: the view has {", ".join(show(shape, units) for shape in extra) or "no other shape"} '
                           f'where the routed database has {", ".join(show(shape, units) for shape in missing) or "none"}')
        if terminal['use'] in ('POWER', 'GROUND'):
            supplies += 1
            if name in order:
                reasons.append(f'supply pin {name} is in the pin file')
            continue
        signals += 1
        if name not in order:
            reasons.append(f'pin {name} is not in the pin file {args.pins}')
            continue
        wanted = Counter(row['shape'] for row in order[name])
        if shapes != wanted:
            extra = sorted((shapes - wanted).elements())
            missing = sorted((wanted - shapes).elements())
            reasons.append(f'pin {name}: the view has {", ".join(show(shape, units) for shape in extra) or "no other shape"} '
                           f'where the pin file has {", ".join(show(shape, units) for shape in missing) or "none"}')
        for row in order[name]:
            layer, (bx0, by0, bx1, by1) = row['shape']
            edge = {'north': by1 == y1, 'south': by0 == y0, 'west': bx0 == x0, 'east': bx1 == x1}[row['side']]
            if not edge:
                reasons.append(f'pin {name} is not on the {row["side"]} edge that the pin file names (line {row["line"]})')
    for name in sorted(set(order) - set(database['terminals'])):
        reasons.append(f'pin {name} of the pin file is not in the routed database')
    detail = (f'{signals} signal and {supplies} supply pins, SIZE {size[0]:.3f} by {size[1]:.3f} um'
              if size else f'{signals} signal and {supplies} supply pins')
    with open(os.path.join(out, 'pins.rpt'), 'w') as file:
        file.write(f'pins of {args.level}: {lef_path} against {database_path} and {args.pins}\n{detail}\n')
        for reason in reasons:
            file.write(f'FAIL {reason}\n')
    return detail, reasons


# timing arcs
def pick_index(values, position, floor, what):
    position = min(position, len(values) - 1)
    while position < len(values) and values[position] < floor:
        position += 1
    if position == len(values):
        raise ViewError(f'{what}: no index value at or above {floor:.4f}')
    return position


def table_value(table, point):
    if not table['indexes']:
        return table['values'][0]
    return table['values'][point]


def request_for(view, args, supplies):
    lines = []
    points = {}
    for name, pin in sorted(view['pins'].items()):
        if name in supplies:
            continue
        if pin['direction'] == 'output':
            axis = None
            for arc in pin['arcs']:
                for rf, table in arc['tables'].items():
                    if arc['role'] != 'output':
                        continue
                    if table['variables'] != ['total_output_net_capacitance'] or len(table['indexes']) != 1:
                        raise ViewError(f'{view["path"]} line {table["line"]}: the delay table of {name} is indexed by '
                                        f'{table["variables"]}, not by the output load alone')
                    if axis is None:
                        axis = table['indexes'][0]
                    elif table['indexes'][0] != axis:
                        raise ViewError(f'{view["path"]} line {table["line"]}: the delay tables of {name} differ in their index')
            if axis is None:
                lines.append(f'output {name} 0')
                points[name] = (None, 0.0)
                continue
            # The index is the driver's whole load, the port's own net included,
            # which the view carries as the pin's capacitance; the flat load is the rest.
            point = pick_index(axis, args.load_index, pin['capacitance'], f'output {name}')
            lines.append(f'output {name} {axis[point] - pin["capacitance"]:.5f}')
            points[name] = (point, axis[point])
        elif pin['direction'] == 'input' and not pin['clock']:
            axis = None
            for arc in pin['arcs']:
                for table in arc['tables'].values():
                    if arc['role'] not in ('setup', 'hold') or not table['indexes']:
                        continue
                    if table['variables'] != ['constrained_pin_transition'] or len(table['indexes']) != 1:
                        raise ViewError(f'{view["path"]} line {table["line"]}: the check table of {name} is indexed by '
                                        f'{table["variables"]}, which this check does not evaluate')
                    if axis is None:
                        axis = table['indexes'][0]
                    elif table['indexes'][0] != axis:
                        raise ViewError(f'{view["path"]} line {table["line"]}: the check tables of {name} differ in their index')
            # scalar checks were written at the ports' default transition of 0
            if axis is None:
                lines.append(f'input {name} 0')
                points[name] = (None, 0.0)
            else:
                point = min(args.transition_index, len(axis) - 1)
                lines.append(f'input {name} {axis[point]:.5f}')
                points[name] = (point, axis[point])
    return lines, points


def read_result(path):
    result = {'clocks': {}, 'ports': {}, 'constants': {}, 'input': {}, 'output': {}, 'unannotated': None, 'done': False, 'fail': None}
    if not os.path.isfile(path):
        return result
    with open(path) as file:
        for number, text in enumerate(file, 1):
            words = text.split()
            try:
                if words[0] == 'clock':
                    result['clocks'][words[1]] = {'period': float(words[2]), 'sources': words[3:]}
                elif words[0] == 'port' and len(words) == 4:
                    result['ports'][words[1]] = words[2]
                    if words[3] in ('0', '1'):
                        result['constants'][words[1]] = words[3]
                elif words[0] == 'output' and len(words) == 7:
                    result['output'][tuple(words[1:6])] = float(words[6])
                elif words[0] == 'input' and len(words) == 8:
                    result['input'][tuple(words[1:6])] = (float(words[6]), words[7])
                elif words[0] == 'unannotated':
                    result['unannotated'] = int(words[1])
                elif words == ['done']:
                    result['done'] = True
                elif words[0] == 'FAIL':
                    result['fail'] = text[5:].strip()
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ViewError(f'{path} line {number}: cannot parse {text.strip()!r}')
    return result


def min_tables(view, path, level):
    """Clock-to-output tables of the min view, which must match the view's arcs and indexes."""
    min_view = liberty_view(path, level)
    tables = {}
    for name, pin in min_view['pins'].items():
        for arc in pin['arcs']:
            if arc['role'] != 'output':
                continue
            for rf, table in arc['tables'].items():
                key = (name, arc['related'], arc['edge'], rf)
                if key in tables:
                    raise ViewError(f'{path} line {table["line"]}: two {rf} arcs of {name} from {arc["related"]} {arc["edge"]}')
                tables[key] = table
    expected = set()
    for name, pin in view['pins'].items():
        for arc in pin['arcs']:
            if arc['role'] != 'output':
                continue
            for rf, table in arc['tables'].items():
                key = (name, arc['related'], arc['edge'], rf)
                expected.add(key)
                if key not in tables:
                    raise ViewError(f'{path}: no {rf} arc of {name} from {arc["related"]} {arc["edge"]}, which {view["path"]} has')
                if tables[key]['indexes'] != table['indexes']:
                    raise ViewError(f'{path} line {tables[key]["line"]}: the {rf} table of {name} has other indexes than in {view["path"]}')
    extra = sorted(set(tables) - expected)
    if extra:
        raise ViewError(f'{path}: {len(extra)} clock-to-output arcs that {view["path"]} lacks, first {" ".join(extra[0])}')
    return tables


def run_corner(args, out, supplies, mode, corner):
    name = f'{mode}_{corner}'
    label = f'{args.level} {mode} {corner}'
    classes = tuple(kind for kind in CORNER_CLASSES[corner] if kind.replace(' ', '-') not in args.skip)
    start = time.time()
    try:
        view = liberty_view(os.path.join(args.views, f'{args.level}_{corner}.lib'), args.level)
        # the min side of the clock-to-output arcs comes from the corner's min view
        view['min_tables'] = min_tables(view, os.path.join(args.views, f'{args.level}_{corner}_min.lib'), args.level) \
            if 'output min' in classes else {}
        lines, points = request_for(view, args, supplies)
    except ViewError as error:
        return f'{label}: FAIL {error}', False
    request = os.path.join(out, f'{name}.request')
    result_path = os.path.join(out, f'{name}.result')
    log = os.path.join(out, f'{name}.log')
    with open(request, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    if os.path.exists(result_path):
        os.remove(result_path)
    netlists = [os.path.join(args.pnr, 'final.v')]
    block_spefs = []
    for instance, folder in args.blocks:
        if os.path.join(folder, 'final.v') not in netlists:
            netlists.append(os.path.join(folder, 'final.v'))
        block_spefs.append(f'{instance}={os.path.join(folder, "final.spef")}')
    environment = dict(os.environ, VIEWS_TOP=args.level, VIEWS_CORNER=corner, VIEWS_RESULT=result_path,
                       VIEWS_NETLISTS=' '.join(netlists), VIEWS_SPEF=os.path.join(args.pnr, 'final.spef'),
                       VIEWS_BLOCK_SPEFS=' '.join(block_spefs), VIEWS_SDC=args.sdc.replace('{mode}', mode),
                       VIEWS_REQUEST=request, VIEWS_PATHS=str(args.paths), VIEWS_THREADS=str(args.threads))
    with open(log, 'w') as file:
        status = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', os.path.join(SCRIPTS, 'check_views.tcl')],
                                env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    try:
        result = read_result(result_path)
    except ViewError as error:
        return f'{label}: FAIL {error}', False
    if status != 0 or not result['done']:
        reason = result['fail'] or f'sta stopped with status {status}, see {log}'
        return f'{label}: FAIL {reason}', False
    return compare(args, out, name, label, classes, view, points, result, seconds, supplies)


def compare(args, out, name, label, classes, view, points, result, seconds, supplies):
    reasons = []
    rows = []
    worst = {}
    beyond = []
    no_path = []
    no_arc = []

    def note(kind, key, view_value, flat_value, where):
        difference = view_value - flat_value
        rows.append((kind, *key, where, f'{view_value:.2f}', f'{flat_value:.2f}', f'{difference:+.2f}'))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, view_value, flat_value)
        if abs(difference) > args.tolerance:
            beyond.append((abs(difference), kind, key, view_value, flat_value))

    if result['unannotated'] is None:
        reasons.append('no parasitic annotation figure')
    elif result['unannotated'] > args.unannotated_max:
        reasons.append(f'{result["unannotated"]} unannotated drivers, more than {args.unannotated_max}')

    # clocks by their ports
    clock_of = {}
    for clock, entry in result['clocks'].items():
        for port in entry['sources']:
            if port in clock_of:
                reasons.append(f'port {port} is the source of clocks {clock_of[port]} and {clock}')
            clock_of[port] = clock

    # ports of the view against the netlist
    # The views carry the supply pins as inputs without arcs, and the netlist has none.
    for port in sorted(set(result['ports']) - set(view['pins'])):
        reasons.append(f'port {port} of the netlist is not in the view')
    for port in sorted(set(view['pins']) - set(result['ports']) - supplies):
        reasons.append(f'pin {port} of the view is not in the netlist')
    for port in sorted(supplies):
        if port not in view['pins']:
            reasons.append(f'supply pin {port} of the routed database is not in the view')
        elif view['pins'][port]['arcs']:
            reasons.append(f'supply pin {port} has arcs in the view')
    bare = []
    for port, pin in sorted(view['pins'].items()):
        if port in supplies:
            continue
        netlist = result['ports'].get(port)
        if netlist and netlist != pin['direction']:
            reasons.append(f'pin {port} is {pin["direction"]} in the view, {netlist} in the netlist')
        is_clock = port in clock_of
        if pin['clock'] != is_clock:
            reasons.append(f'pin {port} is {"" if pin["clock"] else "not "}a clock in the view, '
                           f'{"" if is_clock else "not "}a clock source in the constraints')
        if not pin['arcs'] and not is_clock:
            bare.append(port)
        for arc in pin['arcs']:
            if arc['role'] == 'unsupported':
                reasons.append(f'{arc["type"]} arc from {arc["related"]} to {port} is not compared')
            elif arc['related'] not in clock_of:
                reasons.append(f'{arc["type"]} arc of {port} is related to {arc["related"]}, which is no clock source')

    # a port with no arc agrees with the layout only if the flat analysis finds
    # no path through it either, which the search below reports as 'no arc'
    bare_note = (f'{len(bare)} ports without an arc: {" ".join(bare[:8])}{" ..." if len(bare) > 8 else ""}'
                 if bare else None)

    # arcs of the view against the flat figures
    compared = set()
    for port, pin in sorted(view['pins'].items()):
        point, value = points.get(port, (None, 0.0))
        where = f'{"load" if pin["direction"] == "output" else "transition"} {value:g}'
        for arc in pin['arcs']:
            clock = clock_of.get(arc['related'])
            if clock is None or arc['role'] == 'unsupported':
                continue
            for rf, table in sorted(arc['tables'].items()):
                expected = table_value(table, point)
                if arc['role'] == 'output':
                    for side in ('max', 'min'):
                        kind = f'output {side}'
                        if kind not in classes:
                            continue
                        if side == 'min':
                            expected = table_value(view['min_tables'][(port, arc['related'], arc['edge'], rf)], point)
                        key = (port, clock, arc['edge'], rf, side)
                        compared.add(('output', key))
                        if key not in result['output']:
                            no_path.append(f'{kind} {port} {rf} from {clock} {arc["edge"]}')
                            continue
                        note(kind, key, expected, result['output'][key], where)
                elif arc['role'] in classes:
                    key = (port, clock, arc['edge'], rf, arc['role'])
                    compared.add(('input', key))
                    if key not in result['input']:
                        held = result['constants'].get(port)
                        no_path.append(f'{arc["role"]} {port} {rf} to {clock} {arc["edge"]}'
                                       + (f' (the mode holds {port} at {held})' if held else ''))
                        continue
                    flat_value, endpoint = result['input'][key]
                    note(arc['role'], key, expected, flat_value, f'{where} at {endpoint}')
    for key in sorted(result['input']):
        if key[4] in classes and ('input', key) not in compared:
            no_arc.append(f'{key[4]} {key[0]} {key[3]} to {key[1]} {key[2]} at {result["input"][key][1]}')
    for key in sorted(result['output']):
        if f'output {key[4]}' in classes and ('output', key) not in compared:
            no_arc.append(f'output {key[4]} {key[0]} {key[3]} from {key[1]} {key[2]}')

    if beyond:
        size, kind, key, view_value, flat_value = max(beyond, key=lambda item: item[0])
        reasons.insert(0, f'{len(beyond)} arcs beyond {args.tolerance:g} ps, worst {kind} {key[0]} {key[3]} '
                          f'{"from" if kind.startswith("output") else "to"} {key[1]} {key[2]}: view {view_value:.2f} ps, '
                          f'flat {flat_value:.2f} ps, difference {view_value - flat_value:+.2f} ps')
    if no_path:
        reasons.append(f'{len(no_path)} arcs of the view without a path in the flat analysis, first {no_path[0]}')
    if no_arc:
        reasons.append(f'{len(no_arc)} paths of the flat analysis without an arc in the view, first {no_arc[0]}')
    for kind in classes:
        if kind not in worst and not any(kind in reason for reason in reasons):
            reasons.append(f'no {kind} arc compared')

    figures = []
    for kind in classes:
        if kind in worst:
            difference, key, _, _ = worst[kind]
            count = sum(1 for row in rows if row[0] == kind)
            figures.append(f'{kind} {count} arcs worst {difference:+.2f} ps ({key[0]} {key[3]} {key[1]} {key[2]})')
    with open(os.path.join(out, f'{name}.rpt'), 'w') as file:
        file.write(f'arcs of {view["path"]} against the flat analysis, {label}, tolerance {args.tolerance:g} ps\n')
        file.write('differences are the view less the flat figure\n')
        others = Counter(arc['type'] for pin in view['pins'].values() for arc in pin['other'])
        for kind, count in sorted(others.items()):
            file.write(f'not compared: {count} {kind} arcs\n')
        file.write('\n')
        file.write(f'{"class":<11} {"port":<24} {"clock":<9} {"edge":<5} {"data":<5} {"side":<6} {"at":<44} '
                   f'{"view":>9} {"flat":>9} {"diff":>8}\n')
        for row in rows:
            file.write(f'{row[0]:<11} {row[1]:<24} {row[2]:<9} {row[3]:<5} {row[4]:<5} {row[5]:<6} {row[6]:<44} '
                       f'{row[7]:>9} {row[8]:>9} {row[9]:>8}\n')
        for item in no_path:
            file.write(f'no path   {item}\n')
        for item in no_arc:
            file.write(f'no arc    {item}\n')
        for reason in reasons:
            file.write(f'FAIL {reason}\n')
    if bare_note:
        figures.append(bare_note)
    skipped = [kind for kind in CORNER_CLASSES[label.split()[-1]] if kind not in classes]
    if skipped:
        figures.append(f'not compared: {", ".join(skipped)}')
    verdict = 'PASS' if not reasons else 'FAIL ' + '; '.join(reasons)
    return f'{label}: {verdict} | {", ".join(figures) or "nothing compared"} | {seconds:.0f} s', not reasons


def main():
    parser = argparse.ArgumentParser(description='check the timing and physical views of a level against its layout')
    parser.add_argument('--level', required=True)
    parser.add_argument('--pnr', required=True, help='folder of the routed database, netlist, SPEF')
    parser.add_argument('--views', help='folder of the LEF and Liberty views, the routed folder by default')
    parser.add_argument('--pins', required=True, help='the pin order file')
    parser.add_argument('--sdc', required=True, help='constraints, {mode} standing for the mode')
    parser.add_argument('--block', action='append', default=[], metavar='INSTANCE=FOLDER',
                        help="a partition instance and its routed folder, for the top's flat timing")
    parser.add_argument('--modes', nargs='+', default=['func'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'typical', 'fast'])
    parser.add_argument('--checks', nargs='+', default=['pins', 'arcs'], choices=['pins', 'arcs'])
    parser.add_argument('--skip', nargs='*', default=[], choices=['setup', 'hold', 'output-max', 'output-min'],
                        help='arc classes left out at every corner')
    parser.add_argument('--tolerance', type=float, default=5.0, help='ps')
    parser.add_argument('--load-index', type=int, default=3)
    parser.add_argument('--transition-index', type=int, default=0)
    parser.add_argument('--paths', type=int, default=20)
    parser.add_argument('--unannotated-max', type=int, default=10)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    args.views = args.views or args.pnr
    args.blocks = []
    for entry in args.block:
        instance, _, folder = entry.partition('=')
        if not folder:
            parser.error(f'--block {entry} is not INSTANCE=FOLDER')
        args.blocks.append((instance, folder))
    for corner in args.corners:
        if corner not in CORNER_CLASSES:
            parser.error(f'corner {corner} is not one of {", ".join(CORNER_CLASSES)}')

    out = os.path.join(args.out, args.level)
    os.makedirs(out, exist_ok=True)
    summary = os.path.join(out, 'summary.txt')
    if os.path.exists(summary):
        os.remove(summary)
    lines = []
    try:
        failed = run_level(args, out, lines)
    except Exception as error:
        failed = 1
        lines.append(f'{args.level}: FAIL the check stopped: {type(error).__name__}: {error}')
        print(lines[-1], flush=True)
    with open(summary, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    return 1 if failed else 0


def run_level(args, out, lines):
    failed = 0
    try:
        database = dump_terminals(args, out)
        supplies = {name for name, terminal in database['terminals'].items() if terminal['use'] in ('POWER', 'GROUND')}
    except ViewError as error:
        database, supplies = None, set()
        failed += 1
        lines.append(f'{args.level} database: FAIL {error}')
        print(lines[-1], flush=True)
    if 'pins' in args.checks and database:
        try:
            detail, reasons = check_pins(args, out, database)
        except ViewError as error:
            detail, reasons = '', [str(error)]
        if reasons:
            failed += 1
            more = f' and {len(reasons) - 3} more' if len(reasons) > 3 else ''
            lines.append(f'{args.level} pins: FAIL {"; ".join(reasons[:3])}{more}')
        else:
            lines.append(f'{args.level} pins: PASS {detail}')
        print(lines[-1], flush=True)
    if 'arcs' in args.checks:
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        for dependency in [os.path.join(args.pnr, name) for name in ('final.v', 'final.spef')] + \
                [os.path.join(folder, name) for _, folder in args.blocks for name in ('final.v', 'final.spef')]:
            if not os.path.isfile(dependency):
                runs = []
                failed += 1
                lines.append(f'{args.level} arcs: FAIL missing file {dependency}')
                print(lines[-1], flush=True)
                break
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for line, passed in pool.map(lambda run: run_corner(args, out, supplies, *run), runs):
                lines.append(line)
                failed += 0 if passed else 1
                print(line, flush=True)
    return failed


if __name__ == '__main__':
    sys.exit(main())
