#!/usr/bin/env python3
"""Picture of a global route's overflow over the placed top.

Reads the router's congestion report (one entry per gcell edge over its
capacity), the top's DEF and the partition's abstract, and draws the
partitions, their signal pins, the top's cells and each overflowing gcell
coloured by its overflow, for the whole strip and for a window. Prints the
overflow by band and by 200 um column, which the run record quotes.

Run with a Python that has the klayout module.
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

PARTITION = 'wf_beam'
CLASSES = ((1, 2, '#f0c000'), (3, 4, '#ff7000'), (5, 999, '#e00000'))


class MapError(Exception):
    pass


def read_report(path):
    text = open(path).read()
    entries = re.findall(r'violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)'
                         r'\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', text, re.S)
    if text.count('violation type:') != len(entries):
        raise MapError(f'{path}: {text.count("violation type:")} entries, {len(entries)} understood')
    return [(kind, int(capacity), int(usage), int(over), *map(float, box))
            for kind, capacity, usage, over, *box in entries]


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / unit for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    partitions, cells = [], []
    for name, cell, x, y in re.findall(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section):
        point = (float(x) / unit, float(y) / unit)
        if cell == PARTITION:
            partitions.append((name, *point))
        elif not re.search(r'fill|decap|tap', cell, re.I):
            cells.append(point)
    if not partitions:
        raise MapError(f'{path}: no {PARTITION} instance')
    return die, partitions, cells


def read_lef(path):
    text = open(path).read()
    size = [float(v) for v in re.search(r'MACRO ' + PARTITION + r'.*?SIZE (\S+) BY (\S+)', text, re.S).groups()]
    pins = []
    for name, body in re.findall(r'\n  PIN (\S+)\n(.*?)\n  END \1', text, re.S):
        if 'USE SIGNAL' not in body and 'USE CLOCK' not in body:
            continue
        rect = re.search(r'RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', body[body.find('PORT'):])
        if rect:
            pins.append([float(v) for v in rect.groups()])
    if not pins:
        raise MapError(f'{path}: no signal pins')
    return size, pins


def summary(entries, die_height, partitions, size):
    bottom = min(y for _, _, y in partitions)
    top = bottom + size[1]
    lines = []
    total = sum(entry[3] for entry in entries)
    lines.append(f'overflow: {total} tracks on {len(entries)} gcell edges')
    by_place = collections.Counter()
    for kind, capacity, usage, over, x0, y0, x1, y1 in entries:
        middle = (y0 + y1) / 2
        band = 'north band' if middle >= top else 'south band' if middle <= bottom else 'partition rows'
        by_place[(band, kind.lower(), int(x0 // 200) * 200)] += over
    for (band, kind, x), over in sorted(by_place.items()):
        lines.append(f'  {band:14} {kind:10} x {x:5d} to {x + 200:5d} um: {over:4d} tracks')
    worst = max(entries, key=lambda entry: entry[3]) if entries else None
    if worst:
        lines.append(f'worst edge: {worst[0].lower()}, capacity {worst[1]}, usage {worst[2]}, '
                     f'at ({worst[4]:.1f}, {worst[5]:.1f})')
    return lines


def picture(out, die, partitions, size, pins, cells, entries, window, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('map')
    layers = {}

    def layer(name, index):
        layers[name] = layout.layer(index, 0)
        return layers[name]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layer('die', 1)).insert(box(*die))
    for _, x, y in partitions:
        top.shapes(layer('partition', 2)).insert(box(x, y, x + size[0], y + size[1]))
        for x0, y0, x1, y1 in pins:
            # Pins are drawn a little larger than they are, so that they show at this scale.
            cx, cy = x + (x0 + x1) / 2, y + (y0 + y1) / 2
            top.shapes(layer('pin', 3)).insert(box(cx - 0.4, cy - 3, cx + 0.4, cy + 3))
    cell_layer = layer('cell', 4)
    for x, y in cells:
        top.shapes(cell_layer).insert(box(x, y, x + 2.0, y + 2.0))
    for index, (low, high, _) in enumerate(CLASSES):
        target = layer(f'over{low}', 10 + index)
        for _, _, _, over, x0, y0, x1, y1 in entries:
            if low <= over <= high:
                top.shapes(target).insert(box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    colours = {'die': ('#000000', False), 'partition': ('#b0b0d0', True), 'cell': ('#60a060', True)}
    for low, _, colour in CLASSES:
        colours[f'over{low}'] = (colour, True)
    colours['pin'] = ('#0000ff', True)
    for name, (colour, filled) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(layers[name]).layer}/0@{index + 1}'
        properties.visible = True
        value = int(colour[1:], 16)
        properties.frame_color = value
        properties.fill_color = value
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(*window) if window else db.DBox(*die).enlarged(20, 20)
    height = max(100, int(width * target.height() / target.width()))
    view.save_image_with_options(out, width, height, 0, 0, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', required=True, help="the router's global-route congestion report")
    parser.add_argument('--def', dest='def_path', required=True, help="the top's DEF")
    parser.add_argument('--lef', required=True, help="the partition's abstract")
    parser.add_argument('--out', required=True, help='PNG of the whole strip')
    parser.add_argument('--window', help='x0,y0,x1,y1 in um: a second picture of this window')
    parser.add_argument('--window-out', help='PNG of the window')
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--summary', help='where to write the overflow by band and column')
    options = parser.parse_args()
    try:
        entries = read_report(options.report)
        die, partitions, cells = read_def(options.def_path)
        size, pins = read_lef(options.lef)
        lines = summary(entries, die[3], partitions, size)
        picture(options.out, die, partitions, size, pins, cells, entries, None, options.width)
        if options.window:
            if not options.window_out:
                raise MapError('--window needs --window-out')
            window = [float(v) for v in options.window.split(',')]
            picture(options.window_out, die, partitions, size, pins, cells, entries, window, options.width)
    except (OSError, MapError, AttributeError, ValueError) as error:
        print(f'congestion map: {error}')
        return 1
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if options.summary:
        with open(options.summary, 'w') as handle:
            handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
