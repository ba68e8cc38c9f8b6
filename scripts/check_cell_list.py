#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_list import read_cells  # noqa: E402

WORD = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S')
NET = re.compile(r'^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?$')
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1', 'logic'}


class NetlistError(Exception):
    pass


# NETLIST READER

class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []          # (cell, name, {pin: connection text})
        self.aliases = {}


def clean(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return text


def net_name(text):
    text = text.strip()
    match = NET.match(text)
    if not match:
        return None
    base = match.group(1)
    if base.startswith('\\'):
        base = base[1:]
    index = re.sub(r'\s+', '', match.group(2) or '')
    return base + index


def split_connections(body, where):
    pins = {}
    depth = 0
    current = ''
    parts = []
    for character in body:
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        parts.append(current)
    for part in parts:
        match = re.match(r'\s*\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', part, flags=re.S)
        if not match:
            raise NetlistError(f'{where}: connection by position or unreadable pin "{part.strip()[:60]}"')
        pins[match.group(1).lstrip('\\')] = match.group(2).strip()
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = clean(handle.read())
    modules = {}
    current = None
    statements = []

    # Split into statements at semicolons and the keyword endmodule, keeping escaped names whole
    buffer = ''
    index = 0
    while index < len(text):
        character = text[index]
        if character == '\\':
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            buffer += text[index:end]
            index = end
            continue
        if character == ';':
            statements.append(buffer.strip())
            buffer = ''
        else:
            buffer += character
            if buffer.endswith('endmodule') and (len(buffer) == 9 or not (buffer[-10].isalnum() or buffer[-10] == '_')):
                head = buffer[:-9].strip()
                if head:
                    statements.append(head)
                statements.append('endmodule')
                buffer = ''
        index += 1
    if buffer.strip():
        raise NetlistError(f'{path}: text after the last statement: "{buffer.strip()[:60]}"')

    for statement in statements:
        if not statement:
            continue
        while statement.startswith('`'):
            line, _, rest = statement.partition('\n')
            if not line.startswith('`timescale') and not line.startswith('`default_nettype'):
                raise NetlistError(f'{path}: compiler directive not read: "{line.strip()}"')
            statement = rest.strip()
        if not statement:
            continue
        words = WORD.findall(statement)
        first = words[0]
        if first == 'module':
            if current is not None:
                raise NetlistError(f'{path}: module {words[1]} inside module {current.name}')
            current = Module(words[1].lstrip('\\'))
            modules[current.name] = current
            continue
        if first == 'endmodule':
            if current is None:
                raise NetlistError(f'{path}: endmodule without module')
            current = None
            continue
        if current is None:
            raise NetlistError(f'{path}: statement outside a module: "{statement[:60]}"')
        if first in DECLARATIONS:
            continue
        if first == 'assign':
            left, equals, right = statement[len('assign'):].partition('=')
            if not equals:
                raise NetlistError(f'{path}: unreadable assign "{statement[:60]}"')
            target = net_name(left)
            source = net_name(right)
            if target and source:
                current.aliases[target] = source
            continue
        match = re.match(r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)\s*\((.*)\)\s*$',
                         statement, flags=re.S)
        if not match:
            raise NetlistError(f'{path}: statement not read: "{" ".join(statement.split())[:80]}"')
        cell = match.group(1).lstrip('\\')
        name = match.group(3).lstrip('\\')
        pins = split_connections(match.group(4), f'{path}: instance {name}')
        current.instances.append((cell, name, pins))
    if current is not None:
        raise NetlistError(f'{path}: module {current.name} has no endmodule')
    if not modules:
        raise NetlistError(f'{path}: no module found')
    return modules


# APPROVED LIST

def read_list(path, columns):
    if not os.path.isfile(path):
        raise NetlistError(f'{path}: missing; run scripts/cell_list.py first')
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < columns:
                raise NetlistError(f'{path}: unreadable line "{line.strip()}"')
            rows[fields[0]] = fields[1:]
    if not rows:
        raise NetlistError(f'{path}: empty')
    return rows


# CHECKS

def multiplicity(modules, top):
    counts = Counter()

    def visit(name, times):
        counts[name] += times
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                visit(cell, times)

    visit(top, 1)
    return counts


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f'top module {wanted} not in the netlist')
        return wanted
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f'cannot tell the top module among {", ".join(sorted(tops))}; give --top')
    return tops[0]


