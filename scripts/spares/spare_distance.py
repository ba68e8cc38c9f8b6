#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal

SPARE_NAME = re.compile(r'^spare_([^_]+)_(.+)$')
PER_CLOCK_ROLES = ('dff', 'cg')
TIE_ROLES = ('tiehi', 'tielo')
CLOCK_BUFFER = re.compile(r'^sg13g2_(buf|inv|clkbuf|clkinv)_')
NON_INVERTING = re.compile(r'^sg13g2_(buf|clkbuf)_')
PLACED = ('PLACED', 'FIXED', 'COVER')
SHOWN = 20                         # flops over the limit that are listed


class CannotCheck(Exception):
    pass


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotCheck(f'{path}: no such LEF')
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ('MACRO', 'SITE') and len(words) == 2 and macro is None:
                    macro = words[1]
                    masters[macro] = {'class': '', 'size': None, 'pins': {}}
                elif macro is None:
                    continue
                elif words[0] == 'PIN' and len(words) == 2 and pin is None:
                    pin = words[1]
                    masters[macro]['pins'][pin] = {'direction': None, 'use': 'SIGNAL'}
                elif pin and words[0] == 'DIRECTION':
                    masters[macro]['pins'][pin]['direction'] = words[1]
                elif pin and words[0] == 'USE':
                    masters[macro]['pins'][pin]['use'] = words[1]
                elif pin and words == ['END', pin]:
                    pin = None
                elif pin is None and words[0] == 'CLASS':
                    masters[macro]['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif pin is None and words[0] == 'SIZE' and len(words) >= 4:
                    masters[macro]['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif pin is None and words == ['END', macro]:
                    macro = None
    if not any(master['pins'] for master in masters.values()):
        raise CannotCheck(f'no MACRO with pins in {" ".join(paths)}')
    return masters


def read_liberty(path):
    """Clock pin of each flop and latch, and of each clock gate."""
    if not os.path.isfile(path):
        raise CannotCheck(f'{path}: no such Liberty')
    with open(path) as handle:
        text = handle.read()
    sequential = {}
    gates = {}
    for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = chunk.split(')', 1)[0].strip().strip('"')
        if 'clock_gating_integrated_cell' in chunk:
            match = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*clock_gate_clock_pin\s*:\s*true', chunk)
            if not match:
                raise CannotCheck(f'{path}: clock gate {name} has no clock pin')
            gates[name] = match.group(1)
            continue
        match = re.search(r'\bff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*"([^"]+)"', chunk) or \
            re.search(r'\blatch\s*\([^)]*\)\s*\{[^}]*enable\s*:\s*"([^"]+)"', chunk)
        if match:
            pins = re.findall(r'[A-Za-z_]\w*', match.group(1))
            if len(pins) != 1:
                raise CannotCheck(f'{path}: clock of {name} is "{match.group(1)}"')
            sequential[name] = pins[0]
    if not sequential:
        raise CannotCheck(f'{path}: no flop')
    return sequential, gates


def read_def(path):
    if not os.path.isfile(path):
        raise CannotCheck(f'{path}: no such DEF')
    design = {'rows': [], 'components': {}, 'ports': {}, 'nets': {}}
    section = None
    statement = []
    expected = {}
    net = None
    in_routing = False
    with open(path, errors='replace') as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS' and len(words) >= 4:
                    design['dbu'] = int(words[3])
                elif words[0] == 'ROW' and len(words) >= 12:
                    design['rows'].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS') and len(words) == 3:
                    section = words[0]
                    expected[section] = int(words[1])
                elif words[0] == 'END' and words[1:] == ['DESIGN']:
                    design['complete'] = True
                continue
            if words == ['END', section]:
                if statement or in_routing:
                    raise CannotCheck(f'{path}:{number}: {section} ends inside a statement')
                found = {'COMPONENTS': design['components'], 'PINS': design['ports'],
                         'NETS': design['nets']}[section]
                if len(found) != expected[section]:
                    raise CannotCheck(f'{path}: {len(found)} {section.lower()}, the header gives {expected[section]}')
                section = None
                continue
            if section == 'NETS':
                if in_routing:
                    in_routing = words[-1] != ';'
                    continue
                for word in words:
                    if statement or word == '-':
                        statement.append(word)
                    else:
                        raise CannotCheck(f'{path}:{number}: unreadable net line')
                    if word in ('+', ';'):
                        net = read_net(statement, path, number)
                        design['nets'][net[0]] = net[1]
                        in_routing = word == '+' and words[-1] != ';'
                        statement = []
                        break
                continue
            statement.extend(words)
            if statement[-1] == ';':
                if section == 'COMPONENTS':
                    item = read_component(statement, path, number)
                    design['components'][item['name']] = item
                else:
                    name, direction = read_port(statement, path, number)
                    design['ports'][name] = direction
                statement = []
    if 'dbu' not in design:
        raise CannotCheck(f'{path}: no UNITS line')
    if section is not None or not design.get('complete'):
        raise CannotCheck(f'{path}: ends before END DESIGN')
    for section in ('COMPONENTS', 'NETS'):
        if section not in expected:
            raise CannotCheck(f'{path}: no {section}')
    return design


def read_component(words, path, number):
    if words[0] != '-' or len(words) < 4:
        raise CannotCheck(f'{path}:{number}: unreadable component "{" ".join(words[:6])}"')
    item = {'name': words[1], 'master': words[2], 'status': 'UNPLACED', 'pins': {}}
    for index, word in enumerate(words):
        if word in PLACED:
            if index + 5 >= len(words) or words[index + 1] != '(' or words[index + 4] != ')':
                raise CannotCheck(f'{path}:{number}: unreadable location of {words[1]}')
            item.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    return item


def read_port(words, path, number):
    if words[0] != '-' or len(words) < 3:
        raise CannotCheck(f'{path}:{number}: unreadable pin "{" ".join(words[:6])}"')
    direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else None
    return words[1], direction


def read_net(words, path, number):
    if len(words) < 3 or words[0] != '-':
        raise CannotCheck(f'{path}:{number}: unreadable net "{" ".join(words[:6])}"')
    connections = words[2:-1]
    if len(connections) % 4:
        raise CannotCheck(f'{path}:{number}: unreadable connections of net {words[1]}')
    pins = []
    for index in range(0, len(connections), 4):
        opening, owner, pin, closing = connections[index:index + 4]
        if opening != '(' or closing != ')':
            raise CannotCheck(f'{path}:{number}: unreadable connection of net {words[1]}')
        pins.append((owner, pin))
    return words[1], pins


def read_mix(path):
    if not os.path.isfile(path):
        raise CannotCheck(f'{path}: no such cell mix')
    mix = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or words[3] not in ('hi', 'lo', '-'):
                raise CannotCheck(f'{path}:{number}: not "role master count tie"')
            mix[words[0]] = {'master': words[1], 'count': int(words[2]), 'tie': words[3]}
    for role in PER_CLOCK_ROLES + TIE_ROLES:
        if role not in mix:
            raise CannotCheck(f'{path}: no {role} in the mix')
    return mix


# CONNECTIVITY

class Layout:
    def __init__(self, design, masters, gates):
        self.design = design
        self.masters = masters
        self.gates = gates
        self.dbu = design['dbu']
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.port_of = {}
        components = design['components']
        for item in components.values():
            if item['master'] not in masters:
                raise CannotCheck(f'no LEF for {item["master"]} ({item["name"]})')
        for net, pins in design['nets'].items():
            for owner, pin in pins:
                if owner == 'PIN':
                    direction = design['ports'].get(pin)
                    if direction is None:
                        raise CannotCheck(f'net {net} names the port {pin}, which PINS does not give')
                    if direction == 'INPUT':
                        self.port_of[net] = pin
                    else:
                        self.sinks[net].append(('PIN', pin))
                    continue
                item = components.get(owner)
                if item is None:
                    raise CannotCheck(f'net {net} names the instance {owner}, which COMPONENTS does not give')
                lef_pin = masters[item['master']]['pins'].get(pin)
                if lef_pin is None:
                    raise CannotCheck(f'net {net}: {item["master"]} has no pin {pin}')
                item['pins'][pin] = net
                if lef_pin['direction'] == 'OUTPUT':
                    if net in self.drivers:
                        raise CannotCheck(f'net {net} has two drivers')
                    self.drivers[net] = (owner, pin)
                else:
                    self.sinks[net].append((owner, pin))
        self.clocks = {}

    def master(self, item):
        return self.masters[item['master']]

    def signal_pins(self, item, direction):
        return [name for name, pin in self.master(item)['pins'].items()
                if pin['direction'] == direction and pin['use'] not in ('POWER', 'GROUND')]

    def centre(self, item):
        if item['status'] not in PLACED:
            raise CannotCheck(f'{item["name"]} is not placed')
        width, height = self.master(item)['size']
        if item['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return item['x'] + width / 2, item['y'] + height / 2

    def area(self, item):
        width, height = self.master(item)['size']
        return width * height

    def clock_of(self, net):
        """Clock port of a net, traced back through buffers, inverters and clock gates."""
        start = net
        seen = []
        while net not in self.clocks:
            seen.append(net)
            if net in self.port_of:
                self.clocks[net] = self.port_of[net]
                break
            if net not in self.drivers:
                raise CannotCheck(f'clock net {net} has no driver (from {start})')
            owner, _ = self.drivers[net]
            item = self.design['components'][owner]
            master = item['master']
            inputs = self.signal_pins(item, 'INPUT')
            if master in self.gates:
                following = item['pins'].get(self.gates[master])
            elif CLOCK_BUFFER.match(master) and len(inputs) == 1:
                following = item['pins'].get(inputs[0])
            else:
                raise CannotCheck(f'clock net {net} is driven by {master} {owner} (from {start})')
            if following is None or following in seen:
                raise CannotCheck(f'the clock of {start} cannot be traced past {owner}')
            net = following
        for visited in seen:
            self.clocks[visited] = self.clocks[net]
        return self.clocks[net]

    def behind_buffers(self, net, target):
        """The net traced back from a sink through non-inverting buffers until it is the target."""
        buffers = 0
        while net is not None and net != target and net in self.drivers:
            owner, _ = self.drivers[net]
            item = self.design['components'][owner]
            inputs = self.signal_pins(item, 'INPUT')
            if not NON_INVERTING.match(item['master']) or len(inputs) != 1:
                break
            net = item['pins'].get(inputs[0])
            buffers += 1
        return net, buffers

    def scan_only(self, net, seen=None):
        """True when a net reaches only scan inputs and output ports, through buffers."""
        seen = seen or set()
        if net in seen:
            return True
        seen.add(net)
        for owner, pin in self.sinks[net]:
            if owner == 'PIN' or pin == 'SCD':
                continue
            item = self.design['components'][owner]
            outputs = self.signal_pins(item, 'OUTPUT')
            if not CLOCK_BUFFER.match(item['master']) or len(outputs) != 1:
                return False
            following = item['pins'].get(outputs[0])
            if following is not None and not self.scan_only(following, seen):
                return False
        return True


# SPARE CLUSTERS

def find_clusters(layout):
    clusters = defaultdict(dict)
    for name, item in layout.design['components'].items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = item
    return clusters


def check_cluster(layout, mix, ident, cells):
    """Faults of a cluster against the mix as inserted, the clocks of its flops, and notes."""
    faults = []
    notes = set()
    nets = {'hi': f'spare_{ident}_hi', 'lo': f'spare_{ident}_lo'}
    expected = {}
    for role, entry in mix.items():
        if role in PER_CLOCK_ROLES:
            continue
        for index in range(entry['count']):
            expected[f'{role}_{index}'] = role
    clocks = set()
    for rest in cells:
        match = re.match(r'^(dff)_(.+)_\d+$', rest) or re.match(r'^(cg)_(.+)$', rest)
        if match:
            clocks.add(match.group(2))
    for clock in sorted(clocks):
        for index in range(mix['dff']['count']):
            expected[f'dff_{clock}_{index}'] = 'dff'
        expected[f'cg_{clock}'] = 'cg'
    if not clocks:
        faults.append('no flop or clock gate')
    for rest in sorted(set(cells) - set(expected)):
        faults.append(f'{cells[rest]["name"]} is not of the mix')

    for rest, role in sorted(expected.items()):
        name = f'spare_{ident}_{rest}'
        item = cells.get(rest)
        if item is None:
            faults.append(f'{name} missing')
            continue
        entry = mix[role]
        if item['master'] != entry['master']:
            faults.append(f'{name} is {item["master"]}, not {entry["master"]}')
            continue
        pins = item['pins']
        inputs = layout.signal_pins(item, 'INPUT')
        outputs = layout.signal_pins(item, 'OUTPUT')
        if role in TIE_ROLES:
            net = nets['hi' if role == 'tiehi' else 'lo']
            for pin in outputs:
                if pins.get(pin) != net:
                    faults.append(f'{name}/{pin} on {pins.get(pin, "no net")}, not {net}')
        elif role == 'cg':
            clock = rest[len('cg_'):]
            gated = f'spare_{ident}_gclk_{clock}'
            gate_pin = layout.gates[item['master']]
            for pin in inputs:
                if pins.get(pin) is None:
                    faults.append(f'{name}/{pin} is open')
            if pins.get(gate_pin) is not None and layout.clock_of(pins[gate_pin]) != clock:
                faults.append(f'{name}/{gate_pin} is on the clock {layout.clock_of(pins[gate_pin])}, not {clock}')
            if pins.get('GATE') != nets[entry['tie']]:
                faults.append(f'{name}/GATE on {pins.get("GATE", "no net")}, not {nets[entry["tie"]]}')
            if [pins.get(pin) for pin in outputs] != [gated]:
                faults.append(f'{name} does not drive {gated} alone')
        elif role == 'dff':
            clock = rest[len('dff_'):].rsplit('_', 1)[0]
            gated = f'spare_{ident}_gclk_{clock}'
            for pin in inputs:
                if pins.get(pin) is None:
                    faults.append(f'{name}/{pin} is open')
            # A buffer that the tree builder put after the gate leaves the cluster usable
            net, buffers = layout.behind_buffers(pins.get('CLK'), gated)
            if net != gated:
                faults.append(f'{name}/CLK on {pins.get("CLK", "no net")}, not {gated}')
            elif layout.drivers.get(gated, (None,))[0] != f'spare_{ident}_cg_{clock}':
                faults.append(f'{gated} is not driven by spare_{ident}_cg_{clock}')
            elif buffers:
                notes.add(f'{gated} buffered')
            if pins.get('D') != nets[entry['tie']]:
                faults.append(f'{name}/D on {pins.get("D", "no net")}, not {nets[entry["tie"]]}')
            # The reset must be a real one, like the design's flops'
            reset = pins.get('RESET_B')
            driver = layout.drivers.get(reset, (None,))[0] if reset is not None else None
            components = layout.design['components']
            if driver is None and reset not in layout.port_of:
                faults.append(f'{name}/RESET_B on {reset or "no net"}, which nothing drives')
            elif driver in components and components[driver]['master'].startswith('sg13g2_tie'):
                faults.append(f'{name}/RESET_B on {reset}, which a tie cell drives')
            for pin in outputs:
                if pins.get(pin) is not None and not layout.scan_only(pins[pin]):
                    faults.append(f'{name}/{pin} drives more than the scan chain')
        elif entry['tie'] == '-':
            for pin in inputs + outputs:
                if pins.get(pin) is not None:
                    faults.append(f'{name}/{pin} is on {pins[pin]}, not open')
        else:
            for pin in inputs:
                if pins.get(pin) != nets[entry['tie']]:
                    faults.append(f'{name}/{pin} on {pins.get(pin, "no net")}, not {nets[entry["tie"]]}')
            for pin in outputs:
                if pins.get(pin) is not None:
                    faults.append(f'{name}/{pin} drives {pins[pin]}')
    return faults, clocks, sorted(notes)


def core_area(design, masters):
    if not design['rows']:
        raise CannotCheck('no rows in the DEF')
    heights = {}
    for site, *_ in design['rows']:
        if site not in masters or masters[site]['size'] is None:
            raise CannotCheck(f'no LEF size for site {site}')
        heights[site] = masters[site]['size'][1] * design['dbu'] // 1000
    west = min(x for _, x, _, _, _ in design['rows'])
    south = min(y for _, _, y, _, _ in design['rows'])
    east = max(x + count * step for _, x, _, count, step in design['rows'])
    north = max(y + heights[site] for site, _, y, _, _ in design['rows'])
    return (east - west) * (north - south)


# CHECK

def check(options):
    print(f'spare distance: {options.def_file}')
    mix = read_mix(options.cells)
    masters = read_lef(options.lef)
    sequential, gates = read_liberty(options.liberty)
    for role, entry in mix.items():
        if entry['master'] not in masters:
            raise CannotCheck(f'no LEF for {entry["master"]} of the mix')
    if mix['dff']['master'] not in sequential or mix['cg']['master'] not in gates:
        raise CannotCheck('the Liberty does not give the mix as a flop and a clock gate')
    design = read_def(options.def_file)
    if design['dbu'] != 1000:
        raise CannotCheck(f'{design["dbu"]} database units a micron, 1000 expected')
    layout = Layout(design, masters, gates)
    dbu = design['dbu']

    # Clusters
    clusters = find_clusters(layout)
    complete = {}
    spare_area = 0
    spare_cells = 0
    print(f'  {"cluster":8} {"x um":>9} {"y um":>9} {"cells":>5}  clocks')
    for ident in sorted(clusters):
        cells = clusters[ident]
        centres = [layout.centre(item) for item in cells.values()]
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        spare_area += sum(layout.area(item) for item in cells.values())
        spare_cells += len(cells)
        faults, clocks, notes = check_cluster(layout, mix, ident, cells)
        print(f'  {ident:8} {x / dbu:9.2f} {y / dbu:9.2f} {len(cells):5}  {"+".join(sorted(clocks)) or "-"}'
              + (f'  ({", ".join(notes)})' if notes else '')
              + (f'  INCOMPLETE: {"; ".join(faults)}' if faults else ''))
        if not faults:
            complete[ident] = (x, y, clocks)
    print(f'  clusters: {len(clusters)} found, {len(complete)} complete')

    # Flops of the level by clock
    flops = defaultdict(list)
    for name, item in design['components'].items():
        if item['master'] not in sequential or SPARE_NAME.match(name):
            continue
        net = item['pins'].get(sequential[item['master']])
        if net is None:
            raise CannotCheck(f'flop {name} has no clock')
        flops[layout.clock_of(net)].append(item)
    if not flops:
        raise CannotCheck('no flop outside the spare clusters')
    for clock in sorted(flops):
        print(f'  flops of {clock}: {len(flops[clock])} checked')

    # Distance to the nearest complete cluster of the flop's clock
    limit = options.limit_um * dbu
    worst = None
    over = []
    unserved = 0
    for clock in sorted(flops):
        sites = [(ident, x, y) for ident, (x, y, clocks) in complete.items() if clock in clocks]
        if not sites:
            print(f'  no complete cluster has flops of {clock}')
            unserved += len(flops[clock])
            continue
        for item in flops[clock]:
            flop_x, flop_y = layout.centre(item)
            distance, ident = min((abs(flop_x - x) + abs(flop_y - y), ident) for ident, x, y in sites)
            if distance > limit:
                over.append((distance, item['name'], clock, ident, flop_x, flop_y))
            if worst is None or distance > worst[0]:
                worst = (distance, item['name'], clock, ident)
    if worst:
        distance, name, clock, ident = worst
        print(f'  worst distance {distance / dbu:.2f} um, flop {name} ({clock}) to cluster {ident}')
    print(f'  flops over {options.limit_um:g} um: {len(over)}'
          + (f', and {unserved} with no cluster of their clock' if unserved else ''))
    for distance, name, clock, ident, x, y in sorted(over, reverse=True)[:SHOWN]:
        print(f'    {distance / dbu:8.2f} um  {name} ({clock}) at ({x / dbu:.2f}, {y / dbu:.2f}) to cluster {ident}')
    if len(over) > SHOWN:
        print(f'    and {len(over) - SHOWN} more')

    # Spare area over the core
    core = core_area(design, masters)
    share = Decimal(100 * spare_area) / Decimal(core)
    area_um2 = Decimal(spare_area) / Decimal(dbu * dbu)
    print(f'  spare area {area_um2:,} um2 in {spare_cells} cells, {share:.4f} points of the '
          f'{Decimal(core) / Decimal(dbu * dbu):,} um2 core'
          + (f', limit {options.area_points:g} points' if options.area_points is not None else ', not judged'))

    passed = bool(clusters) and len(complete) == len(clusters) and not over and unserved == 0
    if options.area_points is not None:
        passed = passed and share <= Decimal(str(options.area_points))
    if not clusters:
        print('  no spare cluster in the layout')
    return passed


def main():
    parser = argparse.ArgumentParser(description='Distance from every flop to the nearest complete spare cluster '
                                                 'of its clock, and the spare area.')
    parser.add_argument('--def', dest='def_file', required=True, help='routed layout of one level')
    parser.add_argument('--lef', action='append', required=True, help='technology, cell and macro LEF')
    parser.add_argument('--liberty', required=True, help='standard-cell Liberty, for flops and clock gates')
    parser.add_argument('--cells', required=True, help='cell mix of a cluster')
    parser.add_argument('--limit-um', type=float, required=True, help='Manhattan distance limit')
    parser.add_argument('--area-points', type=float, help='limit of the spare area, in points of the core')
    options = parser.parse_args()
    try:
        passed = check(options)
    except (CannotCheck, OSError, ValueError, KeyError, IndexError) as error:
        print(f'spare distance: FAIL (could not check) {error}')
        return 2
    print(f'spare distance: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
