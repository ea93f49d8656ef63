#!/usr/bin/env python3
import argparse
import re
import sys

import liberty

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}


def plain(name):
    return name.rstrip().lstrip('\\')


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, {}).get('direction')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def output_net(self, instance):
        cell = self.cell(instance)
        names = liberty.outputs(cell)
        return self.instances[instance][1].get(names[0]) if len(names) == 1 else None


def is_scan_flop(cell):
    return cell is not None and any(kind == 'ff' for kind, _, _ in cell['storage']) \
        and {'SI', 'SE'} <= set(cell['pins'])


def is_flop(cell):
    return cell is not None and any(kind == 'ff' for kind, _, _ in cell['storage'])


def is_latch(cell):
    return cell is not None and any(kind == 'latch' for kind, _, _ in cell['storage']) \
        and 'clock_gating_integrated_cell' not in cell['attributes']


def storage_inversion(cell, input_pin):
    """1 where the cell's output holds the complement of input_pin in shift."""
    kind, variables, attributes = next(item for item in cell['storage'] if item[0] in ('ff', 'latch'))
    output = liberty.outputs(cell)[0]
    function = cell['pins'][output]['function'].strip()
    if function not in variables:
        raise ValueError(f'{cell["name"]}: output {function} is not a storage variable')
    expression = attributes['next_state'] if kind == 'ff' else attributes['data_in']
    settings = {pin: False for pin in liberty.inputs(cell)}
    settings['SE'] = True
    results = []
    for value in (False, True):
        settings[input_pin] = value
        results.append(liberty.evaluate(expression, settings))
    if results == [False, True]:
        stored = 0
    elif results == [True, False]:
        stored = 1
    else:
        raise ValueError(f'{cell["name"]}: {input_pin} does not reach the storage in shift')
    return stored ^ (function == variables[1])


def next_element(netlist, net):
    """The scan input, lockup latch or scan output behind a net, through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversion = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                if pin.startswith('scan_out['):
                    found.append((None, pin, inversion))
                continue
            cell = netlist.cell(instance)
            role = liberty.single_input_role(cell) if cell else None
            if role is not None:
                frontier.append((netlist.output_net(instance), inversion ^ (role == 'inverter')))
            elif is_scan_flop(cell) and pin == 'SI':
                found.append((instance, pin, inversion))
            elif is_latch(cell) and pin == 'D':
                found.append((instance, pin, inversion))
    return found


def clock_source(netlist, instance):
    """The clock port that reaches a storage cell, through buffers, inverters and clock gates."""
    net = netlist.instances[instance][1].get('CLK')
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None
        driver, pin = netlist.driver[net]
        if driver is None:
            return pin
        cell = netlist.cell(driver)
        if 'clock_gating_integrated_cell' in cell['attributes']:
            clock = [name for name, item in cell['pins'].items() if item.get('clock_gate_clock_pin') == 'true']
            net = netlist.instances[driver][1].get(clock[0])
        elif liberty.single_input_role(cell) is not None:
            net = netlist.instances[driver][1].get(liberty.inputs(cell)[0])
        else:
            return None
    return None


def trace(netlist, chain):
    start = f'scan_in[{chain}]'
    flops = []
    latches = []
    domains = []
    inversion = 0
    net = start
    problems = []
    for _ in range(len(netlist.instances)):
        found = next_element(netlist, net)
        if len(found) != 1:
            names = ', '.join(item[0] or item[1] for item in found) or 'nothing'
            problems.append(f'chain {chain}: after {flops[-1] if flops else start} the chain reaches {names}')
            break
        instance, pin, path_inversion = found[0]
        inversion ^= path_inversion
        if instance is None:
            if pin != f'scan_out[{chain}]':
                problems.append(f'chain {chain} ends at {pin}')
            break
        cell = netlist.cell(instance)
        inversion ^= storage_inversion(cell, pin)
        source = clock_source(netlist, instance)
        if source is None:
            problems.append(f'chain {chain}: no clock port reaches {instance}')
        if is_latch(cell):
            latches.append(instance)
        else:
            if domains and domains[-1][0] != source and not (latches and latches[-1] == previous):
                problems.append(f'chain {chain}: {previous} ({domains[-1][0]}) to {instance} ({source}) has no lockup latch')
            flops.append(instance)
            if not domains or domains[-1][0] != source:
                domains.append([source, 0])
            domains[-1][1] += 1
        previous = instance
        net = netlist.output_net(instance)
    return flops, latches, domains, inversion, problems


def main():
    parser = argparse.ArgumentParser(description='Scan chains of a netlist, traced from each scan input to its output.')
    parser.add_argument('netlist')
    parser.add_argument('package', help='SystemVerilog package with the chain table')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--chains', type=int, default=16)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    masters = {master for master, _ in instances.values()}
    cells = liberty.read_cells(args.liberty, masters)
    netlist = Netlist(ports, instances, cells)
    storage = [name for name in instances if is_flop(netlist.cell(name))]
    scan_flops = {name for name in storage if is_scan_flop(netlist.cell(name))}
    print(f'scan chains: {args.netlist}, {len(instances)} instances, {len(storage)} flip-flops, '
          f'{len(scan_flops)} of them scan flip-flops')

    failed = []
    missing = [port for port in [f'scan_in[{n}]' for n in range(args.chains)] +
               [f'scan_out[{n}]' for n in range(args.chains)] if port not in ports]
    if missing:
        failed.append(f'ports missing: {", ".join(missing)}')

    lengths = []
    inversions = []
    on_chains = {}
    if not missing:
        print('chain  length  lockups  inverted  domains')
        for chain in range(args.chains):
            flops, latches, domains, inversion, problems = trace(netlist, chain)
            failed += problems
            for flop in flops:
                if flop in on_chains:
                    failed.append(f'{flop} is on chains {on_chains[flop]} and {chain}')
                on_chains[flop] = chain
            lengths.append(len(flops))
            inversions.append(inversion)
            domain_text = ', '.join(f'{source} {count}' for source, count in domains)
            print(f'{chain:5d}  {len(flops):6d}  {len(latches):7d}  {inversion:8d}  {domain_text}')

    off_chain = sorted(scan_flops - set(on_chains))
    unscanned = sorted(set(storage) - scan_flops)
    print(f'scan flip-flops on no chain: {len(off_chain)}')
    for name in off_chain[:20]:
        print(f'  {name}')
    if off_chain:
        failed.append(f'{len(off_chain)} scan flip-flops are on no chain')
    print(f'flip-flops without scan (kept off the chains): {len(unscanned)}')
    for name in unscanned[:20]:
        print(f'  {name} ({instances[name][0]})')
    if lengths:
        print(f'chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} in all')
        if max(lengths) - min(lengths) > 1:
            failed.append(f'chains are not balanced: {min(lengths)} to {max(lengths)} flip-flops')

    for line in failed:
        print(f'FAIL  {line}')
    if failed or not lengths:
        return 1
    with open(args.package, 'w') as out:
        out.write('package txs_scan_chains_pkg;\n')
        out.write(f'  localparam int CHAINS = {args.chains};\n')
        out.write(f'  localparam int CHAIN_LENGTH [CHAINS] = \'{{{", ".join(map(str, lengths))}}};\n')
        out.write(f'  localparam bit CHAIN_INVERTED [CHAINS] = \'{{{", ".join(map(str, inversions))}}};\n')
        out.write('endpackage\n')
    print(f'chain table written to {args.package}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
