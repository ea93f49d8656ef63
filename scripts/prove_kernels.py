#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import liberty
from scan_chains import Netlist, read_netlist

FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')
TOKEN = re.compile(r'\s*(?:([A-Za-z_]\w*)|([01])|([!*&+|^()]))')
STATS = re.compile(r'nd\s*=\s*(\d+)\s+edge\s*=\s*(\d+)\s+bdd\s*=\s*(\d+)')


def run(command, log, timeout=None):
    with open(log, 'w') as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                              env=dict(os.environ, TMPDIR='/tmp')).returncode


def expression(function, names):
    """A Liberty function as Verilog, with each pin replaced by names[pin]."""
    text = function.strip().strip('"')
    parts = []
    position = 0
    operand_before = False
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f'cannot read "{function}" at "{text[position:]}"')
        position = match.end()
        pin, constant, operator = match.groups()
        if (pin or constant or operator in ('!', '(')) and operand_before:
            raise ValueError(f'implicit product in "{function}"')
        if pin:
            if pin not in names:
                raise ValueError(f'"{function}" names {pin}, which has no net')
            parts.append(names[pin])
            operand_before = True
        elif constant:
            parts.append(f"1'b{constant}")
            operand_before = True
        else:
            parts.append({'!': '~', '*': '&', '+': '|'}.get(operator, operator))
            operand_before = operator == ')'
    return ' '.join(parts)


# rtl side

def elaborate(files, top, module, work):
    script = os.path.join(work, 'rtl.ys')
    with open(script, 'w') as out:
        out.write(f'read_slang --keep-hierarchy --no-implicit-memories {" ".join(files)} --top {top}\n')
        out.write(f'select {module}$*\n')
        out.write('proc\nopt_clean\n')
        out.write(f'write_json -selected {work}/rtl.json\n')
    if run(['yosys', '-q', '-s', script], os.path.join(work, 'rtl.log')) != 0:
        raise SystemExit(f'FAIL  elaboration, see {work}/rtl.log')
    with open(os.path.join(work, 'rtl.json')) as source:
        modules = json.load(source)['modules']
    return {name.split('$', 1)[1].split('.', 1)[1]: body for name, body in modules.items()}


def rtl_registers(body, path):
    """Every register bit as (aliases, Q bit, D bit). An element of an unpacked
    array gets both names that the netlist may give it, flat and by element."""
    owner = {}
    for wire, net in body['netnames'].items():
        if net.get('hide_name'):
            continue
        offset = net.get('offset', 0)
        for position, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                owner.setdefault(bit, (wire, offset + position))
    registers = []
    for cell_name, cell in body['cells'].items():
        if cell['type'] in ('$adff', '$sdff', '$dffe', '$adffe', '$sdffe', '$dlatch', '$aldff'):
            raise SystemExit(f'FAIL  {path}: register {cell_name} is a {cell["type"]}, and only plain flops are cut')
        if cell['type'] != '$dff':
            continue
        element = re.match(r'\$driver\$(\w+)\[(\d+)\]$', cell_name)
        for position, (q, d) in enumerate(zip(cell['connections']['Q'], cell['connections']['D'])):
            wire, index = owner[q]
            aliases = [f'{path}.{wire}[{index}]']
            if element and element.group(1) == wire:
                aliases.append(f'{path}.{wire}[{element.group(2)}][{position}]')
                key = (position, wire, int(element.group(2)))
            else:
                key = (1 << 20, wire, index)
            registers.append((key, aliases, q, d))
    # the state is ordered by bit and then by element, most significant
    # first, and this order is the variable order of the decision diagrams;
    # least significant first, the RTL side of output 5 did not finish
    return [register[1:] for register in sorted(registers, reverse=True)]


