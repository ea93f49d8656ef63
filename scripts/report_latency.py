#!/usr/bin/env python3
import argparse
import re
import sys

# cycles per 8x8 block and latency limit of the specification, by column lanes
INTERVAL = {1: 32.0, 2: 16.0}
LATENCY_LIMIT = {1: 88, 2: 72}
NAMES = ('block_interval_cycles', 'latency_min_cycles', 'latency_max_cycles')
SIZES = ('4x4', '4x8', '8x4', '8x8')


def main():
    parser = argparse.ArgumentParser(description="The bench's interval and latency against the specification.")
    parser.add_argument('log', help='log of the bench run that prints the FIGURE lines')
    parser.add_argument('package', help='the package that sets COL_LANES')
    parser.add_argument('--per-size', action='store_true',
                        help='the log must also hold the latency probe lines, judged per block size')
    parser.add_argument('--report', help='file for the table of the figures')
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

    # latency by block size, from the probe on the ports
    table = []
    if args.per_size:
        by_size = {size: [] for size in range(len(SIZES))}
        for size, cycles in re.findall(r'^PROBE latency size (\d) cycles (\d+)\s*$', log, re.M):
            by_size[int(size)].append(int(cycles))
        strays = re.findall(r'^PROBE record .*$', log, re.M)
        if strays:
            failed.append(f'probe  {len(strays)} records without a finished block, the first: {strays[0]}')
        records = re.search(r'^records (\d+), latency', log, re.M)
        counted = sum(len(values) for values in by_size.values())
        if not records:
            failed.append('input  no records line from the bench')
        elif int(records.group(1)) != counted:
            failed.append(f'probe  {counted} records seen at the ports, the bench counted {records.group(1)}')
        for size, values in by_size.items():
            name = f'latency/{SIZES[size]}'
            if not values:
                failed.append(f'{name}  no block of this size in the run')
                continue
            low, high = min(values), max(values)
            table.append((SIZES[size], len(values), low, high))
            detail = f'{len(values)} blocks, {low} to {high} cycles, limit {LATENCY_LIMIT[lanes]}, the same for every block'
            within = not missing and figures['latency_min_cycles'] <= low and high <= figures['latency_max_cycles']
            if high <= LATENCY_LIMIT[lanes] and low == high and within:
                print(f'pass  {name}  {detail}')
            else:
                failed.append(f'{name}  {detail}')

    for line in failed:
        print(f'FAIL  {line}')

    if args.report:
        lines = [f'Measured latency and interval, {lanes} column lane(s)', '',
                 f'bench log: {args.log}', '']
        if table:
            lines += ['size  blocks  min cycles  max cycles']
            lines += [f'{size:<4}  {count:6d}  {low:10d}  {high:10d}' for size, count, low, high in table]
            lines.append('')
        if not missing:
            lines.append(f'sustained interval: {figures["block_interval_cycles"]:g} cycles per 8x8 block '
                         f'(at most {INTERVAL[lanes]:g})')
            lines.append(f'latency limit: {LATENCY_LIMIT[lanes]} cycles, the same for every block')
        lines += ['', 'result: ' + ('FAIL, ' + '; '.join(failed) if failed else 'pass')]
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')

    print(f'latency: {len(failed)} failed' if failed else 'latency: passed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
