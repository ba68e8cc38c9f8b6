#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from check_cell_list import NetlistError, net_name, read_netlist  # noqa: E402

# Pins that a chain passes through: buffers and inverters from A to their
# output, scan flops from SCD to Q, and a partition from scan_in[k] to
# scan_out[k]. Repair leaves inverter pairs on some links, so the parity of
# each link is kept.
BUFFER = re.compile(r'sg13g2_buf_\d+$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')
SCAN_FLOP = re.compile(r'sg13g2_sdfr\w*$')


class ChainError(Exception):
    pass


def bits(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        parts = [part.strip() for part in text[1:-1].split(',')]
        return [net_name(part) for part in reversed(parts)]
    return [net_name(text)]


def connections(module, partition):
    loads = {}
    outputs = {}
    for cell, name, pins in module.instances:
        for pin, text in pins.items():
            for index, net in enumerate(bits(text)):
                if net is None:
                    continue
                net = module.aliases.get(net, net)
                bus_pin = f'{pin}[{index}]' if text.strip().startswith('{') or cell == partition else pin
                if cell == partition and pin == 'scan_out':
                    outputs[(name, index)] = net
                else:
                    loads.setdefault(net, []).append((cell, name, bus_pin))
    return loads, outputs


def next_steps(net, loads, outputs_of, port_out, partition):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port_out:
            found.append(('port', current, None, inverted))
        for cell, name, pin in loads.get(current, []):
            if BUFFER.match(cell) and pin == 'A':
                pending.append((outputs_of.get(name), inverted))
            elif INVERTER.match(cell) and pin == 'A':
                pending.append((outputs_of.get(name), 1 - inverted))
            elif SCAN_FLOP.match(cell) and pin == 'SCD':
                found.append(('flop', name, None, inverted))
            elif cell == partition and pin.startswith('scan_in['):
                found.append(('partition', name, int(pin[8:-1]), inverted))
    return found


def trace(module, chain, partition, partition_lengths):
    loads, partition_outputs = connections(module, partition)
    outputs_of = {}
    for cell, name, pins in module.instances:
        for pin in ('X', 'Y', 'Q'):
            if pin in pins:
                outputs_of[name] = net_name(pins[pin])

    net = f'scan_in[{chain}]'
    port_out = f'scan_out[{chain}]'
    flops = 0
    inverting = 0
    through = []
    first = last = ''
    for _ in range(len(module.instances) + 1):
        steps = next_steps(net, loads, outputs_of, port_out, partition)
        if len(steps) != 1:
            names = ', '.join(step[1] for step in steps) or 'nothing'
            raise ChainError(f'chain {chain}: net {net} leads to {names}, not to one scan input')
        kind, name, index, inverted = steps[0]
        inverting += inverted
        if kind == 'port':
            return flops, inverting, through, first, last
        if kind == 'flop':
            flops += 1
            first = first or name
            last = name
            net = outputs_of.get(name)
        else:
            if index != chain:
                raise ChainError(f'chain {chain}: enters {name} at scan_in[{index}]')
            if chain not in partition_lengths:
                raise ChainError(f'chain {chain}: passes {name}, and the partition has no chain {chain}')
            flops += partition_lengths[chain]
            through.append(name)
            net = partition_outputs.get((name, index))
        if net is None:
            raise ChainError(f'chain {chain}: {name} drives no net')
    raise ChainError(f'chain {chain}: does not end')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist from scan_in to scan_out.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--partition', default='wf_beam')
    parser.add_argument('--partition-chains', help='chain table of the partition, for a top that holds it')
    parser.add_argument('--out', required=True)
    parser.add_argument('netlist')
    options = parser.parse_args()

    partition_lengths = {}
    try:
        if options.partition_chains:
            with open(options.partition_chains) as handle:
                for row in csv.DictReader(handle, delimiter='\t'):
                    partition_lengths[int(row['chain'])] = int(row['length'])
        module = read_netlist(options.netlist).get(options.top)
        if module is None:
            raise ChainError(f'{options.netlist}: no module {options.top}')
        rows = []
        for chain in range(options.chains):
            flops, inverting, through, first, last = trace(module, chain, options.partition, partition_lengths)
            rows.append([chain, flops, inverting, ','.join(through) or '-', first, last])
    except (OSError, NetlistError, ChainError, ValueError, KeyError) as error:
        print(f'scan chains: {error}')
        return 1

    with open(options.out, 'w') as handle:
        handle.write('chain\tlength\tinverting_links\tthrough\tfirst\tlast\n')
        for row in rows:
            handle.write('\t'.join(str(value) for value in row) + '\n')
    for chain, flops, inverting, through, first, last in rows:
        print(f'scan chains: {options.top} chain {chain}, {flops} flops, {inverting} inverting links, through {through}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
