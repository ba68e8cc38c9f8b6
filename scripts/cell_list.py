#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY READER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.children(kind)
        return found[0] if found else None


def unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path) as handle:
        words = tokens(handle.read())
    stack = [Group('file', [])]
    position = 0
    while position < len(words):
        word = words[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        if word == ';':
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ''
        if following == ':':
            end = position + 2
            value = []
            # Some files end a simple attribute at the line break without a semicolon.
            while end < len(words) and words[end] not in (';', '}'):
                if value and end + 1 < len(words) and words[end + 1] in (':', '('):
                    break
                value.append(unquote(words[end]))
                end += 1
            stack[-1].attributes[word] = ' '.join(value)
            position = end + 1 if end < len(words) and words[end] == ';' else end
            continue
        if following == '(':
            end = position + 2
            args = []
            while words[end] != ')':
                if words[end] != ',':
                    args.append(unquote(words[end]))
                end += 1
            end += 1
            if end < len(words) and words[end] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(word, args)
                position = end + 1 if end < len(words) and words[end] == ';' else end
            continue
        raise ValueError(f'{path}: cannot read Liberty near "{" ".join(words[position:position + 6])}"')
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    libraries = stack[0].children('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: expected one library group')
    return libraries[0]


# CELL FACTS

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attributes.get('area', '0'))
        self.footprint = group.attributes.get('cell_footprint', '')
        self.kit_dont_use = group.attributes.get('dont_use', 'false') == 'true'
        self.clock_gate = 'clock_gating_integrated_cell' in group.attributes
        self.flip_flop = bool(group.children('ff') or group.children('ff_bank'))
        self.latch = bool(group.children('latch') or group.children('latch_bank'))
        self.inputs = []
        self.outputs = []
        self.inouts = []
        self.clock_pins = []
        self.functions = {}
        self.three_state = False
        self.bus_hold = False
        self.slope = None
        self.intrinsic = None
        pins = group.children('pin')
        for bus in group.children('bus') + group.children('bundle'):
            pins.extend(bus.children('pin') or [bus])
        for pin in pins:
            name = pin.args[0]
            direction = pin.attributes.get('direction', '')
            if pin.attributes.get('clock') == 'true':
                self.clock_pins.append(name)
            if pin.attributes.get('driver_type') == 'bus_hold':
                self.bus_hold = True
            if direction == 'input':
                self.inputs.append(name)
            elif direction == 'output':
                self.outputs.append(name)
                if 'function' in pin.attributes:
                    self.functions[name] = pin.attributes['function'].replace(' ', '')
                if 'three_state' in pin.attributes:
                    self.three_state = True
                self.read_drive(pin)
            elif direction == 'inout':
                self.inouts.append(name)

    def read_drive(self, pin):
        for timing in pin.children('timing'):
            if timing.attributes.get('timing_type', 'combinational') != 'combinational':
                continue
            table = timing.first('cell_rise')
            if table is None or 'values' not in table.attributes:
                continue
            loads = [float(value) for value in table.attributes['index_2'][0].split(',')]
            first_row = [float(value) for value in table.attributes['values'][0].split(',')]
            self.intrinsic = first_row[0]
            self.slope = (first_row[-1] - first_row[0]) / (loads[-1] - loads[0])
            return

    def single_input_function(self):
        if len(self.inputs) != 1 or len(self.functions) != 1:
            return None
        source = self.inputs[0]
        function = next(iter(self.functions.values()))
        if function in (source, f'({source})'):
            return 'buffer'
        if function in (f'!{source}', f'{source}\'', f'!({source})', f'({source})\''):
            return 'inverter'
        return None


def read_cells(paths):
    # Classes and delays come from the slowest corner given, which is the one synthesis uses.
    slow = [path for path in paths if 'slow' in os.path.basename(path)]
    reference = sorted(slow)[0] if slow else paths[0]
    cells = {}
    corners = {}
    for path in [reference] + [path for path in paths if path != reference]:
        library = parse_liberty(path)
        names = set()
        for group in library.children('cell'):
            cell = Cell(group)
            names.add(cell.name)
            cells.setdefault(cell.name, cell)
        corners[path] = names
    return cells, corners, reference


# CLASSES AND RULES

def classify(cells):
    classes = {}
    for cell in cells.values():
        if cell.clock_gate:
            kind = 'clock gate'
        elif cell.flip_flop:
            kind = 'flip-flop'
        elif cell.latch:
            kind = 'latch'
        elif cell.bus_hold:
            kind = 'bus holder'
        elif not cell.functions:
            kind = 'physical'
        elif not cell.inputs and all(value in ('0', '1') for value in cell.functions.values()):
            kind = 'tie'
        elif cell.three_state:
            kind = 'three-state'
        else:
            kind = cell.single_input_function() or 'logic'
        classes[cell.name] = kind

    # Delay cells carry no attribute of their own here, so they are told from buffers by their
    # unloaded delay, which is several times that of the plain buffers.
    buffers = [cell for cell in cells.values() if classes[cell.name] == 'buffer' and cell.intrinsic]
    if buffers:
        fastest = min(cell.intrinsic for cell in buffers)
        for cell in buffers:
            if cell.intrinsic > 2.0 * fastest:
                classes[cell.name] = 'delay'
    return classes


