#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# pin sides and layers of the floorplan, first match wins
PIN_RULES = [
    ('res_*', 'west', 'M4'),
    ('dec_*', 'east', 'M4'),
    ('clk_core', 'southwest', 'M5'),
    ('rst_core_n', 'southwest', 'M5'),
    ('scan_*', 'south, west half', 'M5'),
    ('test_mode', 'south, west half', 'M5'),
    ('clk_cfg', 'south, east half', 'M5'),
    ('rst_cfg_n', 'south, east half', 'M5'),
    ('cfg_*', 'south, east half', 'M5'),
]
# the clock and core reset enter within this distance of the southwest corner
CORNER_REACH = 10.0
SUPPLY_LAYER = 'M9'
CLOSED_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8']
# commands that would make a constraint file read or run something outside it
OUTSIDE = re.compile(r'\b(source|read_\w+|open|file|glob|exec|load|package|at_mean_arrival|mean_clock_arrival)\b'
                     r'|(^|[\s{"])/[A-Za-z]')

failures = []


def check(name, ok, detail):
    if ok:
        print(f'pass  {name}  {detail}')
    else:
        failures.append(name)
        print(f'FAIL  {name}  {detail}')


def parse_lef(path):
    macro = {'pins': {}, 'obs': {}}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro['name'] = words[1]
            elif words[0] == 'SIZE' and section is None:
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'use': 'SIGNAL', 'direction': None, 'rects': []}
                macro['pins'][words[1]] = pin
                section = 'pin'
            elif words[0] == 'OBS':
                section = 'obs'
            elif words[0] == 'USE' and section == 'pin':
                pin['use'] = words[1]
            elif words[0] == 'DIRECTION' and section == 'pin':
                pin['direction'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                rect = tuple(float(value) for value in words[1:5])
                if section == 'pin':
                    pin['rects'].append((layer, rect))
                elif section == 'obs':
                    macro['obs'].setdefault(layer, []).append(rect)
            elif words[0] == 'END' and len(words) > 1 and section == 'pin' and words[1] in macro['pins']:
                section = None
            elif words[0] == 'END' and len(words) == 1 and section == 'obs':
                section = None
    return macro


def parse_def(path):
    die = None
    pins = set()
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = numbers
            elif line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('PINS '):
                in_pins = True
            elif line.startswith('END PINS'):
                break
            elif in_pins and line.lstrip().startswith('- '):
                pins.add(line.split()[1])
    return (die[2] / units - die[0] / units, die[3] / units - die[1] / units), pins


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < 1e-6:
        sides.append('west')
    if abs(x1 - width) < 1e-6:
        sides.append('east')
    if abs(y0) < 1e-6:
        sides.append('south')
    if abs(y1 - height) < 1e-6:
        sides.append('north')
    return sides


def check_pin(name, pin, width, height):
    rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
    if rule is None:
        return f'{name} has no rule'
    side, layer = rule[1], rule[2]
    layers = {shape_layer for shape_layer, _ in pin['rects']}
    if layers != {layer}:
        return f'{name} on {sorted(layers)}, expected {layer}'
    for _, rect in pin['rects']:
        sides = side_of(rect, width, height)
        middle = (rect[0] + rect[2]) / 2
        if side in ('west', 'east') and side not in sides:
            return f'{name} at {rect}, not on the {side} edge'
        if side.startswith('south') and 'south' not in sides:
            return f'{name} at {rect}, not on the south edge'
        if side == 'southwest' and middle > CORNER_REACH:
            return f'{name} at x = {middle:.3f} um, more than {CORNER_REACH:g} um from the southwest corner'
        if side.endswith('west half') and middle >= width / 2:
            return f'{name} at x = {middle:.3f} um, in the east half'
        if side.endswith('east half') and middle < width / 2:
            return f'{name} at x = {middle:.3f} um, in the west half'
    return None


def check_lef(path, def_path):
    macro = parse_lef(path)
    print(f'read  {path}: macro {macro.get("name")}, {len(macro["pins"])} pins, '
          f'obstructions on {", ".join(sorted(macro["obs"]))}')
    if 'size' not in macro:
        check('lef/size', False, 'no SIZE in the macro')
        return
    width, height = macro['size']
    die, ports = parse_def(def_path)
    print(f'read  {def_path}: die {die[0]:g} x {die[1]:g} um, {len(ports)} pins')
    check('lef/size', abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
          f'{width:g} x {height:g} um, the final layout {die[0]:g} x {die[1]:g} um')
    names = set(macro['pins'])
    check('lef/ports', names == ports,
          f'{len(names)} pins; missing {sorted(ports - names)[:5]}, extra {sorted(names - ports)[:5]}'
          if names != ports else f'{len(names)} pins, every pin of the layout')

    supplies = {name: pin for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    signals = {name: pin for name, pin in macro['pins'].items() if name not in supplies}
    problems = [problem for problem in (check_pin(name, pin, width, height) for name, pin in sorted(signals.items()))
                if problem]
    check('lef/pin_sides', not problems,
          f'{len(problems)} of {len(signals)} signal pins off their edge or layer'
          + (f', the first: {problems[0]}' if problems else ''))

    uses = sorted(pin['use'] for pin in supplies.values())
    off_layer = sorted(name for name, pin in supplies.items()
                       if not pin['rects'] or {layer for layer, _ in pin['rects']} != {SUPPLY_LAYER})
    check('lef/supply_pins', uses == ['GROUND', 'POWER'] and not off_layer,
          f'{", ".join(sorted(supplies))} ({", ".join(uses)}), '
          + (f'off {SUPPLY_LAYER}: {off_layer}' if off_layer else f'all on {SUPPLY_LAYER}'))

    full = (0.0, 0.0, width, height)
    open_layers = [layer for layer in CLOSED_LAYERS
                   if not any(all(abs(a - b) < 1e-3 for a, b in zip(rect, full)) for rect in macro['obs'].get(layer, []))]
    check('lef/obstructions', not open_layers,
          f'{CLOSED_LAYERS[0]} to {CLOSED_LAYERS[-1]} closed over the macro' if not open_layers
          else f'not closed over the macro: {", ".join(open_layers)}')
    check('lef/supply_layer_open', SUPPLY_LAYER not in macro['obs'],
          f'no obstruction on {SUPPLY_LAYER}' if SUPPLY_LAYER not in macro['obs']
          else f'{len(macro["obs"][SUPPLY_LAYER])} obstructions on {SUPPLY_LAYER} over the supply pins')


def check_sdc(paths, model):
    for path in paths:
        with open(path) as sdc:
            lines = sdc.read().splitlines()
        commands = [(number, line) for number, line in enumerate(lines, 1)
                    if line.strip() and not line.lstrip().startswith('#')]
        outside = [f'line {number}: {line.strip()}' for number, line in commands if OUTSIDE.search(line)]
        print(f'read  {path}: {len(commands)} commands')
        check(f'sdc/{path.rsplit("/", 1)[-1]}', commands and not outside,
              'reads nothing outside itself' if commands and not outside
              else (f'{len(outside)} lines reach outside, the first: {outside[0]}' if outside else 'no commands'))
    if model:
        with open(model) as sdc:
            drivers = [line.strip() for line in sdc if re.match(r'\s*set_driving_cell\b', line)]
        check('sdc/model_drivers', not drivers,
              f'{model}: no input driver' if not drivers else f'{model}: {len(drivers)} set_driving_cell lines')


def main():
    parser = argparse.ArgumentParser(description='Checks of the hand-off abstract and constraints.')
    parser.add_argument('--lef', help='abstract to check')
    parser.add_argument('--def', dest='def_path', help='final DEF that the abstract must match')
    parser.add_argument('--sdc', nargs='*', default=[], help='constraint copies that must read nothing outside')
    parser.add_argument('--model', help='constraints of the timing model, which must have no input driver')
    args = parser.parse_args()
    if not args.lef and not args.sdc:
        parser.error('nothing to check')
    try:
        if args.lef:
            if not args.def_path:
                parser.error('--lef needs --def')
            check_lef(args.lef, args.def_path)
        check_sdc(args.sdc, args.model)
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f'FAIL  input  {error}')
        return 1
    print(f'handoff checks: {len(failures)} failed' if failures else 'handoff checks: passed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
