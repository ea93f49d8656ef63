import gzip
import re

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {
    'direction', 'function', 'state_function', 'clocked_on', 'next_state', 'clear', 'preset',
    'clear_preset_var1', 'data_in', 'enable', 'clock_gating_integrated_cell',
    'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_clock_pin', 'clock_gate_out_pin',
}


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(paths, wanted=None):
    """Cells with their pins and storage groups, from Liberty files.

    A cell is a dict: pins (name to attributes, in file order), storage (list
    of (kind, variables, attributes)) and attributes of its own.
    """
    cells = {}
    for path in paths:
        with open_text(path) as lines:
            stack = []
            cell = None
            for line in lines:
                text = line.split('/*')[0]
                match = GROUP.match(text)
                if match:
                    kind = match.group(1)
                    names = [name.strip().strip('"') for name in match.group(2).split(',')]
                    target = None
                    if kind == 'cell':
                        if wanted is None or names[0] in wanted:
                            cell = {'name': names[0], 'pins': {}, 'storage': [], 'attributes': {}}
                            cells[names[0]] = cell
                        else:
                            cell = None
                        target = cell['attributes'] if cell else None
                    elif cell is not None and len(stack) == 2 and kind == 'pin':
                        target = cell['pins'].setdefault(names[0], {})
                    elif cell is not None and len(stack) == 2 and kind in ('ff', 'latch'):
                        target = {}
                        cell['storage'].append((kind, names, target))
                    elif cell is not None and len(stack) == 2 and kind == 'statetable':
                        target = {}
                        cell['storage'].append((kind, names, target))
                    stack.append(target)
                    text = text[match.end():]
                elif stack and stack[-1] is not None:
                    attribute = ATTRIBUTE.match(text)
                    if attribute and attribute.group(1) in KEPT:
                        stack[-1][attribute.group(1)] = attribute.group(2).strip()
                depth = text.count('{') - text.count('}')
                if depth < 0:
                    for _ in range(-depth):
                        if stack:
                            stack.pop()
                elif depth > 0:
                    stack.extend([None] * depth)
            if stack:
                raise ValueError(f'{path}: unbalanced braces')
    return cells


def to_python(expression):
    text = expression.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    text = text.replace('+', ' or ').replace('|', ' or ')
    return text


def evaluate(expression, values):
    return bool(eval(to_python(expression), {}, dict(values)))


def inputs(cell):
    return [name for name, pin in cell['pins'].items() if pin.get('direction') == 'input']


def outputs(cell):
    return [name for name, pin in cell['pins'].items() if pin.get('direction') == 'output']


def single_input_role(cell):
    """'buffer' or 'inverter' for a one-input, one-output logic cell, else None."""
    ins = inputs(cell)
    outs = outputs(cell)
    if cell['storage'] or len(ins) != 1 or len(outs) != 1:
        return None
    function = cell['pins'][outs[0]].get('function')
    if not function:
        return None
    if evaluate(function, {ins[0]: True}) and not evaluate(function, {ins[0]: False}):
        return 'buffer'
    if not evaluate(function, {ins[0]: True}) and evaluate(function, {ins[0]: False}):
        return 'inverter'
    return None
