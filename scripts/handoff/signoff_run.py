import hashlib
import json
import os
import re

RUN_TABLE = 'runs/runs.rst'


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# A derivative keeps the module names and builds in build/VARIANT, and its
# sign-off levels carry the suffix _VARIANT.
def build_folder(variant=None):
    return f'build/{variant}' if variant else 'build'


def signoff_name(level, variant=None):
    return f'{level}_{variant}' if variant else level


def load(level, path, variant=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f'{level}: sign-off report {path} not read ({error})')
    if report.get('name') != signoff_name(level, variant):
        raise RunError(f'{path} is the sign-off run of {report.get("name")}, not of {signoff_name(level, variant)}')
    report['folder'] = os.path.dirname(path)
    report['build'] = build_folder(variant)
    return report


def verdict(report):
    statuses = [check.get('status') for check in report.get('checks', {}).values()]
    idle = [name for name, check in report.get('checks', {}).items() if check.get('status') == 'n/a']
    text = f'sign-off {report.get("verdict")}, {statuses.count("pass")} checks passed'
    if idle:
        text += f', not applicable: {" ".join(idle)}'
    if report.get('not_run'):
        text += f', not run: {" ".join(report["not_run"])}'
    return text + (', release bars' if report.get('release') else ', without the release bars')


# A row of the run table matches on its level, a sign-off stage, the first 12
# digits of the synthesized netlist's sum and the setup and hold slack as the
# table rounds them. The latest match is taken, since a partition signed off
# again on the same netlist repeats its row. A derivative's rows name the
# module, not the sign-off level.
def run_name(level, report):
    build = report.get('build', 'build')
    netlist = report.get('inputs', {}).get(f'{build}/{level}/synth/{level}.v', '')[:12]
    figures = report.get('figures', {})
    if not netlist or 'setup_slack_ns' not in figures or 'hold_slack_ns' not in figures:
        return None
    setup = f'{figures["setup_slack_ns"]:+.3f}'
    hold = f'{figures["hold_slack_ns"]:+.3f}'
    found = None
    if not os.path.isfile(RUN_TABLE):
        return None
    with open(RUN_TABLE) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 8 or words[2] != level or words[-1] != netlist:
                continue
            stage = line.split(level, 1)[1]
            if 'sign-off' in stage and setup in words and hold in words:
                found = words[0]
    return found


# Project files that sign-off read and that differ in the checkout now
def changed_inputs(report):
    changed = []
    for path, digest in sorted(report.get('inputs', {}).items()):
        if path.startswith('build/'):
            continue
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(path)
    return changed


# A release names its run before the run table has its row. A row of that
# number in the table must then match the run.
def label(level, report):
    named = report.get('named_run')
    run = run_name(level, report)
    if named:
        if run_listed(level, named) and run != named:
            raise RunError(f'{level}: run {named} is in the run table, and the figures of {report["folder"]} '
                           f'match {"run " + run if run else "no row"}')
        return f'run {named}' if run == named else f'run {named}, named at hand-off'
    if run:
        return f'run {run}'
    return f'the sign-off run in {report["folder"]}, not yet in the run table'


def run_listed(level, run):
    if not os.path.isfile(RUN_TABLE):
        return False
    with open(RUN_TABLE) as handle:
        return any(line.split()[:1] == [run] and level in line.split() for line in handle)


def item_value(report, check, name):
    for item in report.get('checks', {}).get(check, {}).get('items', []):
        if item.get('name') == name:
            match = re.match(r'\s*([-+\d.eE]+)', item.get('text', ''))
            return item, float(match.group(1)) if match else None
    return None, None
