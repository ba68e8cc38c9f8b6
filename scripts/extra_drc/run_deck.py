#!/usr/bin/env python3

import argparse
import collections
import hashlib
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# KIT DECKS
# Each deck names the line that its log ends with once every rule has run.
DECKS = {
    'extra': ('rule_decks/sg13g2_maximal.drc', r'maximum ruleSet completed'),
    'density': ('rule_decks/density.drc', r'density table completed'),
}
DENSITY_LAYERS = ('Activ', 'GatPoly', 'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5',
                  'TopMetal1', 'TopMetal2', 'LBE')


class CannotRun(Exception):
    pass


def kill_group(process):
    for sent in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, sent)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=30)
            return
        except subprocess.TimeoutExpired:
            pass


# KLAYOUT RUN
def run_klayout(args, deck, report, log):
    values = {
        'input': Path(args.gds).resolve(),
        'topcell': args.top,
        'report': report.resolve(),
        'log': os.devnull,
        'threads': args.threads,
        'run_mode': args.mode,
    }
    if args.deck == 'density':
        values['drc_json'] = args.kit / '../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json'
        values['drc_json_default'] = args.kit / 'rule_decks/sg13g2_tech_default.json'
    argv = ['klayout', '-b', '-r', str(deck)]
    for key, value in values.items():
        argv += ['-rd', f'{key}={value}']
    with open(log, 'w') as handle:
        handle.write(' '.join(argv) + '\n')
        handle.flush()
        start = time.time()
        process = subprocess.Popen(argv, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=args.minutes * 60)
        except subprocess.TimeoutExpired:
            kill_group(process)
            raise CannotRun(f'klayout timed out after {args.minutes} minutes; see {log}')
        except KeyboardInterrupt:
            kill_group(process)
            raise
    seconds = time.time() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    if status != 0:
        raise CannotRun(f'klayout exited with {status}; see {log}')
    return seconds, peak_gb


# REPORT
def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f'no readable marker database {report}: {error}')
    if root.tag != 'report-database' or root.find('items') is None:
        raise CannotRun(f'{report} is no KLayout marker database')
    if root.findtext('top-cell') != top:
        raise CannotRun(f'{report} is on cell {root.findtext("top-cell")}, not {top}')
    described = {}
    for category in root.iterfind('categories/category'):
        name = (category.findtext('name') or '').strip("'\"")
        described[name] = ' '.join((category.findtext('description') or '').split())
    markers = collections.defaultdict(collections.Counter)
    for item in root.iterfind('items/item'):
        rule = (item.findtext('category') or '').strip("'\"")
        # Deep mode files a marker under a variant of its cell (NAME$2) where the context differs.
        cell = re.sub(r'\$\d+$', '', (item.findtext('cell') or top).split(':')[0])
        markers[rule][cell] += 1
    return described, markers


def density_lines(text):
    found = {}
    for layer, percent, limits in re.findall(r'(\w+)\s+Density % =\s*([\d.]+)%\s*(\[[^\]]*\])?', text):
        found[layer] = (float(percent), limits.strip('[]').replace(',  ', ', '))
    missing = [layer for layer in DENSITY_LAYERS if layer not in found]
    if missing:
        raise CannotRun(f'the density log gives no density for {", ".join(missing)}')
    return found


def run(args):
    args.kit = Path(args.kit)
    deck_path, finished = DECKS[args.deck]
    deck = args.kit / deck_path
    if not deck.is_file():
        raise CannotRun(f'no kit deck {deck}')
    if not 1 <= args.threads <= 4:
        raise CannotRun(f'{args.threads} threads: give 1 to 4')
    if not Path(args.gds).is_file() or os.path.getsize(args.gds) == 0:
        raise CannotRun(f'no GDS {args.gds}')
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report, log, table = (out / f'{args.deck}{suffix}' for suffix in ('.lyrdb', '.log', '.tsv'))
    for stale in (report, table, out / f'{args.deck}.densities.tsv'):
        stale.unlink(missing_ok=True)

    digest = hashlib.sha256()
    with open(args.gds, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    seconds, peak_gb = run_klayout(args, deck, report, log)
    text = log.read_text(errors='replace')
    if not re.search(finished, text):
        raise CannotRun(f'{deck.name} stopped before its last rule; see {log}')
    described, markers = read_report(report, args.top)

    # The extra deck writes a category for every rule it ran, markers or not.
    if args.deck == 'extra':
        declared = set(re.findall(r'\.output\("([^"]+)"', deck.read_text()))
        skipped = sorted(declared - set(described))
        if skipped:
            raise CannotRun(f'{report} lacks the rules {", ".join(skipped[:10])}')

    with open(table, 'w') as handle:
        handle.write('rule\tmarkers\tcells\tdescription\n')
        for rule in sorted(markers):
            cells = ' '.join(f'{cell}:{count}' for cell, count in markers[rule].most_common())
            handle.write(f'{rule}\t{sum(markers[rule].values())}\t{cells}\t{described.get(rule, "")}\n')
        handle.write(f'total\t{sum(sum(counter.values()) for counter in markers.values())}\t\t'
                     f'{len(described)} rule categories, run in {seconds / 60:.1f} min, peak {peak_gb:.1f} GB, '
                     f'GDS sha256 {digest.hexdigest()}\n')

    if args.deck == 'density':
        with open(out / f'{args.deck}.densities.tsv', 'w') as handle:
            handle.write('layer\tdensity_pct\tlimits\n')
            for layer, (percent, limits) in density_lines(text).items():
                handle.write(f'{layer}\t{percent:.2f}\t{limits}\n')


# SUMMARY
def summary(args):
    out = Path(args.out)
    lines = ['deck\trule\tmarkers\tcells\tdescription']
    total = 0
    for deck in args.decks:
        table = out / f'{deck}.tsv'
        if not table.is_file():
            raise CannotRun(f'no {table}: the {deck} deck has not run to its end')
        rows = [line.split('\t') for line in table.read_text().splitlines()[1:]]
        if not rows or rows[-1][0] != 'total':
            raise CannotRun(f'{table} has no total')
        total += int(rows[-1][1])
        lines += ['\t'.join([deck, *row]) for row in rows]
    lines.append(f'all\ttotal\t{total}\t\t')
    (out / 'summary.tsv').write_text('\n'.join(lines) + '\n')
    densities = out / 'density.densities.tsv'
    for line in lines:
        deck, rule, count, _, description = line.split('\t', 4)
        print(f'{deck:8} {rule:14} {count:>8}  {description[:70]}')
    if densities.is_file():
        print(densities.read_text(), end='')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('run')
    one.add_argument('--deck', choices=sorted(DECKS), required=True)
    one.add_argument('--kit', required=True)
    one.add_argument('--gds', required=True)
    one.add_argument('--top', required=True)
    one.add_argument('--out', required=True)
    one.add_argument('--threads', type=int, default=4)
    one.add_argument('--mode', choices=('deep', 'flat'), default='deep')
    one.add_argument('--minutes', type=float, default=360)
    both = commands.add_parser('summary')
    both.add_argument('--out', required=True)
    both.add_argument('decks', nargs='+')
    args = parser.parse_args()
    try:
        run(args) if args.command == 'run' else summary(args)
    except CannotRun as error:
        print(f'extra-drc: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