def clock_tree_misuse(module, cells, approved, clock_pins):
    # Walk back from every clock pin through buffers, inverters and clock gates.
    drivers = {}
    for cell, name, pins in module.instances:
        facts = cells.get(cell)
        if facts is None:
            continue
        for pin in facts.outputs:
            net = net_name(pins.get(pin, ''))
            if net:
                drivers[net] = (cell, name, pins)

    def resolve(net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    found = []
    visited = set()
    for cell, name, pins in module.instances:
        for pin in clock_pins(cell):
            start = net_name(pins.get(pin, ''))
            pending = [start] if start else []
            while pending:
                net = resolve(pending.pop())
                if net in visited or net not in drivers:
                    continue
                visited.add(net)
                driver_cell, driver_name, driver_pins = drivers[net]
                kind, use = approved.get(driver_cell, ['', ''])[:2]
                if kind in ('buffer', 'inverter', 'clock gate'):
                    if use != 'all':
                        found.append((driver_cell, driver_name))
                    facts = cells[driver_cell]
                    inputs = facts.clock_pins if kind == 'clock gate' else facts.inputs
                    for input_pin in inputs:
                        upstream = net_name(driver_pins.get(input_pin, ''))
                        if upstream:
                            pending.append(upstream)
    return found


def check(path, options, cells, approved, excluded, macro_clock_pins):
    modules = read_netlist(path)
    top = find_top(modules, options.top)
    times = multiplicity(modules, top)

    def is_macro(cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.macro)

    def clock_pins(cell):
        if cell in cells:
            return cells[cell].clock_pins
        return macro_clock_pins.get(cell, [])

    total = Counter()
    offending = Counter()
    examples = defaultdict(list)
    problems = []
    for name, count in times.items():
        module = modules[name]
        for cell, instance, _ in module.instances:
            if cell in modules:
                continue
            if cell in approved:
                total[approved[cell][0]] += count
            elif is_macro(cell):
                total['macro'] += count
            else:
                offending[cell] += count
                if len(examples[cell]) < 3:
                    examples[cell].append(f'{name}/{instance}' if name != top else instance)
        for cell, instance in clock_tree_misuse(module, cells, approved, clock_pins):
            problems.append(f'{cell} {instance}: {approved[cell][1]}, but drives a clock pin')
            offending[cell + ' (clock tree)'] += count

    instances = sum(total.values()) + sum(count for cell, count in offending.items() if not cell.endswith(')'))
    if instances == 0:
        raise NetlistError(f'{path}: no cell instances found')

    print(f'{path}: top {top}, {instances} instances')
    for kind, count in sorted(total.items()):
        print(f'  {kind:12} {count}')
    for cell, count in sorted(offending.items()):
        if cell.endswith(')'):
            continue
        reason = excluded[cell][0] if cell in excluded else 'not in the library nor a listed macro'
        print(f'  OFF LIST {cell}: {count} ({reason}), e.g. {", ".join(examples[cell])}')
    for problem in problems:
        print(f'  OFF LIST {problem}')
    return sum(offending.values())


def main():
    parser = argparse.ArgumentParser(description='Count the instances of gate netlists that lie off the approved cell list.')
    parser.add_argument('--cells', default='build/cells', help='folder written by cell_list.py')
    parser.add_argument('--lib', default=None, help='standard-cell Liberty for pins (default: the kit\'s slow corner)')
    parser.add_argument('--macro', action='append', default=[], help='cell name pattern of a macro or hardened block')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty of a macro, for its clock pins')
    parser.add_argument('--clock-pin', action='append', default=[], help='CELL/PIN of a macro clock pin')
    parser.add_argument('--top', default=None, help='top module (default: the one nothing instantiates)')
    parser.add_argument('netlists', nargs='+')
    options = parser.parse_args()

    try:
        approved = read_list(os.path.join(options.cells, 'approved.txt'), 3)
        excluded = read_list(os.path.join(options.cells, 'excluded.txt'), 2)
        library = options.lib or os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                              'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib')
        cells, _, _ = read_cells([library])
        macro_clock_pins = defaultdict(list)
        for pattern in options.macro_lib:
            paths = glob.glob(pattern)
            if not paths:
                raise NetlistError(f'{pattern}: no macro Liberty found')
            macros, _, _ = read_cells(paths)
            for name, facts in macros.items():
                macro_clock_pins[name].extend(facts.clock_pins)
        for entry in options.clock_pin:
            cell, _, pin = entry.partition('/')
            macro_clock_pins[cell].append(pin)

        failures = 0
        for path in options.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f'{path}: no such netlist')
            failures += check(path, options, cells, approved, excluded, macro_clock_pins)
    except Exception as error:
        print(f'check_cell_list: FAIL (could not check) {error}')
        sys.exit(2)

    if failures:
        print(f'check_cell_list: FAIL, {failures} instances off the approved list')
        sys.exit(1)
    print('check_cell_list: PASS, every instance is on the approved list')


if __name__ == '__main__':
    main()
