#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

PROBE_DIR = Path('build/probe')
CLOCK_GATE = 'txs_clock_gate'
RESET_TERM = re.compile(r'\s*\|\s*~\s*\w*(?:rst|reset)_n\w*(?:\[[^\]]*\])?')
FAILURE_WORDS = re.compile(r'BENCH FAIL|%Error|Assertion failed')

# Runs drop the RTL's assertions unless --assertions is given, because the
# mutant check of sign-off reads the RTL without them. The simulator's
# argument for that comes from the make include of the tools.


class ProbeError(Exception):
    pass


@dataclass
class Mutant:
    path: str
    line: int
    term: str
    gates: list = field(default_factory=list)

    @property
    def name(self):
        return '+'.join(self.gates)


@dataclass
class Outcome:
    failed: list
    seconds: float


def read_design():
    try:
        with open('design.json') as source:
            design = json.load(source)
        files = design['files']
        bench = design['bench']
        period = design['clocks'][0]['period_ns']
        return files, bench['top'], bench['plusargs'], bench['seconds'], period
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise ProbeError(f'design.json: {error}')


def find_mutants(files):
    mutants = {}
    for path in files:
        try:
            lines = Path(path).read_text().split('\n')
        except OSError as error:
            raise ProbeError(str(error))
        module = re.search(r'^(?:module|package)\s+(\w+)', '\n'.join(lines), re.M)
        if not module:
            raise ProbeError(f'{path}: no module')

        assigns = {}
        for index, line in enumerate(lines):
            match = re.match(r'\s*assign\s+(\w+)\s*=.*;\s*$', line)
            if match:
                assigns[match.group(1)] = index

        blocks = []
        instance = None
        for index, line in enumerate(lines):
            indent = len(line) - len(line.lstrip())
            stripped = line.strip()
            if blocks and re.match(r'end\b', stripped) and indent == blocks[-1][0]:
                blocks.pop()
            label = re.search(r'\bbegin\s*:\s*(\w+)', stripped)
            if label and re.match(r'(for|if|else|end\s+else)\b', stripped):
                blocks.append((indent, label.group(1)))

            match = re.match(r'\s*(\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\($', line)
            if match:
                instance = (match.group(1), match.group(2))
            if '.enable(' not in line:
                continue
            enable = re.match(r'\s*\.enable\((.*)\),?\s*$', line)
            if not enable or instance is None:
                raise ProbeError(f'{path}:{index + 1}: enable not read')
            if instance[0] != CLOCK_GATE:
                continue
            gate = '.'.join([module.group(1)] + [name for _, name in blocks] + [instance[1]])

            # the term stands in the enable itself or in an assign of a signal that it names
            sites = []
            expression = enable.group(1)
            if RESET_TERM.search(expression):
                sites.append(index)
            for signal in re.findall(r'\b[a-z_]\w*\b', expression):
                if signal in assigns and RESET_TERM.search(lines[assigns[signal]]):
                    sites.append(assigns[signal])

            for site in sites:
                terms = RESET_TERM.findall(lines[site])
                if len(terms) != 1:
                    raise ProbeError(f'{path}:{site + 1}: {len(terms)} reset terms on one line')
                key = (path, site + 1)
                if key not in mutants:
                    mutants[key] = Mutant(path, site + 1, terms[0].strip())
                if gate not in mutants[key].gates:
                    mutants[key].gates.append(gate)

    if not mutants:
        raise ProbeError('no clock gate with a reset term in the RTL')
    return list(mutants.values())


def write_copy(directory, files, mutant):
    rtl_files = []
    shutil.rmtree(directory / 'rtl', ignore_errors=True)
    for path in files:
        lines = Path(path).read_text().split('\n')
        if mutant and path == mutant.path:
            original = lines[mutant.line - 1]
            lines[mutant.line - 1] = RESET_TERM.sub('', original, count=1)
            if lines[mutant.line - 1] == original:
                raise ProbeError(f'{path}:{mutant.line}: reset term not removed')
        target = directory / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text('\n'.join(lines))
        rtl_files.append(str(target))
    return rtl_files


def build(directory, rtl_files, bench_top, threads):
    sim_dir = directory / 'sim'
    binary = sim_dir / bench_top
    command = ['make', '--no-print-directory', f'THREADS={threads}', f'STAMPS={directory}/stamps',
               f'SIM_DIR={sim_dir}', 'RTL_FILES=' + ' '.join(rtl_files), str(binary)]
    log = directory / 'make.log'
    with open(log, 'w') as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        raise ProbeError(f'{directory.name}: bench build failed, see {log}')
    return binary


def run_name(words):
    return ','.join(word.lstrip('+') for word in words.split())


