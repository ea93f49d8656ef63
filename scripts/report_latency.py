#!/usr/bin/env python3
import argparse
import re
import sys

# cycles per 8x8 block and latency limit of the specification, by column lanes
INTERVAL = {1: 32.0, 2: 16.0}
LATENCY_LIMIT = {1: 88, 2: 72}
NAMES = ('block_interval_cycles', 'latency_min_cycles', 'latency_max_cycles')


def main():
    parser = argparse.ArgumentParser(description="The bench's interval and latency against the specification.")
    parser.add_argument('log', help='log of the bench run that prints the FIGURE lines')
    parser.add_argument('package', help='the package that sets COL_LANES')
    args = parser.parse_args()

    failed = []
    try:
        with open(args.package) as source:
            lanes_match = re.search(r'localparam\s+int\s+COL_LANES\s*=\s*(\d+)\s*;', source.read())
        with open(args.log) as source:
            log = source.read()
    except OSError as error:
        print(f'FAIL  input  {error}')
        return 1

    lanes = int(lanes_match.group(1)) if lanes_match else None
    print(f'read  {args.package}: COL_LANES {lanes if lanes else "not found"}')
    if lanes not in INTERVAL:
        print(f'FAIL  input  no figures in the specification for COL_LANES {lanes}')
        return 1

    figures = {}
    for name, value in re.findall(r'^FIGURE (\w+) (\S+)\s*$', log, re.M):
        figures[name] = float(value)
    print(f'read  {args.log}: ' + ', '.join(f'{name} {value:g}' for name, value in figures.items()))
    missing = [name for name in NAMES if name not in figures]
    if missing:
        failed.append(f'input  no FIGURE line for {", ".join(missing)}')
    if not re.search(r'^BENCH PASS$', log, re.M):
        failed.append('input  the log does not end its run with BENCH PASS')

    if not missing:
        interval = figures['block_interval_cycles']
        low = figures['latency_min_cycles']
        high = figures['latency_max_cycles']
        checks = [
            ('interval', interval <= INTERVAL[lanes],
             f'{interval:g} cycles per block, at most {INTERVAL[lanes]:g} at {lanes} lane(s)'),
            ('latency', high <= LATENCY_LIMIT[lanes],
             f'{high:g} cycles at most, limit {LATENCY_LIMIT[lanes]} at {lanes} lane(s)'),
            ('latency_spread', high == low, f'{low:g} to {high:g} cycles, the same for every block'),
        ]
        for name, ok, detail in checks:
            if ok:
                print(f'pass  {name}  {detail}')
            else:
                failed.append(f'{name}  {detail}')

    for line in failed:
        print(f'FAIL  {line}')
    print(f'latency: {len(failed)} failed' if failed else 'latency: passed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
