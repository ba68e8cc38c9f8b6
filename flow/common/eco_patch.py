#!/usr/bin/env python3
"""Check a metal-only ECO patch and write it as lines that the router's Tcl reads."""

import argparse
import json
import sys

KEYS = {'level', 'generated_by', 'nets', 'connect', 'registers'}


def refuse(message):
    sys.exit(f'eco patch: {message}')


def load(path, level):
    try:
        with open(path) as handle:
            patch = json.load(handle)
    except (OSError, ValueError) as error:
        refuse(f'cannot read {path}: {error}')
    if not isinstance(patch, dict):
        refuse('the patch is not a JSON object')

    # A metal-only patch only moves pins between nets. Anything else, such as a
    # list of cells to add, remove, move or resize, is refused by name.
    unknown = sorted(set(patch) - KEYS)
    if unknown:
        refuse(f'keys a metal-only patch cannot hold: {", ".join(unknown)}')
    if patch.get('level') != level:
        refuse(f'the patch is for level {patch.get("level")!r}, not {level}')

    nets = patch.get('nets', [])
    if not isinstance(nets, list) or not all(isinstance(net, str) and net.strip() == net and net for net in nets):
        refuse('nets must be a list of net names')
    if len(set(nets)) != len(nets):
        refuse('a net is listed twice under nets')

    connects = patch.get('connect')
    if not isinstance(connects, list) or not connects:
        refuse('connect must be a non-empty list')
    pins = set()
    used = set()
    for entry in connects:
        if not (isinstance(entry, list) and len(entry) == 3
                and all(isinstance(word, str) and word and '\t' not in word and '\n' not in word
                        for word in entry)):
            refuse(f'connect entry {entry!r} is not [cell, pin, net]')
        if tuple(entry[:2]) in pins:
            refuse(f'pin {entry[0]}/{entry[1]} is connected twice')
        pins.add(tuple(entry[:2]))
        used.add(entry[2])
    unused = sorted(set(nets) - used)
    if unused:
        refuse(f'new nets that no connect uses: {", ".join(unused)}')
    return nets, connects


def fill_spacing(path):
    # Fill keeps this far from other shapes, layer by layer
    try:
        with open(path) as handle:
            rules = json.load(handle)
        return {name: layer['non-opc']['space_to_non_fill'] for name, layer in rules['layers'].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        refuse(f'cannot read the fill rules {path}: {error}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patch')
    parser.add_argument('--level', required=True)
    parser.add_argument('--fill-config', help="the flow's FILL_CONFIG, for the fill spacing")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    nets, connects = load(args.patch, args.level)
    lines = [f'level\t{args.level}']
    lines += [f'net\t{net}' for net in nets]
    lines += ['connect\t' + '\t'.join(entry) for entry in connects]
    if args.fill_config:
        lines += [f'fill_space\t{layer}\t{space}' for layer, space in fill_spacing(args.fill_config).items()]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'eco patch: pins moved {len(connects)}, nets {len(set(entry[2] for entry in connects))}, '
          f'new nets {len(nets)}')


if __name__ == '__main__':
    main()