def minimum_drive(cells, classes, kind):
    family = [cell for cell in cells.values() if classes[cell.name] == kind and cell.slope]
    if not family:
        return set()
    weakest = max(cell.slope for cell in family)
    return {cell.name for cell in family if cell.slope >= 0.9 * weakest}


def decide(cells, classes, corners):
    approved = {}
    excluded = {}
    weak = minimum_drive(cells, classes, 'buffer') | minimum_drive(cells, classes, 'inverter')
    every_corner = set.intersection(*corners.values())
    for name in sorted(cells):
        cell = cells[name]
        kind = classes[name]
        if name not in every_corner:
            excluded[name] = 'not characterized at every corner'
        elif kind == 'logic' and len(cell.inputs) >= 4:
            excluded[name] = f'logic cell with {len(cell.inputs)} inputs (four or more)'
        elif kind == 'latch':
            excluded[name] = 'latch outside an integrated clock gate'
        elif kind == 'delay':
            excluded[name] = f'delay cell ({cell.intrinsic:.3f} ns unloaded)'
        else:
            approved[name] = kind
    clock_buffers = sorted(name for name in approved if classes[name] == 'buffer' and name not in weak)
    clock_inverters = sorted(name for name in approved if classes[name] == 'inverter' and name not in weak)
    data_only = sorted(name for name in approved if name in weak)
    return approved, excluded, clock_buffers, clock_inverters, data_only


# OUTPUT FILES

def write_lists(folder, sources, reference, cells, approved, excluded, clock_buffers, clock_inverters, data_only):
    os.makedirs(folder, exist_ok=True)
    header = ('# Generated by scripts/cell_list.py from ' + ' '.join(os.path.basename(path) for path in sources)
              + '; delays at ' + os.path.basename(reference) + '\n')

    with open(os.path.join(folder, 'approved.txt'), 'w') as handle:
        handle.write(header)
        for name in sorted(approved):
            use = 'data only, never in a clock tree' if name in data_only else 'all'
            handle.write(f'{name}\t{approved[name]}\t{use}\n')

    with open(os.path.join(folder, 'excluded.txt'), 'w') as handle:
        handle.write(header)
        for name in sorted(excluded):
            handle.write(f'{name}\t{excluded[name]}\n')
        for name in data_only:
            handle.write(f'{name}\tminimum drive, excluded from clock trees only\n')

    with open(os.path.join(folder, 'dont_use.txt'), 'w') as handle:
        handle.write(header)
        for name in sorted(excluded):
            handle.write(name + '\n')

    with open(os.path.join(folder, 'clock_buffers.txt'), 'w') as handle:
        handle.write(header)
        for name in clock_buffers:
            handle.write(name + '\n')

    with open(os.path.join(folder, 'clock_inverters.txt'), 'w') as handle:
        handle.write(header)
        for name in clock_inverters:
            handle.write(name + '\n')

    # Make include for the physical flow
    with open(os.path.join(folder, 'cells.mk'), 'w') as handle:
        handle.write(header)
        handle.write('CELL_LIST_DONT_USE := ' + ' '.join(sorted(excluded)) + '\n')
        handle.write('CELL_LIST_CLOCK_BUFFERS := ' + ' '.join(clock_buffers) + '\n')
        handle.write('CELL_LIST_CLOCK_INVERTERS := ' + ' '.join(clock_inverters) + '\n')
        handle.write('CELL_LIST_DATA_ONLY := ' + ' '.join(data_only) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Write the approved cell list and the files the flow reads from it.')
    parser.add_argument('--out', required=True, help='folder for the lists')
    parser.add_argument('libs', nargs='*', help='Liberty files (default: every corner of the kit)')
    options = parser.parse_args()

    sources = options.libs
    if not sources:
        pattern = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                               'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib')
        sources = sorted(glob.glob(pattern))
    if not sources:
        sys.exit('cell_list: no Liberty files found')

    cells, corners, reference = read_cells(sources)
    classes = classify(cells)
    approved, excluded, clock_buffers, clock_inverters, data_only = decide(cells, classes, corners)
    if not approved or not excluded or not clock_buffers:
        sys.exit('cell_list: the Liberty gave an empty class; refusing to write the lists')
    write_lists(options.out, sources, reference, cells, approved, excluded, clock_buffers, clock_inverters, data_only)

    print(f'cell_list: {len(cells)} cells, {len(approved)} approved, {len(excluded)} excluded, '
          f'{len(clock_buffers)} clock buffers, {len(data_only)} data only')


if __name__ == '__main__':
    main()
