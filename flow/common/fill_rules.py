#!/usr/bin/env python3
"""Write the platform's fill rules without the layers given, for FILL_CONFIG."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: fill_rules.py PLATFORM_FILL_JSON OUT_JSON [LAYER ...]')
    source, out, dropped = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as handle:
        rules = json.load(handle)
    missing = dropped - set(rules['layers'])
    if missing:
        sys.exit(f'fill rules: no layer {", ".join(sorted(missing))} in {source}')
    for layer in dropped:
        del rules['layers'][layer]
    text = json.dumps(rules, indent=2) + '\n'
    try:
        with open(out) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
