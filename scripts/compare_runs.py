#!/usr/bin/env python3
"""Compare the figures of a sign-off run with an earlier one.

Each figure of the new run's report is set against the same figure of an
earlier report and, where it has one, against the recorded figure of
runs/signoff.csv. A slack (a figure in ns with 'slack' in its name) may move by
SLACK_NS, any other figure by RELATIVE of its value; a figure beyond its bound
is a finding and makes the script fail. Figures that measure the time a tool
took are listed apart and not judged.

The bounds: on a layout whose DEF is the same byte for byte, the extraction and
the timer give the same numbers, so the only noise is the rounding of the
printed figures. The slack bound is the hand-off read-back's 5 ps, and the
relative bound 0.1%, which is above every rounding of the report.
"""

import argparse
import csv
import json
import sys

SLACK_NS = 0.005
RELATIVE = 0.001
TIMES = ('_s', '_seconds')


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    if 'figures' not in report or 'verdict' not in report:
        raise ValueError(f'{path} is no sign-off report')
    return report


def bound(name, value):
    if 'slack' in name and name.endswith('_ns'):
        return SLACK_NS
    return abs(value) * RELATIVE


def compare(level, new, old, recorded, say):
    findings = 0
    judged = 0
    say(f'{level}: {new["verdict"]}{" (release)" if new.get("release") else ""} against '
        f'{old["verdict"]}{" (release)" if old.get("release") else ""}')
    names = sorted(set(new['figures']) | set(old['figures']))
    for name in names:
        a, b = old['figures'].get(name), new['figures'].get(name)
        if name.endswith(TIMES):
            say(f'  {name:40} {a!s:>18} {b!s:>18}  time, not judged')
            continue
        if not isinstance(a, (int, float)) or not isinstance(b, (int, float)):
            if a != b:
                say(f'  {name:40} {a!s:>18} {b!s:>18}  FINDING: only in one run or not a number')
                findings += 1
            continue
        judged += 1
        limit = bound(name, a)
        moved = abs(b - a)
        mark = 'FINDING' if moved > limit else ('equal' if moved == 0 else 'within bound')
        findings += mark == 'FINDING'
        say(f'  {name:40} {a:18.6g} {b:18.6g}  {mark}')
    for name, value in sorted(recorded.items()):
        if name not in new['figures']:
            say(f'  record {name}: not in the new run, FINDING')
            findings += 1
            continue
        moved = abs(new['figures'][name] - value)
        if moved > bound(name, value):
            say(f'  record {name}: {value:g} recorded, {new["figures"][name]:g} now, FINDING')
            findings += 1
    say(f'{level}: {judged} figures judged, {len(recorded)} recorded figures checked, {findings} findings')
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', action='append', required=True,
                        help='LEVEL=NEW_REPORT,OLD_REPORT')
    parser.add_argument('--record', help='runs/signoff.csv')
    parser.add_argument('--out', help='where to write the comparison as well')
    options = parser.parse_args()

    lines = []
    say = lines.append
    findings = 0
    try:
        records = {}
        if options.record:
            with open(options.record) as handle:
                for row in csv.DictReader(handle):
                    records.setdefault(row['name'], {})[row['figure']] = float(row['value'])
        for item in options.level:
            level, _, paths = item.partition('=')
            new_path, _, old_path = paths.partition(',')
            if not new_path or not old_path:
                raise ValueError(f'--level {item}: give LEVEL=NEW,OLD')
            findings += compare(level, load(new_path), load(old_path), records.get(level, {}), say)
    except (OSError, ValueError) as error:
        print(f'compare runs: {error}')
        return 2
    say(f'compare runs: {"PASS" if not findings else "FAIL"}, {findings} findings, bounds {SLACK_NS * 1000:.0f} ps '
        f'on a slack and {RELATIVE * 100:.1f}% on any other figure')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if options.out:
        with open(options.out, 'w') as handle:
            handle.write(text)
    return 1 if findings else 0


if __name__ == '__main__':
    sys.exit(main())
