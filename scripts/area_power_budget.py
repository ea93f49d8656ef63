#!/usr/bin/env python3
import argparse
import collections
import csv
import itertools
import re
import sys
import tomllib

import liberty

CLASSES = [
    'registers', 'inverters on register outputs', 'other inverters', 'full and half adders',
    'multiplexers', 'other logic', 'buffers', 'hold cells', 'clock tree cells', 'clock gates',
    'tap, fill and decap', 'banks',
]
PHYSICAL_CLASSES = {'CORE SPACER', 'CORE WELLTAP', 'ENDCAP', 'CORE ANTENNACELL'}
HOLD_NAME = re.compile(r'^hold\d+$')
UNIT_NAME = re.compile(r'^((?:g_\w+\[\d+\]\.)?u_\w+)')
PORT = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$', re.S)
INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(')
COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)
NUMBER = re.compile(r'^[-+]?[\d,.]+(%| / [\d,.]+)?$')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_AREA = re.compile(r'^\s*area\s*:\s*([-+.\deE]+)')
LIBERTY_CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?')
TOP_LEVEL = 'top level'
CLOCK_TREE = 'clock tree'
PHYSICAL = 'fill, tap and decap'
SCAN_ENABLE = 'SE'
SCAN_ENABLE_TREE = 'scan enable'


def plain(name):
    return name.replace('\\', '').strip()


def unit_of(name):
    if name.startswith('g_bank['):
        return 'banks'
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


# netlist

def connection(text, start):
    """The text inside the parentheses that open before start, and the index after them."""
    index = start
    while index < len(text):
        char = text[index]
        if char == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ')':
            return text[start:index], index + 1
        if char == '(':
            raise ValueError(f'nested parenthesis in "{text[start:start + 60]}"')
        index += 1
    raise ValueError(f'unclosed connection in "{text[start:start + 60]}"')


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise ValueError(f'unread concatenation "{expression[:60]}"')
        parts = expression[1:-1].split(',')
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        if re.match(r"^\d*'[bhd]", part):
            nets.append(None)
        else:
            nets.append(part)
    return nets


def read_netlist(path):
    with open(path) as source:
        text = COMMENT.sub('', source.read())
    ports = {}
    instances = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ('module', 'wire', 'endmodule'):
            continue
        if word in ('input', 'output', 'inout'):
            match = PORT.match(statement)
            direction, high, low, names = match.groups()
            for name in names.split(','):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f'{name}[{bit}]'] = direction
            continue
        if word in ('assign', 'reg', 'supply0', 'supply1'):
            raise ValueError(f'{path}: "{word}" statements are not read: {statement[:80]}')
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f'{path}: unread statement: {statement[:80]}')
        master, name, body = match.groups()
        pins = {}
        index = 0
        while True:
            found = PIN.search(body, index)
            if not found:
                break
            expression, index = connection(body, found.end())
            pins[found.group(1)] = nets_of(expression)
        if plain(name) in instances:
            raise ValueError(f'{path}: instance {plain(name)} appears twice')
        instances[plain(name)] = (master, pins)
    return ports, instances


