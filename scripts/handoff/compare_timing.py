#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

# The read-back times the same netlist, parasitics, Liberty and constraints as
# sign-off, but from the netlist in the timer alone where sign-off reads the
# layout database. On run 011 the two agree within 0.4 ps, and the fast
# corner's parasitics read at the slow corner move the top's slack by 23 ps
# (hold) and 129 ps (setup). 5 ps lies between, with room for the rounding of
# either program.
TOLERANCE_NS = 0.005


def read_result(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.rstrip('\n').partition('\t')
            figures[name] = value
    return figures


def read_ports(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != 'port\tsetup_ns\thold_ns':
        raise ValueError(f'{path} has no port table')
    ports = {}
    for line in lines[1:]:
        name, setup, hold = line.split('\t')
        ports[name] = (setup, hold)
    return ports


def port_difference(project, delivered, tolerance):
    """Largest difference in ps between two port tables, and the ports that differ."""
    worst = 0.0
    faults = []
    for name in sorted(set(project) | set(delivered)):
        if name not in project or name not in delivered:
            faults.append(f'{name} only in the {"delivered" if name in delivered else "project"} constraints')
            continue
        for kind, want, got in zip(('setup', 'hold'), project[name], delivered[name]):
            try:
                want_ns, got_ns = float(want), float(got)
            except ValueError:
                if want != got:
                    faults.append(f'{name} {kind}: {want} against {got}')
                continue
            if want_ns != want_ns or got_ns != got_ns:
                faults.append(f'{name} {kind}: not a number')
                continue
            if abs(want_ns) == float('inf') or abs(got_ns) == float('inf'):
                if want_ns != got_ns:
                    faults.append(f'{name} {kind}: {want} against {got}')
                continue
            worst = max(worst, abs(got_ns - want_ns) * 1000.0)
            faults += [] if abs(got_ns - want_ns) <= tolerance else [f'{name} {kind}: {want} against {got}']
    return worst, faults


def main():
    parser = argparse.ArgumentParser(description='Compare the read-back slack of the hand-off views with sign-off.')
    parser.add_argument('--tolerance', type=float, default=TOLERANCE_NS, help='largest difference in ns')
    parser.add_argument('--report', action='append', required=True, help='LEVEL=report.json of its sign-off run')
    parser.add_argument('--out', help='where to write the comparison as well')
    parser.add_argument('--subset', action='store_true', help='judge only the sessions given')
    parser.add_argument('--ports', help='folder of ports_LEVEL_MODE_CORNER.tsv, the port slacks under the '
                        "project's constraints, which the delivered constraints must give again")
    parser.add_argument('results', nargs='*', help='read-back results, LEVEL_MODE_CORNER.tsv')
    options = parser.parse_args()

    lines = []
    failed = 0

    def say(text):
        lines.append(text)

    wanted = {}
    for item in options.report:
        level, _, path = item.partition('=')
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            say(f'FAIL {level}: sign-off report not read ({error})')
            failed += 1
            continue
        say(f'{level}: sign-off {report.get("verdict")} in {os.path.dirname(path)}')
        for name, value in report.get('figures', {}).items():
            match = re.fullmatch(r'(setup|hold)_slack_([a-z]+)_(\w+?)_ns', name)
            if match:
                kind, mode, corner = match.groups()
                wanted[(level, mode, corner, kind)] = value

    seen = set()
    agreed = 0
    port_sessions = []
    say(f'{"level":8} {"mode":6} {"corner":16} {"check":6} {"sign-off":>10} {"read-back":>10} {"diff ps":>8}')
    for path in options.results:
        name = os.path.basename(path)
        try:
            result = read_result(path)
        except OSError as error:
            say(f'FAIL {name}: not read ({error})')
            failed += 1
            continue
        if result.get('complete') != 'yes':
            say(f'FAIL {name}: the session did not finish')
            failed += 1
            continue
        level, mode, corner = result['level'], result['mode'], result['corner']
        if result.get('unannotated_loaded_drivers') != '0':
            say(f'FAIL {name}: {result.get("unannotated_loaded_drivers")} loaded nets without parasitics, '
                f'first {result.get("first_unannotated")}, so the SPEF does not fit the netlist')
            failed += 1
        for kind in ('setup', 'hold'):
            key = (level, mode, corner, kind)
            seen.add(key)
            if key not in wanted:
                say(f'FAIL {name}: sign-off gives no {kind} slack for {mode} at {corner}')
                failed += 1
                continue
            measured = float(result[f'{kind}_ns'])
            difference = (measured - wanted[key]) * 1000.0
            verdict = 'ok' if abs(difference) <= options.tolerance * 1000.0 else 'FAIL'
            failed += verdict == 'FAIL'
            agreed += verdict == 'ok'
            say(f'{level:8} {mode:6} {corner:16} {kind:6} {wanted[key]:10.4f} {measured:10.4f} {difference:8.2f} {verdict}')
        if options.ports:
            project_path = os.path.join(options.ports, f'ports_{level}_{mode}_{corner}.tsv')
            delivered_path = os.path.splitext(path)[0] + '.ports.tsv'
            try:
                worst, faults = port_difference(read_ports(project_path), read_ports(delivered_path), options.tolerance)
                count = len(read_ports(delivered_path))
            except (OSError, ValueError) as error:
                say(f'FAIL {name}: port slacks not read ({error})')
                failed += 1
                continue
            for fault in faults[:5]:
                say(f'FAIL {name}: {fault}')
            failed += len(faults) > 0
            port_sessions.append(not faults)
            say(f'{level:8} {mode:6} {corner:16} ports  {count} ports, largest difference {worst:.2f} ps '
                f'{"ok" if not faults else "FAIL"}')

    if options.subset:
        wanted = {key: value for key, value in wanted.items() if key in seen}
    for key in sorted(set(wanted) - seen):
        say(f'FAIL {"/".join(key)}: timed at sign-off but not read back')
        failed += 1

    total = len(wanted)
    ports = (f', port slacks of {sum(port_sessions)} of {len(options.results)} sessions within '
             f'{options.tolerance * 1000:.0f} ps of the project\'s constraints' if options.ports else '')
    if options.ports and len(port_sessions) != len(options.results):
        failed += 1
    say(f'timing read-back: {"PASS" if not failed else "FAIL"}, {agreed} of {total} slacks '
        f'within {options.tolerance * 1000:.0f} ps of sign-off{ports}, {failed} faults')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if options.out:
        with open(options.out, 'w') as handle:
            handle.write(text)
    return 1 if failed or not total else 0


if __name__ == '__main__':
    sys.exit(main())
