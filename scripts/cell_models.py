#!/usr/bin/env python3
import argparse
import re
import sys

import liberty

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.?)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}


def verilog(expression):
    if re.search(r'\w\s+\w', expression.replace('!', ' ')):
        raise ValueError(f'implicit product in "{expression}"')
    return expression.replace('!', '~').replace('*', '&').replace('+', '|')


def used_masters(netlist):
    masters = {}
    with open(netlist) as lines:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                connected = match.group(3) not in ('', ')')
                masters[match.group(1)] = masters.get(match.group(1), False) or connected
    return masters


def storage_model(cell, lines):
    for kind, variables, attributes in cell['storage']:
        if kind == 'statetable':
            continue
        first, second = variables[0], variables[1]
        lines.append(f'  reg {first};')
        lines.append(f'  wire {second} = ~{first};')
        if kind == 'latch':
            lines.append(f'  always @* if ({verilog(attributes["enable"])}) {first} <= {verilog(attributes["data_in"])};')
            continue
        clock = attributes['clocked_on']
        events = [f'posedge clock_{first}']
        lines.append(f'  wire clock_{first} = {verilog(clock)};')
        body = f'{first} <= {verilog(attributes["next_state"])};'
        if 'clear' in attributes or 'preset' in attributes:
            both = '1\'b0' if attributes.get('clear_preset_var1', 'L') == 'L' else '1\'b1'
            clear = verilog(attributes.get('clear', '0'))
            preset = verilog(attributes.get('preset', '0'))
            lines.append(f'  wire clear_{first} = {clear};')
            lines.append(f'  wire preset_{first} = {preset};')
            events += [f'posedge clear_{first}', f'posedge preset_{first}']
            body = (f'if (clear_{first} && preset_{first}) {first} <= {both}; '
                    f'else if (clear_{first}) {first} <= 1\'b0; '
                    f'else if (preset_{first}) {first} <= 1\'b1; '
                    f'else {body}')
        lines.append(f'  always @({" or ".join(events)}) {body}')


def clock_gate_model(cell, lines):
    kind = cell['attributes']['clock_gating_integrated_cell']
    if kind != 'latch_posedge_precontrol':
        raise ValueError(f'{cell["name"]}: clock gate kind {kind} is not modelled')
    pins = cell['pins']
    clock = [name for name, pin in pins.items() if pin.get('clock_gate_clock_pin') == 'true']
    enables = [name for name, pin in pins.items()
               if pin.get('clock_gate_enable_pin') == 'true' or pin.get('clock_gate_test_pin') == 'true']
    gated = [name for name, pin in pins.items() if pin.get('clock_gate_out_pin') == 'true']
    if len(clock) != 1 or len(gated) != 1 or not enables:
        raise ValueError(f'{cell["name"]}: clock gate pins not found')
    lines.append('  reg open;')
    lines.append(f'  always @* if (!{clock[0]}) open <= {" | ".join(enables)};')
    lines.append(f'  assign {gated[0]} = {clock[0]} & open;')


def cell_model(cell):
    ports = liberty.inputs(cell) + liberty.outputs(cell)
    lines = [f'module {cell["name"]} ({", ".join(ports)});']
    for name in liberty.inputs(cell):
        lines.append(f'  input {name};')
    for name in liberty.outputs(cell):
        lines.append(f'  output {name};')
    if 'clock_gating_integrated_cell' in cell['attributes']:
        clock_gate_model(cell, lines)
    else:
        storage_model(cell, lines)
        for name in liberty.outputs(cell):
            function = cell['pins'][name].get('function')
            if function is None:
                raise ValueError(f'{cell["name"]}/{name} has no function')
            lines.append(f'  assign {name} = {verilog(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Zero-delay Verilog models of the cells a netlist uses, from Liberty.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--skip', action='append', default=[], help='a module modelled elsewhere')
    args = parser.parse_args()

    masters = used_masters(args.netlist)
    wanted = {name for name in masters if name not in args.skip}
    cells = liberty.read_cells(args.liberty, wanted)
    skipped = sorted(set(masters) & set(args.skip))
    print(f'cell models: {len(masters)} masters in {args.netlist}, {len(cells)} found in '
          f'{len(args.liberty)} Liberty files, modelled elsewhere: {", ".join(skipped) or "none"}')

    models = []
    missing = []
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(cells[name]))
        elif not masters[name]:
            models.append(f'module {name} ();\nendmodule')
        else:
            missing.append(name)
    if missing:
        print(f'FAIL  no Liberty view of {", ".join(missing)}')
        return 1
    with open(args.output, 'w') as out:
        out.write('\n\n'.join(models) + '\n')
    print(f'cell models: {len(models)} modules written to {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
