#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, build_folder, changed_inputs, label, load, sha256, verdict  # noqa: E402

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
MODES = ('func', 'shift')


# SOURCES
# Each delivered file, its kind, where it was copied or written from, and the
# sign-off input whose recorded sum it must carry (None where sign-off did not
# read it). The partition's views are inputs of the top's run.
def sources(level, run_folder, build='build'):
    final = f'{build}/{level}/final'
    views = f'{build}/{level}/views'
    rows = [
        (f'{level}.gds', 'GDS', f'{final}/{level}.gds', level),
        (f'{level}.lef', 'abstract', f'{views}/{level}.lef', 'rize_wf' if level == 'wf_beam' else None),
        (f'{level}.v', 'netlist', f'{run_folder}/layout/final.v', 'run'),
        (f'{level}.pg.v', 'netlist with supplies and physical cells, written by the router from the final DEF',
         f'{final}/{level}.def', level),
    ]
    for short in ('slow', 'typ', 'fast'):
        rows.append((f'{level}_{short}.lib', f'Liberty, {short}', f'{views}/{level}_{short}.lib',
                     'rize_wf' if level == 'wf_beam' else None))
    for corner in CORNERS:
        rows.append((f'{level}_{corner}.spef', f'parasitics, {corner}', f'{run_folder}/parasitics/{corner}.spef', 'run'))
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f'{level}_{mode}_{corner}.sdc', f'stand-alone constraints, {mode}, {corner}, resolved by the timer',
                         f'constraints/{level}_{mode}.sdc', level))
    return rows


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode:
        raise RunError(f'git {" ".join(arguments)}: {result.stderr.strip()}')
    return result.stdout.strip()


def readback_lines(folder):
    lines = []
    checks = [('timing.txt', 'timing read-back:'), ('views_wf_beam.log', 'views: wf_beam '),
              ('views_rize_wf.log', 'views: rize_wf ')]
    for name, start in checks:
        path = os.path.join(folder, name)
        found = [line.strip() for line in open(path) if line.startswith(start)] if os.path.isfile(path) else []
        lines.append(found[-1] if found else f'{name}: not run')
    path = os.path.join(folder, 'cells.log')
    if os.path.isfile(path):
        verdicts = [line for line in open(path) if line.startswith('check_cell_list:')]
        passed = sum('PASS' in line for line in verdicts)
        lines.append(f'cell list: {passed} of {len(verdicts)} netlists on the approved list')
    else:
        lines.append('cells.log: not run')
    for level in ('wf_beam', 'rize_wf'):
        path = os.path.join(folder, f'gds_{level}.tsv')
        if os.path.isfile(path):
            edges = [line.rstrip('\n').split('\t') for line in open(path)][1:]
            lines.append(f'gds {level}: ' + ('; '.join(f'{um} um beyond the {edge} edge on {layers}'
                                                    for edge, um, layers in edges) or 'within its outline'))
        else:
            lines.append(f'gds_{level}.tsv: not run')
        path = os.path.join(folder, f'chains_{level}.tsv')
        if os.path.isfile(path):
            lengths = [line.split('\t')[1] for line in open(path)][1:]
            lines.append(f'scan chains {level}: {len(lengths)} traced, lengths {" ".join(lengths)}')
        else:
            lines.append(f'chains_{level}.tsv: not run')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write the manifest of the hand-off folder.')
    parser.add_argument('--handoff', required=True)
    parser.add_argument('--report', action='append', required=True, help='LEVEL=report.json of its sign-off run')
    parser.add_argument('--run', help='number of the sign-off run, for a release whose run table has no row yet')
    parser.add_argument('--variant', help='derivative built in build/VARIANT, whose sign-off levels end in _VARIANT')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    faults = []
    rows = []
    header = []
    try:
        reports = {}
        for item in options.report:
            level, _, path = item.partition('=')
            reports[level] = load(level, path, options.variant)
            reports[level]['named_run'] = options.run

        commit = git('rev-parse', 'HEAD')
        described = git('describe', '--always', '--dirty')
        changed = [line for line in git('status', '--porcelain').splitlines() if line.strip()]
        header.append(f'checkout\t{described} ({commit}), '
                      + (f'tree dirty: {len(changed)} paths changed or new' if changed else 'tree clean'))

        for level, report in reports.items():
            named = f' of {report["name"]}' if report['name'] != level else ''
            header.append(f'{level}\t{label(level, report)}{named}, {report["folder"]}, {verdict(report)}')
            moved = changed_inputs(report)
            header.append(f'{level}\tsign-off inputs changed in the checkout since the run: '
                          + (' '.join(moved) if moved else 'none'))
            for name, kind, source, owner in sources(level, report['folder'], build_folder(options.variant)):
                path = os.path.join(options.handoff, level, name)
                if not os.path.isfile(path):
                    faults.append(f'{level}/{name}: missing from the hand-off')
                    continue
                digest = sha256(path)
                if owner == 'run':
                    check = 'equals the run folder' if os.path.isfile(source) and sha256(source) == digest else 'FAULT'
                    if check == 'FAULT':
                        faults.append(f'{level}/{name}: differs from {source} of the sign-off run')
                elif owner is None:
                    check = 'not read by sign-off, read back'
                else:
                    recorded = reports.get(owner, {}).get('inputs', {}).get(source)
                    on_disk = sha256(source) if os.path.isfile(source) else None
                    if name.endswith('.pg.v'):
                        check = 'DEF as signed off' if recorded and recorded == on_disk else 'FAULT'
                    elif name.endswith('.sdc'):
                        check = 'resolved from the constraints as signed off' if recorded and recorded == on_disk else 'FAULT'
                    else:
                        check = 'as signed off' if recorded and recorded == digest else 'FAULT'
                    if check == 'FAULT':
                        faults.append(f'{level}/{name}: {source} is not the file that the {owner} sign-off run read')
                rows.append([f'{level}/{name}', digest, str(os.path.getsize(path)), level, kind, source, check])
    except (OSError, RunError) as error:
        print(f'manifest: {error}')
        return 1

    readback = os.path.join(options.handoff, 'readback')
    for line in readback_lines(readback):
        header.append(f'read-back\t{line}')
    for folder, kind in (('resolve', 'resolution of the constraints'), ('readback', 'read-back')):
        path = os.path.join(options.handoff, folder)
        if not os.path.isdir(path):
            faults.append(f'{folder}: missing from the hand-off')
            continue
        for name in sorted(os.listdir(path)):
            rows.append([f'{folder}/{name}', sha256(os.path.join(path, name)),
                         str(os.path.getsize(os.path.join(path, name))), '', kind, '', ''])

    with open(options.out, 'w') as handle:
        for line in header:
            handle.write(f'# {line}\n')
        handle.write('path\tsha256\tbytes\tlevel\tkind\tsource\tcheck\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')
    for line in header:
        print(f'manifest: {line}')
    for fault in faults:
        print(f'manifest: FAULT {fault}')
    print(f'manifest: {"PASS" if not faults else "FAIL"}, {len(rows)} files in {options.out}, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
