#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

# A model arc may be optimistic against the layout's own timing by at most
# this much. Pessimism is reported, not judged.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    items = tokens(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(items):
            item = items[position]
            if item == '}':
                position += 1
                return (kind, name, attributes, children)
            word = item
            position += 1
            if items[position] == ':':
                attributes[word] = items[position + 1].strip('"')
                position += 2
                if position < len(items) and items[position] == ';':
                    position += 1
            elif items[position] == '(':
                position += 1
                values = []
                while items[position] != ')':
                    if items[position] != ',':
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if items[position] == '{':
                    position += 1
                    children.append(group(word, values[0] if values else ''))
                else:
                    if items[position] == ';':
                        position += 1
                    attributes[word] = values
        return (kind, name, attributes, children)

    while items[position] != '{':
        position += 1
    position += 1
    return group('library', '')


def numbers(values):
    return [float(value) for text in values for value in text.split(',') if value.strip()]


class OutsideTable(ValueError):
    pass


def lookup(table, templates, variables):
    """Bilinear interpolation of a table at the named variables."""
    kind, template, attributes, children = table
    axes = templates[template]
    rows = [numbers([text]) for text in attributes['values']]
    indices = []
    for axis in ('index_1', 'index_2'):
        if axis in attributes:
            indices.append(numbers(attributes[axis]))
        elif axis in axes[1]:
            indices.append(axes[1][axis])
    points = [variables[name] for name in axes[0]]

    # a value beyond the table would be extrapolated, which the writer's
    # own timing never does, so it fails instead
    def bracket(index, value):
        if value < index[0] - 1e-6 or value > index[-1] + 1e-6:
            raise OutsideTable(f'{value:g} lies outside {index[0]:g} to {index[-1]:g}')
        if len(index) == 1:
            return 0, 0, 0.0
        right = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        left = right - 1
        return left, right, (value - index[left]) / (index[right] - index[left])

    if len(indices) == 1:
        left, right, share = bracket(indices[0], points[0])
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return values[left] + share * (values[right] - values[left])
    i0, i1, a = bracket(indices[0], points[0])
    j0, j1, b = bracket(indices[1], points[1])
    low = rows[i0][j0] + b * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + b * (rows[i1][j1] - rows[i1][j0])
    return low + a * (high - low)


def model_arcs(library, cell_name):
    templates = {}
    for kind, name, attributes, children in library[3]:
        if kind == 'lu_table_template':
            variables = [attributes[key] for key in ('variable_1', 'variable_2') if key in attributes]
            axes = {key: numbers(attributes[key]) for key in ('index_1', 'index_2') if key in attributes}
            templates[name] = (variables, axes)
    cell = next(child for child in library[3] if child[0] == 'cell' and child[1] == cell_name)
    pins = {}
    capacitances = {}
    for kind, name, attributes, children in cell[3]:
        if kind == 'pin':
            pins[name] = [timing for timing in children if timing[0] == 'timing']
            capacitances[name] = float(attributes.get('capacitance', 0.0))
        elif kind == 'bus':
            for bit in children:
                if bit[0] == 'pin':
                    pins[bit[1]] = [timing for timing in bit[3] if timing[0] == 'timing']
                    capacitances[bit[1]] = float(bit[2].get('capacitance', attributes.get('capacitance', 0.0)))
    return templates, pins, capacitances


