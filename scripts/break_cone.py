#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

import liberty
from scan_chains import Netlist, read_netlist

FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')


def truth_table(cell):
    pins = liberty.inputs(cell)
    output = liberty.outputs(cell)[0]
    function = cell['pins'][output]['function']
    return tuple(liberty.evaluate(function, dict(zip(pins, values)))
                 for values in itertools.product([False, True], repeat=len(pins)))


def main():
    parser = argparse.ArgumentParser(description='Copy a netlist with the gate that drives one register replaced by a gate of another function.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('register')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    cells = liberty.read_cells(args.liberty)
    netlist = Netlist(ports, instances, cells)
    flop = next((name for name in instances if FLOP_SUFFIX.sub('', name) == args.register), None)
    if flop is None:
        print(f'FAIL  no flop holds {args.register}')
        return 1
    net = instances[flop][1]['D']
    gate, _ = netlist.driver[net]
    master, pins = instances[gate]
    cell = cells[master]
    if cell['storage'] or len(liberty.outputs(cell)) != 1:
        print(f'FAIL  {gate} ({master}) is not a single-output gate')
        return 1

    # a cell of the same family and pins whose function differs
    family = master.split('_', 1)[1]
    replacement = next((name for name, other in sorted(cells.items())
                        if name != master and name.endswith(family) and not other['storage']
                        and set(liberty.inputs(other)) == set(liberty.inputs(cell))
                        and liberty.outputs(other) == liberty.outputs(cell)
                        and 'function' in other['pins'][liberty.outputs(other)[0]]
                        and truth_table(other) != truth_table(cell)), None)
    if replacement is None:
        print(f'FAIL  no cell with the pins of {master} and another function')
        return 1

    with open(args.netlist) as source:
        text = source.read()
    escaped = '\\' + gate + ' ' if not re.fullmatch(r'[A-Za-z_]\w*', gate) else gate
    pattern = re.compile(r'^(\s*)' + re.escape(master) + r'(\s+' + re.escape(escaped) + r'\s*\()', re.M)
    text, count = pattern.subn(r'\g<1>' + replacement + r'\g<2>', text)
    if count != 1:
        print(f'FAIL  instance {gate} found {count} times')
        return 1
    with open(args.output, 'w') as out:
        out.write(text)
    print(f'{gate} drives {args.register}: {master} replaced by {replacement} in {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
