#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
# The specification's utilization is 52%, counted on the routed partition, and
# the outline is derived from the synthesis with the growth that routed
# partitions showed, so the routed figure must land within one point.
UTILIZATION_PCT = 52.0
UTILIZATION_BAND = 1.0
# Spare cells, with their ties and diodes, count in the utilization and may
# take this share of the core on their own
SPARE_LIMIT_POINTS = 0.4
CHANNEL_UM = 40.0
HOLD_BUFFER_PCT = {'partition': 10.0, 'top': 8.0}
HOLD_BUFFER_NAMES = 'hold[0-9]*'
BOUNDARY_SKEW_NS = {'slow': 0.2, 'fast': 0.1}
# The budget holds for the functional partition pins in the functional mode; the
# scan pins and the shift mode are reported only.
SCAN_PIN = re.compile(r'/scan_\w+(\[\d+\])?$')


class CannotCheck(Exception):
    pass


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotCheck(f'{path}: no such LEF')
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ('MACRO', 'SITE') and name is None:
                    name = words[1]
                    masters[name] = {'class': '', 'size': None}
                elif name and words[:1] == ['CLASS']:
                    masters[name]['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif name and words[:1] == ['SIZE'] and len(words) >= 4:
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words == ['END', name]:
                    name = None
    if not masters:
        raise CannotCheck(f'no MACRO in {" ".join(paths)}')
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise CannotCheck(f'{path}: no such DEF')
    design = {'rows': [], 'components': []}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS' and len(words) >= 4:
                design['dbu'] = float(words[3])
            elif words[0] == 'ROW' and len(words) >= 12:
                design['rows'].append({'site': words[2], 'x': float(words[3]), 'y': float(words[4]),
                                       'count': int(words[7]), 'step': float(words[11])})
            elif words[0] == 'COMPONENTS':
                inside = True
            elif inside and words[:2] == ['END', 'COMPONENTS']:
                inside = False
            elif inside:
                statement.extend(words)
                if statement[-1] == ';':
                    design['components'].append(component(statement, path))
                    statement = []
    if 'dbu' not in design:
        raise CannotCheck(f'{path}: no UNITS line')
    if not design['components']:
        raise CannotCheck(f'{path}: no COMPONENTS')
    return design


def component(words, path):
    if words[0] != '-' or len(words) < 3:
        raise CannotCheck(f'{path}: unreadable component "{" ".join(words[:6])}"')
    found = {'name': words[1].replace('\\', ''), 'master': words[2], 'status': 'UNPLACED'}
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and index + 5 < len(words):
            found.update(status=word, x=float(words[index + 2]), y=float(words[index + 3]),
                         orient=words[index + 5])
    return found


def size_of(item, masters, dbu):
    master = masters.get(item['master'])
    if master is None or master['size'] is None:
        raise CannotCheck(f'no LEF size for {item["master"]} ({item["name"]})')
    width, height = (value * dbu for value in master['size'])
    if item.get('orient') in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return width, height


def is_physical_only(master_name, master):
    return 'SPACER' in master['class'] or re.search(r'fill|decap', master_name) is not None


def cell_areas(design, masters, decaps=None):
    """Standard-cell and macro areas in um2, fill and decap left out; decap areas go into decaps."""
    dbu = design['dbu']
    cells = defaultdict(float)
    macros = 0.0
    for item in design['components']:
        master = masters.get(item['master'])
        if master is None:
            raise CannotCheck(f'no LEF for {item["master"]} ({item["name"]})')
        width, height = size_of(item, masters, dbu)
        area = width * height / dbu / dbu
        if master['class'].startswith('BLOCK'):
            macros += area
        elif master['class'].startswith('CORE') and not is_physical_only(item['master'], master):
            cells[item['name']] = area
        elif decaps is not None and 'decap' in item['master']:
            decaps[item['name']] = area
    return cells, macros


def header(check, run, files):
    print(f'{check}: run {run}')
    for path in files:
        print(f'  read {path}')


# CHECKS

def utilization(options):
    header('utilization', options.run, [options.def_file] + options.lef)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    if not design['rows']:
        raise CannotCheck(f'{options.def_file}: no rows')
    dbu = design['dbu']
    heights = {}
    for row in design['rows']:
        site = masters.get(row['site'])
        if site is None or site['size'] is None:
            raise CannotCheck(f'no LEF size for site {row["site"]}')
        heights[row['site']] = site['size'][1] * dbu
    west = min(row['x'] for row in design['rows'])
    south = min(row['y'] for row in design['rows'])
    east = max(row['x'] + row['count'] * row['step'] for row in design['rows'])
    north = max(row['y'] + heights[row['site']] for row in design['rows'])
    core = (east - west) * (north - south) / dbu / dbu
    decaps = {}
    cells, macros = cell_areas(design, masters, decaps)
    figure = 100.0 * (sum(cells.values()) + macros) / core
    low, high = UTILIZATION_PCT - UTILIZATION_BAND, UTILIZATION_PCT + UTILIZATION_BAND
    print(f'  standard cells {sum(cells.values()):,.0f} um2 ({len(cells)}), macros {macros:,.0f} um2, '
          f'core {core:,.0f} um2')
    print(f'  utilization {figure:.1f}%, limit {UTILIZATION_PCT:.0f}% +/- {UTILIZATION_BAND:.0f} points '
          f'({low:.0f} to {high:.0f}%)')

    # Decap cells fill row space and are reported, not judged
    with_decaps = 100.0 * (sum(cells.values()) + sum(decaps.values()) + macros) / core
    print(f'  decap cells {sum(decaps.values()):,.0f} um2 ({len(decaps)}), '
          f'utilization with them {with_decaps:.1f}% (not judged)')

    spares = {name: area for name, area in cells.items() if name.startswith('spare_')}
    spare_points = 100.0 * sum(spares.values()) / core
    spares_fit = spare_points <= SPARE_LIMIT_POINTS
    if spares:
        print(f'  spare cells {sum(spares.values()):,.3f} um2 ({len(spares)}), {spare_points:.4f} points of the core, '
              f'limit {SPARE_LIMIT_POINTS} points: {"pass" if spares_fit else "FAIL"}')
    else:
        print('  no spare cells')
    return low <= figure <= high and spares_fit


def channels(options):
    header('channels', options.run, [options.def_file] + options.lef)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    dbu = design['dbu']
    blocks = []
    for item in design['components']:
        if fnmatch.fnmatchcase(item['master'], options.partition):
            if item['status'] == 'UNPLACED':
                raise CannotCheck(f'partition {item["name"]} is not placed')
            width, height = size_of(item, masters, dbu)
            blocks.append((item['x'], item['y'], item['x'] + width, item['y'] + height, item['name']))
    if len(blocks) < 2:
        raise CannotCheck(f'{len(blocks)} instances of {options.partition}, so no channel to measure')
    blocks.sort()
    passed = True
    for west, east in zip(blocks, blocks[1:]):
        overlap = min(west[3], east[3]) - max(west[1], east[1])
        if overlap <= 0:
            raise CannotCheck(f'{west[4]} and {east[4]} do not face each other across a channel')
        width = (east[0] - west[2]) / dbu
        print(f'  channel {west[4]} to {east[4]}: {width:.2f} um, limit {CHANNEL_UM:.0f} um')
        passed = passed and 0.0 <= width <= CHANNEL_UM
        if width < 0.0:
            print(f'  {west[4]} and {east[4]} overlap')
    return passed


def hold_buffers(options):
    header('hold buffers', options.run, [options.def_file] + options.lef)
    masters = read_lef(options.lef)
    design = read_def(options.def_file)
    cells, _ = cell_areas(design, masters)
    if not cells:
        raise CannotCheck(f'{options.def_file}: no standard cells')
    hold = {name: area for name, area in cells.items() if fnmatch.fnmatchcase(name, options.pattern)}
    limit = HOLD_BUFFER_PCT[options.level]
    figure = 100.0 * sum(hold.values()) / sum(cells.values())
    print(f'  {len(hold)} cells named {options.pattern}, {sum(hold.values()):,.0f} um2 '
          f'of {sum(cells.values()):,.0f} um2 standard cells')
    print(f'  hold buffers {figure:.2f}% of standard-cell area, limit under {limit:.0f}% ({options.level})')
    return figure < limit


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise CannotCheck(f'{path}: missing')
    with open(path, newline='') as handle:
        rows = list(csv.reader(handle, delimiter='\t'))
    if any(len(row) != columns for row in rows):
        raise CannotCheck(f'{path}: a line without {columns} fields')
    return rows


def flat_runs(folder):
    summaries = sorted(glob.glob(os.path.join(folder, '*.summary.tsv')))
    if not summaries:
        raise CannotCheck(f'{folder}: no flat timing summary')
    runs = []
    for path in summaries:
        figures = dict(read_tsv(path, 2))
        if figures.get('complete') != 'yes':
            raise CannotCheck(f'{path}: the timing session did not finish')
        figures['path'] = path
        runs.append(figures)
    modes = {run['mode'] for run in runs}
    corners = {run['corner'] for run in runs}
    if len(runs) != len(modes) * len(corners) or len(corners) < 2 or len(modes) < 2:
        raise CannotCheck(f'{folder}: runs for {sorted(modes)} by {sorted(corners)}, not every mode at both corners')
    return runs


def flat(options):
    columns = [('setup_ns', 'setup'), ('hold_ns', 'hold'), ('hold_violators', 'hold ends'),
               ('top_to_partition_setup_ns', 'top>part setup'), ('top_to_partition_hold_ns', 'top>part hold'),
               ('top_to_partition_hold_violators', 'top>part hold ends'),
               ('partition_to_top_setup_ns', 'part>top setup'), ('partition_to_top_hold_ns', 'part>top hold')]
    passed = True
    for folder in options.folders:
        runs = flat_runs(folder)
        first = runs[0]
        header('flat timing', first['stage'], [run['path'] for run in runs])
        print(f'  clocks {first["clocks"]}, parasitics {os.path.dirname(first["top_spef"]) or first["top_spef"]}'
              + (' (wires not annotated)' if first['top_spef'] == 'none' else ''))
        print('  ' + ' '.join(f'{title:>18}' for _, title in [('', 'mode corner')] + columns))
        for run in runs:
            label = f'{run["mode"]} {run["corner"].split("_")[0]}'
            print('  ' + ' '.join(f'{value:>18}' for value in [label] + [run[key] for key, _ in columns]))
        worst_setup = min(float(run['setup_ns']) for run in runs)
        worst_hold = min(float(run['hold_ns']) for run in runs)
        print(f'  worst setup {worst_setup:.3f} ns, worst hold {worst_hold:.3f} ns, limit 0 ns')
        if folder == options.folders[-1] and not options.report_only:
            passed = worst_setup >= 0.0 and worst_hold >= 0.0
            if first['top_spef'] == 'none':
                print('  no parasitics were read, so the slack is not a sign-off figure')
                passed = False
    return passed


def skew(options):
    runs = flat_runs(options.folder)
    header('port register clocks', runs[0]['stage'],
           [run['path'].replace('.summary.tsv', '.registers.tsv') for run in runs])
    if runs[0]['clocks'] != 'propagated':
        raise CannotCheck(f'clocks were {runs[0]["clocks"]} in this run, so there is no insertion delay to report')
    print('  latencies are the late arrival of the rising edge at the clock pin; spread is max - min')
    print('  boundary skew of a pin: the larger of top max - partition min and partition max - top min')
    passed = True
    judged = set()
    for run in runs:
        corner = run['corner'].split('_')[0]
        rows = read_tsv(run['path'].replace('.summary.tsv', '.registers.tsv'), 6)[1:]
        if not rows:
            raise CannotCheck(f'{run["path"]}: no port registers')
        late = defaultdict(list)
        boundary = defaultdict(lambda: defaultdict(list))
        for group, side, _, clock, _, late_ns in rows:
            value = float(late_ns)
            if group == 'ports':
                late[(clock, f'top ports, {side}')].append(value)
            else:
                late[(clock, f'boundary, {side} side')].append(value)
                boundary[group][side].append(value)
        print(f'  {run["mode"]} {corner}')
        for (clock, group), values in sorted(late.items()):
            print(f'    {clock:10} {group:26} {len(values):5} registers, insertion mean {sum(values) / len(values):.3f} ns, '
                  f'min {min(values):.3f}, max {max(values):.3f}, spread {max(values) - min(values):.3f} ns')
        pairs = [(max(max(sides['top']) - min(sides['partition']), max(sides['partition']) - min(sides['top'])), pin)
                 for pin, sides in boundary.items() if sides['top'] and sides['partition']]
        if not pairs:
            raise CannotCheck(f'{run["path"]}: no boundary pin has registers on both sides')
        worst, pin = max(pairs)
        print(f'    worst boundary skew {worst:.3f} ns at {pin}, all pins')
        budget = BOUNDARY_SKEW_NS.get(corner)
        if run['mode'] != 'func':
            continue
        if budget is None:
            raise CannotCheck(f'{run["path"]}: no boundary skew budget for corner {corner}')
        functional = [(value, name) for value, name in pairs if not SCAN_PIN.search(name)]
        if not functional:
            raise CannotCheck(f'{run["path"]}: no functional boundary pin')
        worst, pin = max(functional)
        over = sum(1 for value, _ in functional if value > budget)
        print(f'    worst boundary skew {worst:.3f} ns at {pin}, functional pins, budget {budget:.1f} ns: '
              f'{over} of {len(functional)} pins over')
        passed = passed and over == 0
        judged.add(corner)
    if judged != set(BOUNDARY_SKEW_NS):
        raise CannotCheck(f'functional mode judged at {sorted(judged)}, not at every corner with a budget')
    return passed


def main():
    parser = argparse.ArgumentParser(description='Hold a run to the targets that sign-off does not measure.')
    commands = parser.add_subparsers(dest='check', required=True)

    def layout_command(name, help_text):
        command = commands.add_parser(name, help=help_text)
        command.add_argument('--run', required=True, help='name of the run or stage')
        command.add_argument('--def', dest='def_file', required=True)
        command.add_argument('--lef', action='append', required=True)
        return command

    layout_command('utilization', 'standard cells and macros over the core area of a partition')
    command = layout_command('channels', 'widths of the channels between partitions at the top')
    command.add_argument('--partition', default='wf_beam', help='master of the partitions')
    command = layout_command('hold-buffers', 'area of hold buffers over standard-cell area')
    command.add_argument('--level', choices=sorted(HOLD_BUFFER_PCT), required=True)
    command.add_argument('--pattern', default=HOLD_BUFFER_NAMES, help='instance names of hold buffers')
    command = commands.add_parser('flat', help='slack of flat timing runs; the last folder is judged')
    command.add_argument('--report-only', action='store_true')
    command.add_argument('folders', nargs='+')
    command = commands.add_parser('skew', help='clock insertion delay and skew at port registers')
    command.add_argument('folder')
    options = parser.parse_args()

    check = {'utilization': utilization, 'channels': channels, 'hold-buffers': hold_buffers, 'flat': flat,
             'skew': skew}[options.check]
    try:
        passed = check(options)
    except (CannotCheck, OSError, ValueError, KeyError, IndexError) as error:
        print(f'{options.check}: FAIL (could not check) {error}')
        return 2
    print(f'{options.check}: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