def rtl_cut(body, registers, targets):
    """The module with every register cut: the Q bits become the input state,
    the D bits of the targets the output next, and the old inputs stay free."""
    cells = {key: cell for key, cell in body['cells'].items() if cell['type'] != '$dff'}
    top_bit = max(bit for net in body['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
    free = [bit for port in body['ports'].values() if port['direction'] == 'input' for bit in port['bits']]

    # both sides of the cut get fresh bits behind a buffer cell, because a
    # port that shares its bits with the old wires reads as undriven
    state_bits = list(range(top_bit + 1, top_bit + 1 + len(registers)))
    next_bits = list(range(state_bits[-1] + 1, state_bits[-1] + 1 + len(targets)))
    for name, inputs, outputs in (('cut_state', state_bits, [register[1] for register in registers]),
                                  ('cut_next', [registers[i][2] for i in targets], next_bits)):
        cells[name] = {
            'hide_name': 1, 'type': '$pos',
            'parameters': {'A_SIGNED': 0, 'A_WIDTH': len(inputs), 'Y_WIDTH': len(outputs)},
            'port_directions': {'A': 'input', 'Y': 'output'},
            'connections': {'A': inputs, 'Y': outputs},
        }
    netnames = dict(body['netnames'])
    netnames['state'] = {'hide_name': 0, 'bits': state_bits}
    netnames['next'] = {'hide_name': 0, 'bits': next_bits}
    ports = {
        'state': {'direction': 'input', 'bits': state_bits},
        'free': {'direction': 'input', 'bits': free},
        'next': {'direction': 'output', 'bits': next_bits},
    }
    module = {'attributes': {}, 'ports': ports, 'cells': cells, 'netnames': netnames}
    return {'creator': 'prove_kernels.py', 'modules': {'kernel_rtl': module}}, len(free)


# netlist side

def register_name(instance):
    return FLOP_SUFFIX.sub('', instance)


def storage(cell):
    items = [item for item in cell['storage'] if item[0] in ('ff', 'latch')]
    return items[0] if items else None


def keeps_data(cell):
    """True where the flop stores D with its other inputs low, False where it stores !D."""
    kind, _, attributes = storage(cell)
    if kind != 'ff' or 'D' not in cell['pins']:
        raise ValueError(f'{cell["name"]} is not a flop with a D pin')
    settings = {pin: False for pin in liberty.inputs(cell)}
    results = []
    for value in (False, True):
        settings['D'] = value
        results.append(liberty.evaluate(attributes['next_state'], settings))
    if results not in ([False, True], [True, False]):
        raise ValueError(f'{cell["name"]}: D does not reach the storage with the other inputs low')
    return results == [False, True]


class Cone:
    """The gates between the flops of a kernel, as Verilog over the cut state."""

    def __init__(self, netlist, state_of, constants):
        self.netlist = netlist
        self.state_of = state_of
        self.constants = constants
        self.lines = []
        self.names = {}
        self.free = []
        self.fanin = {}
        self.cells = 0

    def net(self, name):
        if name not in self.names:
            self.names[name] = f'n{len(self.names)}'
            self.lines.append(f'  wire {self.names[name]};')
        return self.names[name]

    def free_leaf(self, name):
        self.free.append(name)
        return f'free[{len(self.free) - 1}]'

    def storage_leaf(self, instance, cell, pin):
        kind, variables, _ = storage(cell)
        register = register_name(instance)
        if register in self.state_of and kind == 'ff':
            value = f'state[{self.state_of[register]}]'
            leaf = ('state', self.state_of[register])
            first = value if keeps_data(cell) else f'~{value}'
        else:
            first = self.free_leaf(f'{instance}/{pin}')
            leaf = ('free', len(self.free) - 1)
        function = cell['pins'][pin].get('function')
        if not function:
            raise ValueError(f'{instance}/{pin} has no function')
        return expression(function, {variables[0]: first, variables[1]: f'~{first}'}), leaf

    def drive(self, net):
        """Write the logic of net and of its fanin cone."""
        pending = [net]
        while pending:
            current = pending.pop()
            if current in self.fanin:
                continue
            name = self.net(current)
            if current in self.constants:
                self.lines.append(f"  assign {name} = 1'b{self.constants[current]};")
                self.fanin[current] = []
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise ValueError(f'net {current} has no driver')
            instance, pin = driver
            if instance is None:
                self.lines.append(f'  assign {name} = {self.free_leaf(pin)};')
                self.fanin[current] = [('free', len(self.free) - 1)]
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            function = cell['pins'][pin].get('function')
            if storage(cell) and 'clock_gating_integrated_cell' not in cell['attributes']:
                value, leaf = self.storage_leaf(instance, cell, pin)
                self.lines.append(f'  assign {name} = {value};')
                self.fanin[current] = [leaf]
                continue
            if storage(cell) or not function:
                self.lines.append(f'  assign {name} = {self.free_leaf(f"{instance}/{pin}")};')
                self.fanin[current] = [('free', len(self.free) - 1)]
                continue
            names = {}
            for input_pin in liberty.inputs(cell):
                if input_pin not in pins:
                    raise ValueError(f'{instance}/{input_pin} is not connected')
                names[input_pin] = self.net(pins[input_pin])
                pending.append(pins[input_pin])
            self.fanin[current] = [pins[input_pin] for input_pin in names]
            self.lines.append(f'  assign {name} = {expression(function, names)};')
            self.cells += 1

    def next_state(self, instance):
        """The register value that the flop takes, and the nets it reads."""
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        _, _, attributes = storage(cell)
        clocks = set(re.findall(r'\w+', attributes['clocked_on']))
        names = {}
        for pin in liberty.inputs(cell):
            if pin in clocks:
                continue
            if pin not in pins:
                raise ValueError(f'{instance}/{pin} is not connected')
            self.drive(pins[pin])
            names[pin] = self.names[pins[pin]]
        value = expression(attributes['next_state'], names)
        # scan inputs only reach the flop with the scan enable high, so the
        # data pin alone sets the support that groups the outputs
        reads = [pins['D']] if 'D' in names else [pins[pin] for pin in names]
        return (value if keeps_data(cell) else f'~({value})'), reads

    def support(self, nets):
        found = set()
        seen = set()
        pending = list(nets)
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for item in self.fanin[current]:
                if isinstance(item, tuple):
                    found.add(item)
                else:
                    pending.append(item)
        return frozenset(found)


def gates_module(netlist, flops, registers, targets, constants):
    state_of = {register[3]: index for index, register in enumerate(registers) if register[3]}
    cone = Cone(netlist, state_of, constants)
    outputs = []
    supports = []
    for index in targets:
        value, reads = cone.next_state(flops[registers[index][3]])
        outputs.append(value)
        supports.append(cone.support(reads))
    lines = ['module kernel_gates (state, free, next);',
             f'  input [{len(registers) - 1}:0] state;',
             f'  input [{max(len(cone.free), 1) - 1}:0] free;',
             f'  output [{len(targets) - 1}:0] next;']
    lines += cone.lines
    lines += [f'  assign next[{position}] = {value};' for position, value in enumerate(outputs)]
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', cone, supports


def groups_of(supports):
    """Outputs whose support lies within that of a wider output share its
    proof, so the widest outputs of a kernel seed the groups."""
    groups = []
    for position in sorted(range(len(supports)), key=lambda p: -len(supports[p])):
        for support, members in groups:
            if supports[position] <= support:
                members.append(position)
                break
        else:
            groups.append((supports[position], [position]))
    return [sorted(members) for _, members in groups]


# proof

def write_aigs(folder):
    """golden.aig and revised.aig, with the same inputs and outputs in the same order."""
    script = os.path.join(folder, 'aig.ys')
    with open(script, 'w') as out:
        for side in ('golden', 'revised'):
            out.write('design -reset\n')
            out.write(f'read_json {folder}/rtl_cut.json\n')
            out.write(f'read_verilog {folder}/gates.v {folder}/wrappers.v\n')
            out.write(f'hierarchy -top {side}\nflatten\nproc\nchformal -remove\ndelete t:$print\nopt_clean\nwreduce\nalumacc\nopt\n')
            # sums become carry-save trees here, whose decision diagrams are
            # built in minutes, where those of ripple products did not finish
            out.write('maccmap\nopt\ntechmap\nopt -fast\naigmap\nopt_clean\n')
            out.write(f'write_aiger -map {folder}/{side}.map {folder}/{side}.aig\n')
    return run(['yosys', '-q', '-s', script], os.path.join(folder, 'aig.log'))


def prove_group(folder, number, outputs, timeout, node_limit):
    """Collapse the miter of one group of outputs into a decision diagram.
    A constant diagram with no satisfying input is the proof."""
    listed = ','.join(str(position) for position in outputs)
    log = os.path.join(folder, f'group{number}.log')
    miter = f'miter -n {folder}/golden{number}.aig {folder}/revised{number}.aig'
    start = time.time()

    # random patterns first, which find most differences at once
    command = (f'read {folder}/golden.aig; cone -a -N {listed}; strash; write {folder}/golden{number}.aig; '
               f'read {folder}/revised.aig; cone -a -N {listed}; strash; write {folder}/revised{number}.aig; '
               f'{miter}; sim -F 1 -W 256')
    status = run(['yosys-abc', '-c', command], log, timeout=timeout)
    with open(log) as source:
        text = source.read()
    if status == 0 and re.search(r'asserted output \d+', text):
        return 'different', time.time() - start, 'random patterns tell the two apart'
    if status != 0 or 'did not assert' not in text:
        return 'undecided', time.time() - start, f'no simulation result, see {log}'

    # The diagrams are built without reordering, in two fixed orders at once:
    # the inputs as listed (most significant bits of the words first) and
    # reversed (least significant first). Either diagram decides the group
    # alone; which one is small depends on the netlist's structure.
    orders = {'msb': '', 'lsb': ' -o'}
    logs = {name: os.path.join(folder, f'group{number}_{name}.log') for name in orders}
    running = {}
    for name, flag in orders.items():
        command = f'{miter}; collapse -r{flag} -B {node_limit}; print_stats; strash; sat'
        out = open(logs[name], 'w')
        running[name] = (subprocess.Popen(['yosys-abc', '-c', command], stdout=out, stderr=subprocess.STDOUT,
                                          env=dict(os.environ, TMPDIR='/tmp')), out)
    verdicts = {}
    try:
        while running and time.time() - start < timeout:
            for name in list(running):
                process, out = running[name]
                if process.poll() is None:
                    continue
                out.close()
                del running[name]
                verdicts[name] = diagram_verdict(process.returncode, logs[name])
                if verdicts[name][0] != 'undecided':
                    seconds = time.time() - start
                    return verdicts[name][0], seconds, f'{verdicts[name][1]} ({name} first order)'
            time.sleep(1)
    finally:
        for process, out in running.values():
            process.kill()
            process.wait()
            out.close()
    seconds = time.time() - start
    if running or len(verdicts) < len(orders):
        return 'undecided', seconds, f'no answer after {timeout} s in either order'
    return 'undecided', seconds, '; '.join(f'{name} first: {detail}' for name, (_, detail) in verdicts.items())


def diagram_verdict(status, log):
    """The verdict of one collapse of the miter, from its log."""
    with open(log) as source:
        text = source.read()
    sizes = STATS.findall(text)
    if status != 0 or not sizes:
        return 'undecided', f'no decision diagram (exit {status}), see {log}'
    nodes = int(sizes[-1][2])
    if nodes > 0:
        return 'different', f'the miter diagram has {nodes} nodes, so some state tells the two apart'
    if re.search(r'^UNSATISFIABLE', text, re.M):
        return 'proved', 'the miter is constant 0'
    if re.search(r'^SATISFIABLE', text, re.M):
        return 'different', 'the miter is constant 1'
    return 'undecided', f'no verdict in {log}'


def selected(aliases, patterns):
    """A pattern names a whole register (y), an element (y[2]) or a bit of a
    register that is not an array (y_sign[2])."""
    names = [alias.rsplit('.', 1)[-1] for alias in aliases]
    wire = names[0].split('[', 1)[0]
    for pattern in patterns:
        if pattern == wire:
            return True
        if len(names) > 1 and names[1].startswith(pattern + '['):
            return True
        if len(names) == 1 and names[0] == pattern:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description='Prove register to register cones of each instance of an RTL module against a flat netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='txs')
    parser.add_argument('--module', required=True)
    parser.add_argument('--registers', required=True,
                        help='comma-separated registers or elements of the module, such as y[2],y_sign[2]')
    parser.add_argument('--instance', help='prove only this instance path')
    parser.add_argument('--const', action='append', default=[], help='PORT=0|1')
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=2400, help='seconds for each group')
    parser.add_argument('--node-limit', type=int, default=20000000)
    parser.add_argument('--jobs', type=int, default=4, help='groups proved at once, each by two processes')
    parser.add_argument('--proved', help='file that lists every register bit proved')
    parser.add_argument('--list', help='only write the register bits that would be proved to this file')
    parser.add_argument('--others', help='with --list, write the other register bits of the instances here')
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    constants = dict(item.split('=') for item in args.const)
    patterns = args.registers.split(',')
    if not args.proved and not args.list:
        raise SystemExit('FAIL  neither --proved nor --list is given')
    if args.proved and os.path.exists(args.proved):
        os.remove(args.proved)

    kernels = elaborate([os.path.realpath(path) for path in args.rtl], args.top, args.module, work)
    if args.instance:
        kernels = {path: body for path, body in kernels.items() if path == args.instance}
    if not kernels:
        raise SystemExit(f'FAIL  no instance of {args.module} under {args.top}')
    print(f'rtl: {len(kernels)} instances of {args.module}: {", ".join(sorted(kernels))}')

    ports, instances = read_netlist(args.netlist)
    masters = {master for master, _ in instances.values()}
    cells = liberty.read_cells(args.liberty, masters)
    missing = sorted(master for master in masters if master not in cells)
    netlist = Netlist(ports, instances, cells)
    flops = {register_name(name): name for name, (master, _) in instances.items()
             if master in cells and storage(cells[master])}
    print(f'netlist: {args.netlist}, {len(instances)} instances, {len(flops)} storage elements, '
          f'masters without a Liberty view: {", ".join(missing) or "none"}')
    for port in constants:
        if port not in ports:
            raise SystemExit(f'FAIL  no port {port} to hold at {constants[port]}')

    failures = 0
    jobs = []
    listed = []
    others = []
    for path in sorted(kernels):
        body = kernels[path]
        registers = []
        for aliases, q, d in rtl_registers(body, path):
            found = [alias for alias in aliases if alias in flops]
            if len(found) > 1:
                raise SystemExit(f'FAIL  {path}: {", ".join(found)} are one register bit')
            registers.append((aliases, q, d, found[0] if found else None))
        targets = [index for index, register in enumerate(registers) if selected(register[0], patterns)]
        lost = [registers[index][0][0] for index in targets if not registers[index][3]]
        if lost or not targets:
            print(f'FAIL  {path}: no flop in the netlist for {", ".join(lost) or args.registers}')
            failures += 1
            continue

        if args.list:
            listed += [registers[index][3] for index in targets]
            others += [register[3] for index, register in enumerate(registers)
                       if register[3] and index not in targets]
            print(f'{path}: {len(targets)} register bits, {len(registers) - len(targets)} others')
            continue

        folder = os.path.join(work, path)
        os.makedirs(folder, exist_ok=True)
        cut, rtl_free = rtl_cut(body, registers, targets)
        with open(os.path.join(folder, 'rtl_cut.json'), 'w') as out:
            json.dump(cut, out)
        text, cone, supports = gates_module(netlist, flops, registers, targets, constants)
        with open(os.path.join(folder, 'gates.v'), 'w') as out:
            out.write(text)
        gate_free = max(len(cone.free), 1)
        with open(os.path.join(folder, 'wrappers.v'), 'w') as out:
            for side, inner, free in (('golden', 'kernel_rtl', 'rtl_free'), ('revised', 'kernel_gates', 'gate_free')):
                out.write(f'module {side} (state, rtl_free, gate_free, next);\n'
                          f'  input [{len(registers) - 1}:0] state;\n'
                          f'  input [{rtl_free - 1}:0] rtl_free;\n'
                          f'  input [{gate_free - 1}:0] gate_free;\n'
                          f'  output [{len(targets) - 1}:0] next;\n'
                          f'  {inner} u_cone (.state(state), .free({free}), .next(next));\n'
                          'endmodule\n')
        with open(os.path.join(folder, 'state.txt'), 'w') as out:
            out.write(''.join(f'{position} {register[3] or register[0][0]}\n' for position, register in enumerate(registers)))
        names = [registers[index][3] for index in targets]
        with open(os.path.join(folder, 'next.txt'), 'w') as out:
            out.write(''.join(f'{position} {name}\n' for position, name in enumerate(names)))

        matched = sum(1 for register in registers if register[3])
        groups = groups_of(supports)
        print(f'{path}: {len(targets)} register bits in {len(groups)} groups, cone of {cone.cells} cells, '
              f'{matched} of {len(registers)} register bits found in the netlist, {len(cone.free)} free leaves')
        if write_aigs(folder) != 0:
            print(f'FAIL  {path}: AIGs not written, see {folder}/aig.log')
            failures += 1
            continue
        for number, members in enumerate(groups):
            jobs.append((path, folder, number, members, [names[position] for position in members]))

    if args.list:
        with open(args.list, 'w') as out:
            out.write(''.join(f'{name}\n' for name in listed))
        if args.others:
            with open(args.others, 'w') as out:
                out.write(''.join(f'{name}\n' for name in others))
        print(f'kernels: {len(listed)} register bits listed, {failures} failed')
        return 1 if failures or not listed else 0

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove_group, folder, number, members, args.timeout, args.node_limit)
                   for _, folder, number, members, _ in jobs]
        proved = []
        for (path, _, number, members, names), future in zip(jobs, futures):
            verdict, seconds, detail = future.result()
            label = 'pass' if verdict == 'proved' else 'FAIL'
            print(f'{label}  {path} group {number}: {verdict} in {seconds:.0f} s, '
                  f'{len(members)} register bits from {names[0]}: {detail}')
            if verdict == 'proved':
                proved += names
            else:
                failures += 1

    with open(args.proved, 'w') as out:
        out.write(''.join(f'{name}\n' for name in proved))
    print(f'kernels: {len(proved)} register bits proved, {failures} failed, {time.time() - start:.0f} s')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