def run_bench(binary, words, log, seconds):
    with open(log, 'w') as output:
        try:
            status = subprocess.run([str(binary)] + words, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return 'time-out'
    text = log.read_text(errors='replace')
    if status == 0 and re.search(r'^BENCH PASS$', text, re.M) and not FAILURE_WORDS.search(text):
        return None
    return 'fails'


def probe(directory, files, mutant, design, runs, threads, assertions):
    _, bench_top, _, seconds, period = design
    start = time.monotonic()
    directory.mkdir(parents=True, exist_ok=True)
    binary = build(directory, write_copy(directory, files, mutant), bench_top, threads)

    logs = directory / ('runs_asserted' if assertions else 'runs')
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir()
    failed = []
    for words in runs:
        name = run_name(words)
        log = logs / (re.sub(r'[^\w=.,+-]', '_', name) + '.log')
        command = words.split() + ([] if assertions else NO_ASSERT.split()) + [f'+period_ns={period}']
        verdict = run_bench(binary, command, log, seconds)
        if verdict:
            failed.append(name if verdict == 'fails' else f'{name} (time-out)')
    return Outcome(failed, time.monotonic() - start)


def main():
    parser = argparse.ArgumentParser(
        description='Removes the reset term of each clock gate in turn and reruns every bench run.')
    parser.add_argument('gates', nargs='*', help='gates to probe (default: every gate with a reset term)')
    parser.add_argument('--list', action='store_true', help='list the gates with a reset term and stop')
    parser.add_argument('--assertions', action='store_true', help="keep the RTL's assertions in the runs")
    parser.add_argument('--no-assert-args', required=True, help="the simulator's arguments that drop assertions")
    parser.add_argument('--jobs', type=int, default=2, help='mutants at a time')
    parser.add_argument('--threads', type=int, default=2, help='build threads of each mutant')
    args = parser.parse_args()
    global NO_ASSERT
    NO_ASSERT = args.no_assert_args
    if not NO_ASSERT.strip():
        parser.error("--no-assert-args is empty")

    try:
        design = read_design()
        files, _, plusargs, _, _ = design
        mutants = find_mutants(files)
    except ProbeError as error:
        print(f'FAIL  {error}')
        return 1

    if args.list:
        for mutant in mutants:
            print(f'{mutant.name:<40} {mutant.path + ":" + str(mutant.line):<26} {mutant.term.lstrip("| ")}')
        return 0

    known = {mutant.name: mutant for mutant in mutants}
    unknown = [gate for gate in args.gates if gate not in known]
    if unknown:
        print(f'FAIL  no clock gate with a reset term named {", ".join(unknown)}')
        print('gates: ' + ' '.join(known))
        return 1
    if args.gates:
        mutants = [known[gate] for gate in args.gates]

    # runs of design.json, then EXTRA_RUNS, separated by semicolons
    extra = [words.strip() for words in os.environ.get('EXTRA_RUNS', '').split(';') if words.strip()]
    runs = plusargs + extra
    print(f'runs: {len(plusargs)} of design.json, {len(extra)} extra, '
          f'RTL assertions {"on" if args.assertions else "off"}')
    for words in extra:
        print(f'  extra  {words}')

    # unmutated
    try:
        baseline = probe(PROBE_DIR / 'none', files, None, design, runs,
                         args.jobs * args.threads, args.assertions)
    except (ProbeError, OSError) as error:
        print(f'FAIL  {error}')
        return 1
    if baseline.failed:
        print(f'FAIL  unmutated RTL fails {len(baseline.failed)} run(s): {", ".join(baseline.failed)}')
        print(f'logs: {PROBE_DIR / "none" / ("runs_asserted" if args.assertions else "runs")}')
        return 1
    print(f'unmutated RTL passes all {len(runs)} runs ({baseline.seconds:.0f} s)')

    # mutants
    start = time.monotonic()
    outcomes = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(probe, PROBE_DIR / mutant.name, files, mutant, design, runs,
                               args.threads, args.assertions): mutant
                   for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            if future.cancelled():
                continue
            try:
                outcomes[futures[future].name] = future.result()
            except (ProbeError, OSError) as error:
                errors.append(str(error))
                for pending in futures:
                    pending.cancel()

    if errors:
        for error in errors:
            print(f'FAIL  {error}')
        return 1

    survivors = 0
    for mutant in mutants:
        outcome = outcomes[mutant.name]
        place = f'{mutant.path}:{mutant.line}'
        if outcome.failed:
            verdict = f'caught by {len(outcome.failed)} of {len(runs)}: ' + ' '.join(outcome.failed)
        else:
            verdict = 'survives'
            survivors += 1
        print(f'{mutant.name:<40} {place:<26} {outcome.seconds:4.0f} s  {verdict}')
    print(f'probe: {len(mutants)} mutants, {len(mutants) - survivors} caught, {survivors} survive, '
          f'{time.monotonic() - start:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