# cell views

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = {'class': None, 'size': None, 'pins': {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    macro['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'SIZE':
                    macro['size'] = float(words[1]) * float(words[3])
                elif words[0] == 'PIN':
                    pin = re.sub(r'\[\d+\]$', '', words[1])
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro['pins'][pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_liberty_extras(paths):
    """Cell areas and clock pins, which the shared Liberty reader leaves out."""
    areas = {}
    clocks = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with liberty.open_text(path) as lines:
            for line in lines:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                elif LIBERTY_CLOCK.match(line) and cell and pin:
                    clocks[cell].add(pin)
    return areas, clocks


def truth_table(function, inputs):
    return tuple(liberty.evaluate(function, dict(zip(inputs, values)))
                 for values in itertools.product((False, True), repeat=len(inputs)))


def is_adder(cell):
    """A full or half adder: outputs that give the parity and the carry of the same inputs."""
    inputs = liberty.inputs(cell)
    outputs = liberty.outputs(cell)
    if cell['storage'] or len(outputs) != 2 or len(inputs) not in (2, 3):
        return False
    rows = list(itertools.product((False, True), repeat=len(inputs)))
    parity = tuple(sum(row) % 2 == 1 for row in rows)
    carry = tuple(sum(row) >= 2 for row in rows)
    shapes = set()
    for output in outputs:
        function = cell['pins'][output].get('function')
        if not function:
            return False
        table = truth_table(function, inputs)
        inverted = tuple(not value for value in table)
        if parity in (table, inverted):
            shapes.add('parity')
        elif carry in (table, inverted):
            shapes.add('carry')
    return shapes == {'parity', 'carry'}


def is_multiplexer(cell):
    """A two-way select, with either output polarity."""
    inputs = liberty.inputs(cell)
    outputs = liberty.outputs(cell)
    if cell['storage'] or len(outputs) != 1 or len(inputs) != 3:
        return False
    function = cell['pins'][outputs[0]].get('function')
    if not function:
        return False
    table = dict(zip(itertools.product((False, True), repeat=3), truth_table(function, inputs)))
    for select, first, second in itertools.permutations(range(3)):
        for inverted in (False, True):
            if all(table[row] == ((row[second] if row[select] else row[first]) != inverted) for row in table):
                return True
    return False


class Cells:
    def __init__(self, liberty_paths, lef_paths):
        self.liberty = liberty.read_cells(liberty_paths)
        self.areas, self.clocks = read_liberty_extras(liberty_paths)
        self.lef = read_lef(lef_paths)
        self.kinds = {}

    def kind(self, master):
        if master in self.kinds:
            return self.kinds[master]
        view = self.lef.get(master)
        cell = self.liberty.get(master)
        if view and view['class'] == 'BLOCK':
            kind = 'bank'
        elif cell is None:
            if view is None or view['class'] not in PHYSICAL_CLASSES:
                raise ValueError(f'cell {master} is in no Liberty file and is no physical cell of the LEF')
            kind = 'physical'
        elif 'clock_gating_integrated_cell' in cell['attributes']:
            kind = 'clock gate'
        elif any(item[0] in ('ff', 'latch') for item in cell['storage']):
            kind = 'register'
        elif liberty.single_input_role(cell):
            kind = liberty.single_input_role(cell)
        elif is_adder(cell):
            kind = 'adder'
        elif is_multiplexer(cell):
            kind = 'multiplexer'
        else:
            kind = 'logic'
        self.kinds[master] = kind
        return kind

    def area(self, master):
        if master in self.areas:
            return self.areas[master]
        if self.kind(master) == 'physical' and self.lef[master]['size']:
            return self.lef[master]['size']
        raise ValueError(f'cell {master} has no area')

    def direction(self, master, pin):
        view = self.lef.get(master)
        if view and pin in view['pins']:
            return view['pins'][pin]
        cell = self.liberty.get(master)
        if cell and pin in cell['pins']:
            return cell['pins'][pin].get('direction')
        raise ValueError(f'pin {pin} of {master} has no direction')

    def clock_pins(self, master):
        cell = self.liberty.get(master)
        if cell is None:
            return set()
        pins = {name for name, pin in cell['pins'].items() if pin.get('clock_gate_clock_pin') == 'true'}
        pins |= self.clocks.get(master, set())
        for kind, variables, attributes in cell['storage']:
            expression = attributes.get('clocked_on') or attributes.get('enable') or ''
            pins |= set(re.findall(r'\w+', expression)) & set(cell['pins'])
        return pins


# classes and units

class Design:
    def __init__(self, label, path, cells):
        self.label = label
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.kind = {name: cells.kind(master) for name, (master, pins) in self.instances.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = cells.direction(master, pin)
                for net in nets:
                    if net is None:
                        continue
                    if direction == 'output':
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.clock_cells = self.find_clock_tree()
        self.classes = {name: self.class_of(name) for name in self.instances}
        self.units, self.unreached = self.assign_units()

    def inputs(self, name):
        master, pins = self.instances[name]
        for pin, nets in pins.items():
            if self.cells.direction(master, pin) != 'output':
                for net in nets:
                    if net is not None:
                        yield pin, net

    def outputs(self, name):
        master, pins = self.instances[name]
        for pin, nets in pins.items():
            if self.cells.direction(master, pin) == 'output':
                for net in nets:
                    if net is not None:
                        yield pin, net

    def find_clock_tree(self):
        """Buffers and inverters between a clock pin and its port or clock gate."""
        tree = set()
        pending = []
        for name, (master, pins) in self.instances.items():
            for pin in self.cells.clock_pins(master) & set(pins):
                pending.extend(net for net in pins[pin] if net is not None)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name = self.driver[net][0]
            if self.kind[name] in ('buffer', 'inverter') and not HOLD_NAME.match(name):
                tree.add(name)
                pending.extend(net for pin, net in self.inputs(name))
            elif self.kind[name] == 'clock gate':
                master = self.instances[name][0]
                pending.extend(net for pin, net in self.inputs(name) if pin in self.cells.clock_pins(master))
        return tree

    def driven_by_register(self, name):
        for pin, net in self.inputs(name):
            driver = self.driver.get(net)
            if driver and self.kind[driver[0]] == 'register':
                return True
        return False

    def class_of(self, name):
        kind = self.kind[name]
        if kind == 'bank':
            return 'banks'
        if kind == 'physical':
            return 'tap, fill and decap'
        if kind == 'register':
            return 'registers'
        if kind == 'clock gate':
            return 'clock gates'
        if name in self.clock_cells:
            return 'clock tree cells'
        if HOLD_NAME.match(name):
            return 'hold cells'
        if kind == 'inverter':
            return 'inverters on register outputs' if self.driven_by_register(name) else 'other inverters'
        if kind == 'buffer':
            return 'buffers'
        if kind == 'adder':
            return 'full and half adders'
        if kind == 'multiplexer':
            return 'multiplexers'
        return 'other logic'

    def assign_units(self):
        """Named cells by their path, the rest by the nearest register, bank or gate that reads them.

        The scan enable tree is a unit of its own. Cells that only ports read
        go to the nearest cell that drives them.
        """
        units = {}
        for name in self.instances:
            if self.classes[name] == 'tap, fill and decap':
                units[name] = PHYSICAL
            elif self.classes[name] == 'clock tree cells':
                units[name] = CLOCK_TREE
            elif unit_of(name):
                units[name] = unit_of(name)
        named = [name for name in self.instances if name in units and units[name] not in (PHYSICAL, CLOCK_TREE)]

        def backward(seeds):
            queue = collections.deque(seeds)
            labelled = set()
            while queue:
                net, unit = queue.popleft()
                if net in labelled:
                    continue
                labelled.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] in units:
                    continue
                units[driver[0]] = unit
                queue.extend((source, unit) for pin, source in self.inputs(driver[0]))

        backward((net, units[name]) for name in named for pin, net in self.inputs(name) if pin != SCAN_ENABLE)
        backward((net, SCAN_ENABLE_TREE) for name in named for pin, net in self.inputs(name) if pin == SCAN_ENABLE)

        queue = collections.deque((net, units[name]) for name in self.instances if name in units
                                  for pin, net in self.outputs(name))
        queue.extend((port, TOP_LEVEL) for port, direction in self.ports.items() if direction == 'input')
        reached = set()
        while queue:
            net, unit = queue.popleft()
            if net in reached:
                continue
            reached.add(net)
            for load, pin in self.loads.get(net, []):
                if load not in units:
                    units[load] = unit
                    queue.extend((target, unit) for pin, target in self.outputs(load))
        unreached = [name for name in self.instances if name not in units]
        for name in unreached:
            units[name] = TOP_LEVEL
        return units, unreached

    def tally(self, key, power=None):
        table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, (master, pins) in self.instances.items():
            row = table[key(name)]
            row[0] += 1
            row[1] += self.cells.area(master)
            if power is not None:
                for index, value in enumerate(power[name]):
                    row[2 + index] += value
        return table

    def summary(self):
        print(f'{self.label}: {self.path}: {len(self.instances)} instances, {len(self.ports)} port bits, '
              f'{len(self.clock_cells)} clock tree cells, {len(self.unreached)} cells at the top level that '
              f'no register, bank or gate reads or drives')


# power, register record and activity

def read_power(path, design, macro_mw):
    power = {}
    with open(path) as source:
        rows = csv.DictReader(source, delimiter='\t')
        for row in rows:
            name = row['instance']
            if name not in design.instances:
                raise ValueError(f'{path}: instance {name} is not in {design.path}')
            if row['cell'] != design.instances[name][0]:
                raise ValueError(f'{path}: {name} is {row["cell"]} here and {design.instances[name][0]} '
                                 f'in {design.path}')
            values = [float(row[column]) * 1e3 for column in ('internal_w', 'switching_w', 'leakage_w')]
            assumed = macro_mw.get(row['cell'], 0.0)
            power[name] = (*values, assumed, sum(values) + assumed)
    missing = [name for name in design.instances if name not in power]
    if missing:
        raise ValueError(f'{path}: no power for {len(missing)} instances, such as {missing[0]}')
    print(f'power: {path}: {len(power)} instances')
    return power


def read_registers(path):
    registers = []
    with open(path) as source:
        for line in source:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise ValueError(f'{path}: unread line: {line.strip()}')
            registers.append(dict(zip(('source', 'fate', 'instance', 'pin', 'polarity', 'detail'), fields)))
    print(f'registers: {path}: {len(registers)} register bits')
    return registers


def read_activity(path):
    high = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line)
            if match:
                high[plain(match.group(1))] = float(match.group(3))
    if not high:
        raise ValueError(f'{path}: no activity line read')
    print(f'activity: {path}: {len(high)} pins')
    return high


def read_macro_power(path):
    with open(path, 'rb') as source:
        limits = tomllib.load(source)
    macro_mw = limits.get('power', {}).get('macro_mw', {})
    print(f'limits: {path}: assumed macro power {macro_mw or "none"}')
    return {name: float(value) for name, value in macro_mw.items()}


# reports

def rst_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for item, width in zip(row, widths):
            cells.append(str(item).rjust(width) if NUMBER.match(str(item)) else str(item).ljust(width))
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    print('\n'.join(lines))
    print()


def count(value):
    return f'{value:,}'


def area(value):
    return f'{value:,.1f}'


def milliwatts(value):
    return f'{value:.2f}'


def share(value, total):
    return f'{100.0 * value / total:.1f}%' if total else '-'


def unit_order(tables):
    last = [TOP_LEVEL, SCAN_ENABLE_TREE, CLOCK_TREE, PHYSICAL]
    names = set().union(*(table.keys() for table in tables))
    ordered = sorted((name for name in names if name not in last), key=lambda name: -tables[-1][name][1])
    return ordered + [name for name in last if name in names]


def budget_table(title, order, synth, final, total_power):
    print(title)
    print()
    headers = ['', 'synth cells', 'synth area', 'final cells', 'final area', 'internal', 'switching',
               'leakage', 'assumed', 'total mW', 'share']
    rows = []
    sums = [0] * 9
    for name in order:
        figures = synth.get(name, [0, 0.0])[:2] + final.get(name, [0] * 7)
        sums = [total + value for total, value in zip(sums, figures)]
        rows.append(budget_row(name, figures, total_power))
    rows.append(budget_row('all', sums, total_power))
    rst_table(headers, rows)


def budget_row(name, figures, total_power):
    return [name, count(figures[0]), area(figures[1]), count(figures[2]), area(figures[3]),
            *(milliwatts(value) for value in figures[4:9]), share(figures[8], total_power)]


def driver_class(design, name):
    for pin, net in design.inputs(name):
        driver = design.driver.get(net)
        if driver is None:
            return 'input port' if net in design.ports else 'undriven'
        return {'adder': 'adder output', 'logic': 'logic', 'inverter': 'inverter', 'buffer': 'buffer',
                'bank': 'bank output', 'clock gate': 'clock gate', 'multiplexer': 'logic',
                'register': 'register'}[design.kind[driver[0]]]
    return 'constant'


def hold_end_class(design, name):
    """The kind of input at the end of a chain of hold cells, as the layout report classes them."""
    ends = set()
    pending = [net for pin, net in design.outputs(name)]
    while pending:
        net = pending.pop()
        if net in design.ports:
            ends.add('output port')
        for load, pin in design.loads.get(net, []):
            if HOLD_NAME.match(load):
                pending.extend(net for pin, net in design.outputs(load))
            elif design.kind[load] == 'bank':
                ends.add('bank data' if pin in ('wd_in', 'w_mask_in') else 'bank address and control')
            elif design.kind[load] == 'register':
                ends.add('scan input' if pin == 'SI' else 'register data')
            else:
                ends.add('logic')
    return ' and '.join(sorted(ends)) if ends else 'no load'


def fan_in_cone(design, registers):
    """Cells whose every path forward ends at one of the given registers."""
    targets = set(registers)
    logic = ('logic', 'inverter', 'buffer', 'adder', 'multiplexer')
    candidates = set()
    pending = [net for name in targets for pin, net in design.inputs(name)]
    while pending:
        driver = design.driver.get(pending.pop())
        if driver is None or driver[0] in candidates or design.kind[driver[0]] not in logic:
            continue
        candidates.add(driver[0])
        pending.extend(net for pin, net in design.inputs(driver[0]))
    cone = set()
    grown = True
    while grown:
        grown = False
        for name in candidates - cone:
            nets = [net for pin, net in design.outputs(name)]
            readers = [load for net in nets for load, pin in design.loads.get(net, [])]
            if readers and not any(net in design.ports for net in nets) \
                    and all(reader in targets or reader in cone for reader in readers):
                cone.add(name)
                grown = True
    return cone


def report_inverters(synth, final):
    print('Inverters by what drives them')
    print()
    rows = []
    for design in (synth, final):
        table = collections.Counter()
        for name, cell_class in design.classes.items():
            if cell_class == 'inverters on register outputs':
                table['register'] += 1
            elif cell_class == 'other inverters':
                table[driver_class(design, name)] += 1
        for driver, number in sorted(table.items(), key=lambda item: -item[1]):
            rows.append([design.label, driver, count(number)])
    rst_table(['netlist', 'driver', 'inverters'], rows)

    loads = collections.Counter()
    for name, cell_class in synth.classes.items():
        if cell_class == 'registers':
            for pin, net in synth.outputs(name):
                readers = synth.loads.get(net, [])
                if any(synth.classes[reader] == 'inverters on register outputs' for reader, pin in readers):
                    loads['with an output inverter'] += 1
                    if all(synth.classes[reader] == 'inverters on register outputs' for reader, pin in readers):
                        loads['read only through it'] += 1
                else:
                    loads['without'] += 1
    rst_table(['synthesized registers', 'count'], [[key, count(value)] for key, value in loads.items()])


def report_gating(registers, final, power, activity):
    print('Clock gating by unit (registers of the register record, power of the final netlist)')
    print()
    kept = [register for register in registers if register['fate'] == 'kept']
    for register in kept:
        if plain(register['instance']) not in final.instances:
            raise ValueError(f'register {register["instance"]} of the record is not in {final.path}')

    # internal power of a register whose clock runs and whose data rarely moves
    floor = collections.defaultdict(list)
    for register in kept:
        name = plain(register['instance'])
        gate = 'gated' if register['detail'].startswith('behind the clock gate') else 'no gate'
        floor[(final.instances[name][0], gate)].append(power[name][0])
    rows = []
    for (master, gate), values in sorted(floor.items(), key=lambda item: -len(item[1])):
        values.sort()
        rows.append([master, gate, count(len(values)), f'{values[len(values) // 10] * 1e3:.3f}',
                     f'{values[len(values) // 2] * 1e3:.3f}', milliwatts(sum(values))])
    clock_only = {master: sorted(values)[len(values) // 10] for (master, gate), values in floor.items()
                  if gate == 'no gate'}

    # busiest valid register of each unit, from the workload's activity
    duty = {}
    for register in kept:
        leaf = register['source'].rsplit('.', 1)[-1]
        pin = f'{plain(register["instance"])}.{register["pin"]}'
        if 'valid' not in leaf or pin not in activity:
            continue
        high = activity[pin] if register['polarity'] == 'same' else 1.0 - activity[pin]
        unit = unit_of(register['source']) or TOP_LEVEL
        duty[unit] = max(duty.get(unit, 0.0), high)

    table = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for register in kept:
        unit = unit_of(register['source']) or TOP_LEVEL
        row = table[unit]
        row[0] += 1
        if register['detail'].startswith('behind the clock gate'):
            continue
        name = plain(register['instance'])
        row[1] += 1
        if re.search(r'\$_S?DFFE_', name):
            row[2] += 1
        row[3] += power[name][0]
        row[4] += power[name][4]
        if unit in duty:
            row[5] += clock_only[final.instances[name][0]] * (1.0 - duty[unit])
    summary = []
    sums = [0, 0, 0, 0.0, 0.0, 0.0]
    for unit, row in sorted(table.items(), key=lambda item: -item[1][1]):
        sums = [total + value for total, value in zip(sums, row)]
        summary.append([unit, count(row[0]), count(row[1]), share(row[1], row[0]), count(row[2]),
                        milliwatts(row[3]), milliwatts(row[4]), f'{duty[unit]:.3f}' if unit in duty else '-',
                        milliwatts(row[5]) if unit in duty else '-'])
    summary.append(['all', count(sums[0]), count(sums[1]), share(sums[1], sums[0]), count(sums[2]),
                    milliwatts(sums[3]), milliwatts(sums[4]), '', milliwatts(sums[5])])
    rst_table(['unit', 'registers', 'no gate', 'share', 'with enable', 'internal mW', 'total mW', 'valid high',
               'idle clock mW'], summary)
    rst_table(['register cell', 'clock', 'count', 'internal uW, 10th pct', 'median', 'sum mW'], rows)


def report_hold(final, power):
    print('Hold cells of the final netlist')
    print()
    by_end = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell_class in final.classes.items():
        if cell_class != 'hold cells':
            continue
        master = final.instances[name][0]
        for table, key in ((by_end, hold_end_class(final, name)), (by_cell, master), (by_unit, final.units[name])):
            table[key][0] += 1
            table[key][1] += final.cells.area(master)
            table[key][2] += power[name][4]
    for title, table in (('class of end', by_end), ('cell', by_cell), ('unit', by_unit)):
        rows = [[key, count(row[0]), area(row[1]), milliwatts(row[2])]
                for key, row in sorted(table.items(), key=lambda item: -item[1][0])]
        rst_table([title, 'hold cells', 'area', 'total mW'], rows)
    others = collections.Counter((final.instances[name][0], final.units[name])
                                 for name, cell_class in final.classes.items()
                                 if cell_class != 'hold cells' and final.instances[name][0].startswith('HB'))
    rst_table(['hold-delay cell under another name', 'unit', 'count'],
              [[master, unit, count(number)] for (master, unit), number in others.most_common()])


def report_wide_bits(pattern, synth, final, power):
    print(f'Registers named by {pattern} and their own fan-in cones')
    print()
    expression = re.compile(pattern)
    rows = []
    for design in (synth, final):
        registers = [name for name in design.instances
                     if design.kind[name] == 'register' and expression.search(name)]
        if not registers:
            raise ValueError(f'no register of {design.path} matches {pattern}')
        cone = fan_in_cone(design, registers)
        register_area = sum(design.cells.area(design.instances[name][0]) for name in registers)
        cone_area = sum(design.cells.area(design.instances[name][0]) for name in cone)
        cone_classes = collections.Counter(design.classes[name] for name in cone)
        drawn = sum(power[name][4] for name in registers + list(cone)) if design is final else None
        rows.append([design.label, count(len(registers)), area(register_area), count(len(cone)), area(cone_area),
                     milliwatts(drawn) if drawn is not None else '-'])
        print(f'{design.label}: cone by class: ' + ', '.join(f'{key} {value}' for key, value
                                                                in cone_classes.most_common()))
    print()
    rst_table(['netlist', 'registers', 'area', 'cone cells', 'cone area', 'total mW'], rows)


def report_trials(trials):
    print('Trial syntheses by class (cells / area)')
    print()
    tables = [design.tally(lambda name, design=design: design.classes[name]) for label, design in trials]
    rows = []
    for cell_class in CLASSES + ['all']:
        row = [cell_class]
        for table in tables:
            if cell_class == 'all':
                figure = [sum(values[0] for values in table.values()), sum(values[1] for values in table.values())]
            else:
                figure = table.get(cell_class, [0, 0.0])
            row.append(f'{count(figure[0])} / {area(figure[1])}')
        rows.append(row)
    rst_table([''] + [label for label, design in trials], rows)


def register_base(name):
    return re.sub(r'(_copy)?(\[\d+\])*$', '', name)


def report_record_fates(label, records, registers, final, power):
    """Register bits that a trial drops, with what they cost in the release layout."""
    print(f'Register bits that {label} drops, with their cells in the final netlist')
    print()
    release = {register['source']: plain(register['instance']) for register in registers
               if register['fate'] == 'kept'}
    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for record in records:
        if record['fate'] == 'kept' or record['source'] not in release:
            continue
        if record['fate'] == 'merged':
            same = register_base(record['detail']) == register_base(record['source'])
            reason = 'copy of its own register' if same else 'equal to another register'
        else:
            reason = f'{record["fate"]}, {record["detail"]}'
        name = release[record['source']]
        row = table[(unit_of(record['source']) or TOP_LEVEL, reason)]
        row[0] += 1
        row[1] += final.cells.area(final.instances[name][0])
        row[2] += power[name][4]
    rows = []
    reasons = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for key, row in sorted(table.items(), key=lambda item: (item[0][1], -item[1][0])):
        reasons[key[1]] = [total + value for total, value in zip(reasons[key[1]], row)]
        rows.append([*key, count(row[0]), area(row[1]), milliwatts(row[2])])
    for reason, row in reasons.items():
        rows.append(['all', reason, count(row[0]), area(row[1]), milliwatts(row[2])])
    sums = [sum(row[index] for row in reasons.values()) for index in range(3)]
    rows.append(['all', 'all', count(sums[0]), area(sums[1]), milliwatts(sums[2])])
    rst_table(['unit', 'reason', 'bits', 'area', 'total mW'], rows)


def report_trial_gates(label, records, registers, final, power):
    """Registers that a trial puts behind a gate of its own, with their power in the release layout."""
    release = {register['source']: register for register in registers if register['fate'] == 'kept'}
    table = collections.defaultdict(lambda: [0, 0.0])
    for record in records:
        if record['fate'] != 'kept' or not record['detail'].startswith('behind the clock gate'):
            continue
        before = release.get(record['source'])
        if before is None or before['detail'].startswith('behind the clock gate'):
            continue
        row = table[unit_of(record['source']) or TOP_LEVEL]
        row[0] += 1
        row[1] += power[plain(before['instance'])][0]
    if not table:
        return
    print(f'Registers that {label} gates and the release does not, with their internal power in the release')
    print()
    rows = [[unit, count(row[0]), milliwatts(row[1])]
            for unit, row in sorted(table.items(), key=lambda item: -item[1][0])]
    rows.append(['all', count(sum(row[0] for row in table.values())),
                 milliwatts(sum(row[1] for row in table.values()))])
    rst_table(['unit', 'bits', 'internal mW'], rows)


def main():
    parser = argparse.ArgumentParser(description='Cells, area and power by unit and class.')
    parser.add_argument('--build', required=True, help='build folder of the design, with synth/ and final/')
    parser.add_argument('--signoff', required=True, help='sign-off folder of the design, with power/ and activity/')
    parser.add_argument('--limits', required=True, help='sign-off limits with the assumed macro power')
    parser.add_argument('--top', default='txs')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--trial', action='append', default=[], metavar='LABEL=DIR',
                        help='a trial synthesis folder with the netlist and registers.tsv')
    parser.add_argument('--bits', action='append', default=[], metavar='REGEX',
                        help='registers whose width is under review')
    args = parser.parse_args()
    try:
        return budget(args)
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL {error}')
        return 1


def budget(args):
    cells = Cells(args.liberty, args.lef)
    print(f'liberty: {len(args.liberty)} files, {len(cells.liberty)} cells')
    print(f'lef: {len(args.lef)} files, {len(cells.lef)} macros')
    macro_mw = read_macro_power(args.limits)
    synth = Design('synthesized', f'{args.build}/synth/{args.top}.v', cells)
    synth.summary()
    final = Design('final', f'{args.build}/final/{args.top}.v', cells)
    final.summary()
    power = read_power(f'{args.signoff}/power/instances.tsv', final, macro_mw)
    registers = read_registers(f'{args.build}/synth/registers.tsv')
    activity = read_activity(f'{args.signoff}/activity/activity.tcl')
    trials = []
    for item in args.trial:
        label, folder = item.split('=', 1)
        design = Design(label, f'{folder}/{args.top}.v', cells)
        design.summary()
        trials.append((label, design, read_registers(f'{folder}/registers.tsv')))
    print()

    total_power = sum(values[4] for values in power.values())
    print(f'final power: {total_power:.2f} mW, of which {sum(values[3] for values in power.values()):.2f} mW '
          f'assumed for macros')
    print()

    synth_units = synth.tally(lambda name: synth.units[name])
    final_units = final.tally(lambda name: final.units[name], power)
    budget_table('By unit', unit_order([synth_units, final_units]), synth_units, final_units, total_power)
    synth_classes = synth.tally(lambda name: synth.classes[name])
    final_classes = final.tally(lambda name: final.classes[name], power)
    budget_table('By class', CLASSES, synth_classes, final_classes, total_power)

    report_inverters(synth, final)
    report_gating(registers, final, power, activity)
    report_hold(final, power)
    for pattern in args.bits:
        report_wide_bits(pattern, synth, final, power)
    if trials:
        report_trials([('release', synth)] + [(label, design) for label, design, records in trials])
        for label, design, records in trials:
            report_record_fates(label, records, registers, final, power)
            report_trial_gates(label, records, registers, final, power)
    print(f'budget: {len(synth.instances)} synthesized and {len(final.instances)} final instances, '
          f'each in one of {len(CLASSES)} classes; {total_power:.2f} mW over {len(power)} instances')
    return 0


if __name__ == '__main__':
    sys.exit(main())
