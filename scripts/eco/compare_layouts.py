#!/usr/bin/env python3
"""Compare a routed layout with its metal-only ECO, DEF against DEF.

Exit 1 when a cell, pin, the outline or a supply net differs, or when a net
whose connections are unchanged was rerouted; exit 2 when an input cannot be
read.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r'^\s*-\s+(.*?);\s*$', re.S | re.M)
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
FILL = re.compile(r'LAYER\s+(\S+)(.*)', re.S)
POINT = re.compile(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)')


class Unreadable(Exception):
    pass


def sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if not re.search(r'^END DESIGN', text, re.M):
        raise Unreadable(f'{path} ends before END DESIGN')
    found = {}
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'FILLS'):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        if match:
            found[name] = match.group(1)
        elif name in ('COMPONENTS', 'NETS'):
            raise Unreadable(f'{path} has no {name} section')
    die = re.search(r'^DIEAREA .*?;', text, re.M)
    found['DIEAREA'] = die.group(0) if die else ''
    return found


def cells(text):
    placed = {}
    for statement in STATEMENT.findall(text):
        words = statement.split()
        placed[words[0]] = ' '.join(words[1:])
    return placed


def nets(text):
    found = {}
    for statement in STATEMENT.findall(text):
        name, _, rest = statement.partition(' ')
        head, plus, routing = rest.partition('+')
        connections = frozenset(CONNECTION.findall(head))
        found[name.strip()] = (connections, ' '.join((plus + routing).split()))
    return found


def fills(text):
    shapes = set()
    for statement in STATEMENT.findall(text or ''):
        match = FILL.match(statement.strip())
        if match:
            points = tuple(int(value) for point in POINT.findall(match.group(2)) for value in point)
            shapes.add((match.group(1),) + points)
    return shapes


def slacks(path):
    # Lines of the flow's judgement report: corner, check, WNS and TNS in ns
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'(\S+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns', line)
                if match:
                    found[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if not found:
        raise Unreadable(f'no slack lines in {path}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='DEF of the release')
    parser.add_argument('--after', required=True, help='DEF after the ECO')
    parser.add_argument('--eco-report', help="the stage's own report, printed first")
    parser.add_argument('--timing-before', help="the release's final judgement report")
    parser.add_argument('--timing-after', help="the ECO variant's final judgement report")
    args = parser.parse_args()

    try:
        before = sections(args.before)
        after = sections(args.after)
        timing = None
        if args.timing_before or args.timing_after:
            timing = (slacks(args.timing_before), slacks(args.timing_after))
        report = open(args.eco_report).read() if args.eco_report else ''
    except (Unreadable, OSError, TypeError) as error:
        print(f'compare_layouts: {error}')
        return 2

    faults = []
    print(report, end='')

    # CELLS
    cells_before = cells(before['COMPONENTS'])
    cells_after = cells(after['COMPONENTS'])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after)
                     if cells_before[name] != cells_after[name])
    print(f'cells: {len(cells_before)} before, {len(added)} added, {len(removed)} removed, '
          f'{len(changed)} moved or resized')
    for name in (added + removed + changed)[:20]:
        print(f'  {name}: {cells_before.get(name, "-")} -> {cells_after.get(name, "-")}')
    if added or removed or changed:
        faults.append('cells differ')
    for name in ('DIEAREA', 'PINS', 'SPECIALNETS'):
        same = ' '.join(before.get(name, '').split()) == ' '.join(after.get(name, '').split())
        print(f'{name.lower()}: {"unchanged" if same else "CHANGED"}')
        if not same:
            faults.append(f'{name.lower()} differ')

    # NETS
    nets_before = nets(before['NETS'])
    nets_after = nets(after['NETS'])
    connected = sorted(name for name in set(nets_before) | set(nets_after)
                       if nets_before.get(name, (None,))[0] != nets_after.get(name, (None,))[0])
    rerouted = sorted(name for name in set(nets_before) | set(nets_after)
                      if nets_before.get(name, (None, None))[1] != nets_after.get(name, (None, None))[1])
    beside = [name for name in rerouted if name not in connected]
    print(f'nets with new connections: {len(connected)}: {" ".join(connected)}')
    print(f'nets rerouted: {len(rerouted)} of {len(nets_after)}, {len(beside)} of them with unchanged connections'
          + (f': {" ".join(beside[:20])}' if beside else ''))
    if beside:
        faults.append('nets beside the edit were rerouted')

    # FILL
    fill_before = fills(before.get('FILLS'))
    fill_after = fills(after.get('FILLS'))
    gone = fill_before - fill_after
    new = fill_after - fill_before
    print(f'fill shapes: {len(fill_before)} before, {len(gone)} taken out, {len(new)} drawn, {len(fill_after)} after')
    points = [shape[1:] for shape in gone | new]
    if points:
        xs = [value for shape in points for value in shape[0::2]]
        ys = [value for shape in points for value in shape[1::2]]
        print(f'  changed fill within ({min(xs)} {min(ys)}) ({max(xs)} {max(ys)}) in DEF units')

    # TIMING
    if timing:
        print('slack, ns          before      after')
        for key in sorted(timing[0]):
            worst_before = timing[0][key][0]
            worst_after = timing[1].get(key, (float('nan'),))[0]
            print(f'  {key[0]:6s} {key[1]:5s} WNS {worst_before:8.3f}  {worst_after:8.3f}')

    if faults:
        print(f'compare_layouts: FAIL, {", ".join(faults)}')
        return 1
    print('compare_layouts: cells, pins, outline and supply nets unchanged; only reconnected nets rerouted')
    return 0


if __name__ == '__main__':
    sys.exit(main())
