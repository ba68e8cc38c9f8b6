#!/usr/bin/env python3
"""Hold a placed wf_beam DEF and its flow settings to the partition floorplan."""

import argparse
import re
import sys

# FLOORPLAN TARGETS
UTILIZATION_TARGET = 52.0          # percent, cells and macros over the core
UTILIZATION_BELOW = 12.0           # room left for the clock tree and repair
UTILIZATION_ABOVE = 1.0
SRAM_MASTER = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
SRAM_COUNT = 4
PIN_CHANNEL_UM = (55.0, 95.0)       # 24 rows cleared the mouths in the global route
CHANNEL_DENSITY_MAX = 50.0         # percent of a pin channel that logic may fill
TOP_SIGNAL_LAYER = 'Metal5'
SUPPLY_PIN_LAYER = 'TopMetal1'
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
CORNER_SHARE = 0.1                 # scan pins lie in this share of the width at their corner
CHANNEL_UM = (20.0, 40.0)          # room for the top's vertical nets, and the limit between partitions

NORTH_PORTS = re.compile(r'^(clk_core|rst_core_n|in_\w+|cfg_\w+|sts_\w+|scan_mode|scan_en)(\[\d+\])?$')
SOUTH_PORTS = re.compile(r'^(out_\w+|scan_in|scan_out)(\[\d+\])?$')
PLAIN_FLOPS = re.compile(r'^sg13g2_dfrbpq?_\d+$')


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# READERS

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ('MACRO', 'SITE') and macro is None:
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                    macro = None
    return sizes


def def_statements(lines, section):
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if statement[-1] == ';':
            yield statement
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {'components': [], 'pins': [], 'blockages': [], 'rows': [], 'special': {}, 'wire_layers': set(),
              'nets': []}
    for line in lines:
        words = line.split()
        if words[:1] == ['UNITS']:
            design['dbu'] = float(words[3])
        elif words[:1] == ['DIEAREA']:
            numbers = [float(word) for word in words if re.match(r'^-?\d+(\.\d+)?$', word)]
            design['die'] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ['ROW']:
            design['rows'].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                   float(words[11]), words[2]))
    if 'dbu' not in design or 'die' not in design:
        raise ValueError(f'{path}: no UNITS or DIEAREA')

    for words in def_statements(lines, 'COMPONENTS'):
        status = next((word for word in words if word in ('PLACED', 'FIXED', 'COVER', 'UNPLACED')), 'UNPLACED')
        component = {'name': words[1], 'master': words[2], 'status': status}
        if status != 'UNPLACED':
            at = words.index(status)
            component['x'] = float(words[at + 2])
            component['y'] = float(words[at + 3])
            component['orient'] = words[at + 5]
        design['components'].append(component)

    for words in def_statements(lines, 'PINS'):
        pin = {'name': words[1], 'use': 'SIGNAL', 'layers': set(), 'status': 'UNPLACED', 'rects': []}
        shapes = []
        for index, word in enumerate(words):
            if word == 'USE':
                pin['use'] = words[index + 1]
            elif word == 'LAYER':
                pin['layers'].add(words[index + 1])
                corners = [float(number) for number in words[index + 2:index + 10] if re.match(r'^-?\d+$', number)]
                shapes.append((words[index + 1], corners[:4]))
            elif word in ('PLACED', 'FIXED', 'COVER'):
                pin['status'] = word
                pin['x'] = float(words[index + 2])
                pin['y'] = float(words[index + 3])
                # Shapes of each port are relative to its own placement point
                for layer, (x1, y1, x2, y2) in shapes:
                    pin['rects'].append((layer, pin['x'] + min(x1, x2), pin['y'] + min(y1, y2),
                                         pin['x'] + max(x1, x2), pin['y'] + max(y1, y2)))
                shapes = []
        design['pins'].append(pin)

    for words in def_statements(lines, 'BLOCKAGES'):
        if words[1] != 'PLACEMENT':
            continue
        numbers = [float(word) for word in words[words.index('RECT'):] if re.match(r'^-?\d+(\.\d+)?$', word)]
        density = float(words[words.index('PARTIAL') + 1]) if 'PARTIAL' in words else None
        design['blockages'].append({'rect': tuple(numbers[:4]), 'density': density, 'soft': 'SOFT' in words})

    for words in def_statements(lines, 'SPECIALNETS'):
        layers = {words[index + 1] for index, word in enumerate(words) if word in ('ROUTED', 'NEW', 'FIXED')}
        design['special'][words[1]] = layers

    for words in def_statements(lines, 'NETS'):
        design['nets'].append([(words[index + 1], words[index + 2]) for index, word in enumerate(words)
                               if word == '(' and index + 3 < len(words) and words[index + 3] == ')'])
        for index, word in enumerate(words):
            if word in ('ROUTED', 'NEW', 'FIXED') and index + 1 < len(words):
                design['wire_layers'].add(words[index + 1])
    return design


