#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from area_power_budget import Cells, Design

LIMIT = 24
COPY = re.compile(r'_copy\d+$')


def loads_behind(design, net, seen):
    """Input pins and ports behind a net, counted through buffers and inverters."""
    if net in seen:
        return 0
    seen.add(net)
    count = 1 if design.ports.get(net) == 'output' else 0
    for name, pin in design.loads.get(net, []):
        if design.kind[name] in ('buffer', 'inverter'):
            for _, target in design.outputs(name):
                count += loads_behind(design, target, seen)
        else:
            count += 1
    return count


def complement_flops(path):
    """Flops that store the complement of their register, from the record of
    stored values.

    That record gives the polarity of the Liberty state of the cell, and the
    kit's flops keep !D there, so a flop that stores the register as written
    reads inverted and one that stores its complement reads same."""
    flops = set()
    with open(path) as source:
        rows = csv.reader((line for line in source if not line.startswith('#')), delimiter='\t')
        for row in rows:
            if len(row) >= 5 and row[2] != '-' and row[4] == 'same':
                flops.add(row[2])
    return len(flops)


def main():
    parser = argparse.ArgumentParser(description='Register loads and output inverters of synthesized netlists.')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='*', default=[], help='views of macros whose bus pins Liberty does not give')
    parser.add_argument('--build', action='append', required=True, metavar='LABEL=DIR',
                        help='a synthesis folder with txs.v and, where written, stored.tsv')
    parser.add_argument('--top', default='txs')
    parser.add_argument('--listed', type=int, default=5, help='largest register outputs listed for each build')
    args = parser.parse_args()

    cells = Cells(args.liberty, args.lef)
    rows = []
    for item in args.build:
        label, folder = item.split('=', 1)
        design = Design(label, f'{folder}/{args.top}.v', cells)
        registers = [name for name in design.instances if design.kind[name] == 'register']
        outputs = []
        for name in registers:
            for pin, net in design.outputs(name):
                outputs.append((loads_behind(design, net, set()), f'{name}/{pin}'))
        outputs.sort(reverse=True)
        inverters = sum(1 for name in design.instances if design.classes[name] == 'inverters on register outputs')
        copies = sum(1 for name in registers if COPY.search(re.sub(r'\$_\w+$', '', name)))
        over = sum(1 for loads, _ in outputs if loads > LIMIT)
        try:
            complement = str(complement_flops(f'{folder}/stored.tsv'))
        except FileNotFoundError:
            complement = 'not recorded'
        rows.append((label, len(design.instances), len(registers), copies, inverters,
                     outputs[0][0] if outputs else 0, over, complement))
        print(f'{label}: {folder}/{args.top}.v')
        for loads, name in outputs[:args.listed]:
            print(f'  {loads:5d}  {name}')
    print()
    print('build\tcells\tregisters\tcopies\toutput inverters\tlargest loads\tover 24\tstore complement')
    for row in rows:
        print('\t'.join(str(value) for value in row))
    return 0


if __name__ == '__main__':
    sys.exit(main())