def output_loads(sdc_path, outputs):
    loads = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r'\s*set_load\s+([\d.]+)\s+(.*)$', line)
            if not match:
                continue
            value = float(match.group(1))
            if 'all_outputs' in match.group(2):
                names = outputs
            else:
                patterns = re.findall(r'[^\s{}\[\]]+(?:\[[^\]]*\])?', match.group(2).split('get_ports', 1)[1])
                names = [name for name in outputs if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            for name in names:
                loads[name] = value
    return loads


def main():
    parser = argparse.ArgumentParser(description="Timing model arcs against the layout's own timing.")
    parser.add_argument('corner')
    parser.add_argument('liberty', help='timing model of the block at the corner')
    parser.add_argument('measured', help='file that measure_arcs.tcl wrote at the corner')
    parser.add_argument('sdc', help='constraints that the model and the measurement were made with')
    parser.add_argument('--report', help='file for the table')
    args = parser.parse_args()

    try:
        with open(args.liberty) as source:
            library = parse_groups(source.read())
        cell_name = next(child[1] for child in library[3] if child[0] == 'cell')
        templates, pins, capacitances = model_arcs(library, cell_name)
        with open(args.measured) as source:
            measured = [line.split() for line in source if line.strip()]
        loads = output_loads(args.sdc, list(pins))
    except (OSError, StopIteration, KeyError, IndexError, ValueError) as error:
        print(f'FAIL  input  {error}')
        return 1
    print(f'read  {args.liberty}: cell {cell_name}, {len(pins)} pins')
    print(f'read  {args.measured}: {len(measured)} arcs')

    failed = []
    rows = []
    for words in measured:
        if len(words) != 8:
            failed.append(f'input  unparsed line: {" ".join(words)}')
            continue
        kind, port, clock, late, early, derated_late, derated_early, on_bank = words
        names = [name for name in pins if name == port or re.fullmatch(re.escape(port) + r'\[\d+\]', name)]
        groups = [timing for name in names for timing in pins[name] if timing[2].get('related_pin') == clock]
        if kind == 'clock_to_output':
            if port not in loads:
                failed.append(f'{port}  no set_load in {args.sdc}')
                continue
            # The writer gives the port net's own wire as the pin's capacitance
            # and indexes its tables by the whole net, as a parent's timer does.
            pin_load = max((capacitances.get(name, 0.0) for name in names), default=0.0)
            point = {'input_net_transition': 0.0, 'total_output_net_capacitance': loads[port] + pin_load}
            condition = f'clock transition 0, load {loads[port]:g} fF and pin {pin_load:.3g} fF'
            arcs = [timing for timing in groups if timing[2].get('timing_type') == 'rising_edge']
            try:
                late_model = [lookup(table, templates, point) for timing in arcs if 'sdf_cond' not in timing[2]
                              for table in timing[3] if table[0] in ('cell_rise', 'cell_fall')]
                early_model = [lookup(table, templates, point) for timing in arcs if 'sdf_cond' in timing[2]
                               for table in timing[3] if table[0] in ('cell_rise', 'cell_fall')]
            except OutsideTable as error:
                failed.append(f'{kind}/{port}  {condition}: {error} of the model\'s table')
                continue
            pairs = [('late', max(late_model) if late_model else None, float(late), derated_late),
                     ('early', min(early_model) if early_model else None, float(early), derated_early)]
        else:
            point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
            condition = 'transitions 0' + (f', worst of {len(names)} bits' if len(names) > 1 else '')
            arcs = [timing for timing in groups if timing[2].get('timing_type') == 'setup_rising']
            try:
                values = [lookup(table, templates, point) for timing in arcs
                          for table in timing[3] if table[0] in ('rise_constraint', 'fall_constraint')]
            except OutsideTable as error:
                failed.append(f'{kind}/{port}  {condition}: {error} of the model\'s table')
                continue
            pairs = [('setup', max(values) if values else None, float(late), derated_late)]
        for side, model, own, derated in pairs:
            name = f'{kind}/{port}/{side}'
            if model is None:
                failed.append(f'{name}  no such arc in the model')
                continue
            difference = model - own
            optimism = -difference if side in ('late', 'setup') else difference
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(own))
            ok = optimism <= allowed
            rows.append((name, own, model, difference, derated, on_bank == '1'))
            detail = f'model {model:.1f} ps, layout {own:.1f} ps, {difference:+.1f} ps ({condition})'
            if ok and -optimism > allowed:
                print(f'pass  {name}  {detail}, pessimistic')
            elif ok:
                print(f'pass  {name}  {detail}')
            else:
                failed.append(f'{name}  {detail}, optimistic')

    for line in failed:
        print(f'FAIL  {line}')
    if args.report:
        lines = [f'Timing model against the layout at the {args.corner} corner', '',
                 'layout: the block without derates and clock uncertainty, as the model is written',
                 'derated: the block with the 5% derates and the setup uncertainty of its constraints', '',
                 'arc                              layout ps  model ps  model-layout  derated ps',
                 *[f'{name:<32} {own:9.1f} {model:9.1f} {difference:+13.1f}  {derated:>10}'
                   + ('  estimate, through a bank' if on_bank else '') for name, own, model, difference, derated, on_bank in rows],
                 '', 'result: ' + ('FAIL, ' + '; '.join(failed) if failed else 'pass')]
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    print(f'arcs at {args.corner}: {len(failed)} failed' if failed else f'arcs at {args.corner}: passed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