# GEOMETRY

def component_box(component, sizes, dbu):
    width, height = sizes[component['master']]
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width * dbu, component['y'] + height * dbu)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# CHECKS

def check_settings(settings, failures):
    failures.check(settings.get('MAX_ROUTING_LAYER') == TOP_SIGNAL_LAYER,
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    corners = settings.get('CORNERS', '').split()
    failures.check('slow' in corners and 'fast' in corners, f'CORNERS is "{" ".join(corners)}", not slow and fast')
    for name in ('MACRO_ROWS_HALO_X', 'MACRO_ROWS_HALO_Y'):
        failures.check(re.match(r'^\d+(\.\d+)?$', settings.get(name, '')) is not None, f'{name} is not set')


def check_design(design, settings, sizes, failures):
    dbu = design['dbu']
    die = design['die']
    components = [component for component in design['components'] if component['status'] != 'UNPLACED']
    failures.check(len(components) == len(design['components']),
                   f"{len(design['components']) - len(components)} instances are not placed")
    unknown = sorted({component['master'] for component in components if component['master'] not in sizes})
    if not failures.check(not unknown, f'no LEF size for {", ".join(unknown[:5])}'):
        return
    if not failures.check(design['rows'], 'the DEF has no rows'):
        return
    if not failures.check(design['rows'][0][5] in sizes, f"no LEF size for site {design['rows'][0][5]}"):
        return

    core = (min(row[0] for row in design['rows']), min(row[1] for row in design['rows']),
            max(row[0] + row[2] * row[4] for row in design['rows']),
            max(row[1] + sizes[row[5]][1] * dbu for row in design['rows']))

    # Utilization
    srams = [component for component in components if component['master'] == SRAM_MASTER]
    cells = [component for component in components if component['master'] != SRAM_MASTER
             and not re.search(r'fill|decap', component['master'])]
    used = sum(area(component_box(component, sizes, dbu)) for component in srams + cells)
    utilization = 100.0 * used / area(core)
    print(f'utilization {utilization:.1f}% ({used / dbu / dbu:,.0f} um2 of cells and SRAMs, '
          f'core {area(core) / dbu / dbu:,.0f} um2)')
    failures.check(UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization <= UTILIZATION_TARGET + UTILIZATION_ABOVE,
                   f'utilization {utilization:.1f}% is outside {UTILIZATION_TARGET - UTILIZATION_BELOW:.0f} '
                   f'to {UTILIZATION_TARGET + UTILIZATION_ABOVE:.0f}%')

    # SRAM column
    if not failures.check(len(srams) == SRAM_COUNT, f'{len(srams)} SRAMs, not {SRAM_COUNT}'):
        return
    srams.sort(key=lambda component: -component['y'])
    boxes = [component_box(component, sizes, dbu) for component in srams]
    site = design['rows'][0][4]
    for component, box in zip(srams, boxes):
        failures.check(component['status'] == 'FIXED', f"SRAM {component['name']} is not fixed")
        failures.check(component['x'] % 5 == 0 and component['y'] % 5 == 0,
                       f"SRAM {component['name']} is off the 0.005 um manufacturing grid")
        failures.check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"SRAM {component['name']} leaves the core")
        failures.check(core[2] - box[2] < site, f"SRAM {component['name']} is not against the east edge")
    failures.check(len({component['x'] for component in srams}) == 1, 'the SRAMs do not stand in one column')
    expected = ['N', 'FS'] * (SRAM_COUNT // 2)
    orients = [component['orient'] for component in srams]
    failures.check(orients == expected, f'SRAM orientations north to south are {orients}, not {expected}')
    channels = []
    for upper, lower in zip(boxes[0::2], boxes[1::2]):
        channel = (upper[0], lower[3], upper[2], upper[1])
        height = (channel[3] - channel[1]) / dbu
        failures.check(PIN_CHANNEL_UM[0] <= height <= PIN_CHANNEL_UM[1],
                       f'pin channel of {height:.2f} um is outside {PIN_CHANNEL_UM[0]} to {PIN_CHANNEL_UM[1]} um')
        channels.append(channel)

    # Keep-outs
    halo_x = float(settings.get('MACRO_ROWS_HALO_X', '0')) * dbu
    halo_y = float(settings.get('MACRO_ROWS_HALO_Y', '0')) * dbu
    cell_boxes = [(component, component_box(component, sizes, dbu)) for component in cells]
    intruders = []
    for box in boxes:
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders.extend(component['name'] for component, cell_box in cell_boxes if overlap(keep_out, cell_box) > 0)
    failures.check(not intruders, f'{len(intruders)} cells inside an SRAM halo, first {intruders[:3]}')
    for channel in channels:
        filled = 100.0 * sum(overlap(channel, cell_box) for _, cell_box in cell_boxes) / area(channel)
        print(f'pin channel at y {channel[1] / dbu:.2f} um: {filled:.1f}% filled')
        failures.check(filled <= CHANNEL_DENSITY_MAX,
                       f'pin channel at y {channel[1] / dbu:.2f} um is {filled:.1f}% filled')
    by_name = {component['name']: (component, box) for component, box in cell_boxes}
    sram_names = {component['name'] for component in srams}
    far = []
    for connections in design['nets']:
        if not any(inst in sram_names and pin.startswith('A_DOUT') for inst, pin in connections):
            continue
        for inst, _ in connections:
            if inst in by_name and not any(overlap(channel, by_name[inst][1]) > 0 for channel in channels):
                far.append(inst)
    failures.check(not far, f'{len(far)} cells on SRAM read data lie outside the pin channels, first {far[:3]}')
    soft = [blockage for blockage in design['blockages'] if blockage['soft']
            and any(overlap(blockage['rect'], channel) > 0 for channel in channels)]
    failures.check(not soft, f'{len(soft)} soft blockages cover the pin channels')

    # Ports
    column_west = boxes[0][0] - halo_x
    width = die[2] - die[0]
    signal_pins = [pin for pin in design['pins'] if pin['use'] not in ('POWER', 'GROUND')]
    for pin in signal_pins:
        name = pin['name']
        if not failures.check(pin['status'] != 'UNPLACED', f'port {name} is not placed'):
            continue
        edge = ('north' if abs(pin['y'] - die[3]) < dbu else 'south' if abs(pin['y'] - die[1]) < dbu
                else 'west' if abs(pin['x'] - die[0]) < dbu else 'east' if abs(pin['x'] - die[2]) < dbu else 'inside')
        if NORTH_PORTS.match(name):
            failures.check(edge == 'north' and pin['x'] < column_west,
                           f'port {name} is on the {edge} edge at x {pin["x"] / dbu:.1f} um, '
                           f'not north over the logic column')
        elif SOUTH_PORTS.match(name):
            failures.check(edge == 'south', f'port {name} is on the {edge} edge, not south')
            if name.startswith('scan_in'):
                failures.check(pin['x'] - die[0] <= CORNER_SHARE * width, f'port {name} is not at the west corner')
            elif name.startswith('scan_out'):
                failures.check(die[2] - pin['x'] <= CORNER_SHARE * width, f'port {name} is not at the east corner')
            else:
                failures.check(pin['x'] < column_west, f'port {name} is not under the logic column')
        else:
            failures.check(False, f'port {name} has no assigned edge')
        high = [layer for layer in pin['layers'] if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
        failures.check(not high, f'port {name} is on {high}, above {TOP_SIGNAL_LAYER}')

    # Supply and routing layers
    supply_pins = [pin for pin in design['pins'] if pin['use'] in ('POWER', 'GROUND')]
    failures.check({pin['use'] for pin in supply_pins} == {'POWER', 'GROUND'}, 'no power and ground pins')
    for pin in supply_pins:
        failures.check(pin['layers'] == {SUPPLY_PIN_LAYER},
                       f"supply pin {pin['name']} is on {sorted(pin['layers'])}, not {SUPPLY_PIN_LAYER}")
    check_supply_stripes(design, supply_pins, failures)
    for net, layers in design['special'].items():
        failures.check({'Metal1', 'Metal5', SUPPLY_PIN_LAYER} <= layers,
                       f'supply net {net} has wires on {sorted(layers)}, short of Metal1, Metal5 and {SUPPLY_PIN_LAYER}')
        failures.check('TopMetal2' not in layers, f'supply net {net} uses TopMetal2')
    high = [layer for layer in design['wire_layers'] if layer in LAYERS
            and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
    failures.check(not high, f'signal wires on {sorted(high)}, above {TOP_SIGNAL_LAYER}')

    # Scan
    plain = [component['name'] for component in components if PLAIN_FLOPS.match(component['master'])]
    failures.check(not plain, f'{len(plain)} flops are not scan flops, first {plain[:3]}')


def check_supply_stripes(design, supply_pins, failures):
    # The top meets each TopMetal1 stripe end to end in its bands, and every copy must sit on the
    # stripe pitch, so the partition width plus one channel is a whole number of pitches.
    dbu = design['dbu']
    die = design['die']
    height = die[3] - die[1]
    centres = []
    for pin in supply_pins:
        stripes = [rect for rect in pin['rects'] if rect[0] == SUPPLY_PIN_LAYER and rect[4] - rect[2] >= 0.9 * height]
        for _, x1, y1, x2, y2 in stripes:
            failures.check(y1 <= die[1] and y2 >= die[3],
                           f"supply stripe of {pin['name']} at x {(x1 + x2) / 2 / dbu:.2f} um stops short of the "
                           f'{"south" if y1 > die[1] else "north"} edge')
        centres.extend(round((x1 + x2) / 2) for _, x1, _, x2, _ in stripes)
    centres = sorted(set(centres))
    if not failures.check(len(centres) >= 3, f'{len(centres)} TopMetal1 supply stripes, too few for a pitch'):
        return
    steps = {second - first for first, second in zip(centres, centres[1:])}
    if not failures.check(len(steps) == 1, f'TopMetal1 supply stripes are not evenly spaced ({sorted(steps)})'):
        return
    pitch = 2 * steps.pop()
    width = die[2] - die[0]
    channel = (pitch - width % pitch) % pitch
    print(f'supply pitch {pitch / dbu:.2f} um, channel {channel / dbu:.2f} um to the next copy')
    failures.check(CHANNEL_UM[0] * dbu <= channel <= CHANNEL_UM[1] * dbu,
                   f'width {width / dbu:.2f} um on a supply pitch of {pitch / dbu:.2f} um needs a channel of '
                   f'{channel / dbu:.2f} um, outside {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF of wf_beam')
    parser.add_argument('--config', required=True, help='flow configuration (config.mk)')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF files')
    options = parser.parse_args()

    failures = Failures()
    try:
        settings = read_config(options.config)
        sizes = read_lef_sizes(options.lef)
        design = read_def(options.def_file)
        check_settings(settings, failures)
        check_design(design, settings, sizes, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'check_floorplan: cannot check: {error}')
        return 1

    for message in failures.items:
        print(f'FAIL {message}')
    print(f"check_floorplan: {'FAIL' if failures.items else 'PASS'}, {len(failures.items)} faults")
    return 1 if failures.items else 0


if __name__ == '__main__':
    sys.exit(main())
