#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

import liberty

FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+$')
BIT = re.compile(r'^(.+)\[(\d+)\]$')
HEADER = re.compile(r'^module\s+(\w+)\s*\(([^;]*)\);', re.M)
WIRE = re.compile(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;', re.M)
WORD_REGISTER = re.compile(r'^\s*\\\$(?:[as]?dff\w*)\s+#\((?:[^;]*?)\)\s+(\S+)\s*\((?:[^;]*?)\.Q\(([^)]*?)\s*\)\s*\);',
                           re.M | re.S)
ALIAS = re.compile(r'^\s*assign\s+(\\\S+)\s*=\s*(q\$\w+)\s*(?:\[\d+(?::\d+)?\])?\s*;', re.M)
SLICE = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
STATE = 'cut_state'
OBSERVE = 'cut_observe'
INVERTER = 'INVx1_ASAP7_75t_L'


def plain(name):
    return name.lstrip('\\').rstrip()


def add_ports(text, top, cut, observed, extra=''):
    """The cut inputs and the observed outputs, added to the top module."""
    match = HEADER.search(text)
    if not match or match.group(1) != top:
        raise SystemExit(f'FAIL  no module {top} at the head of the file')
    for name in (STATE, OBSERVE):
        if re.search(rf'\b{name}\b', text):
            raise SystemExit(f'FAIL  the file already names {name}')
    ports = match.group(2).rstrip() + f', {STATE}' + (f', {OBSERVE}' if observed else '')
    head = [f'module {top}({ports});',
            f'  input [{cut - 1}:0] {STATE};', f'  wire [{cut - 1}:0] {STATE};']
    if observed:
        head += [f'  output [{observed - 1}:0] {OBSERVE};', f'  wire [{observed - 1}:0] {OBSERVE};']
    return text[:match.start()] + '\n'.join(head) + extra + text[match.end():]


def append(text, lines):
    tail = text.rindex('endmodule')
    return text[:tail] + '\n'.join(lines) + '\n' + text[tail:]


def reads_complement(cell):
    """True where QN is the complement of the D value that the flop took, with
    its other inputs low."""
    _, variables, attributes = [item for item in cell['storage'] if item[0] == 'ff'][0]
    function = cell['pins']['QN'].get('function')
    if not function or 'next_state' not in attributes:
        return False
    settings = {pin: False for pin in liberty.inputs(cell)}
    for value in (False, True):
        settings['D'] = value
        stored = liberty.evaluate(attributes['next_state'], settings)
        if liberty.evaluate(function, {variables[0]: stored, variables[1]: not stored}) != (not value):
            return False
    return True


# word-level files: the reference and the stages of synthesis

def q_bits(expression, widths):
    """The bits of a register output, most significant first, as (wire, bit)
    with the wire's name as written."""
    expression = expression.strip()
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise ValueError(f'cannot read {expression}')
        items = [item.strip() for item in expression[1:-1].split(',')]
    else:
        items = [expression]
    found = []
    for item in items:
        match = SLICE.match(item)
        if not match:
            raise ValueError(f'cannot read {item}')
        wire = match.group(1)
        if match.group(2) is None:
            if plain(wire) not in widths:
                raise ValueError(f'{wire} is not declared')
            high, low = widths[plain(wire)]
        else:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        found += [(wire, index) for index in range(high, low + step, step)]
    return found


def cut_words(text, names, observe, top):
    """Each register bit of names leaves its word register for a dead wire and
    is driven by the cut input of its position; each bit of observe drives the
    observed output of its position. A bit is given as a list of (wire, bit)
    that may name it. Returns the text and the bits not found."""
    if re.search(r'\bcut_dead\b', text):
        raise SystemExit('FAIL  the file already names cut_dead')
    widths = {plain(name): (int(high or 0), int(low or 0)) for high, low, name in WIRE.findall(text)}
    wanted = {}
    for position, aliases in enumerate(names):
        for wire, index in aliases:
            wanted[(wire, index)] = ('cut', position)
    for position, aliases in enumerate(observe):
        for wire, index in aliases:
            wanted[(wire, index)] = ('observe', position)

    found = {}
    edits = []
    for cell in WORD_REGISTER.finditer(text):
        try:
            bits = q_bits(cell.group(2), widths)
        except ValueError as error:
            raise SystemExit(f'FAIL  register {cell.group(1)}: {error}')
        hits = [(wire, index, wanted.get((plain(wire), index))) for wire, index in bits]
        if not any(hit for _, _, hit in hits):
            continue
        parts = []
        for wire, index, hit in hits:
            if hit is not None:
                if hit in found:
                    raise SystemExit(f'FAIL  two registers hold {wire} [{index}]')
                found[hit] = (wire, index)
            if hit is not None and hit[0] == 'cut':
                parts.append(f'cut_dead[{hit[1]}]')
            else:
                parts.append(f'{wire} [{index}]')
        if any(hit and hit[0] == 'cut' for _, _, hit in hits):
            start, end = cell.span(2)
            edits.append((start, end, '{ ' + ', '.join(parts) + ' }'))

    missing = [('cut', position) for position in range(len(names)) if ('cut', position) not in found]
    missing += [('observe', position) for position in range(len(observe)) if ('observe', position) not in found]
    if missing:
        return text, missing
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    text = add_ports(text, top, len(names), len(observe), f'\n  wire [{len(names) - 1}:0] cut_dead;')
    lines = []
    for position in range(len(names)):
        wire, index = found[('cut', position)]
        lines.append(f'  assign {wire} [{index}] = {STATE}[{position}];')
    for position in range(len(observe)):
        wire, index = found[('observe', position)]
        lines.append(f'  assign {OBSERVE}[{position}] = {wire} [{index}];')
    return append(text, lines), []


def bit_names(bits):
    names = []
    for bit in bits:
        match = BIT.match(bit)
        if not match:
            raise SystemExit(f'FAIL  {bit} is not a register bit name')
        names.append([(match.group(1), int(match.group(2)))])
    return names


def register_aliases(text):
    """Internal register wires of a stage (q$...), by the design name that an
    assignment gives them."""
    aliases = {}
    for name, wire in ALIAS.findall(text):
        aliases.setdefault(plain(name), plain(wire))
    return aliases


def cut_stages(source, target, names, observe, top):
    """The synthesis stages that guide the proof, cut alike. A stage whose
    registers cannot all be found is left out, which only weakens the guide."""
    shutil.copytree(source, target)
    with open(os.path.join(source, 'read.v')) as first:
        aliases = register_aliases(first.read())
    kept, dropped = [], []
    for file_name in sorted(os.listdir(target)):
        if not file_name.endswith('.v'):
            continue
        path = os.path.join(target, file_name)
        with open(path) as stage:
            text = stage.read()
        local = dict(aliases)
        local.update(register_aliases(text))

        def spelled(bits):
            return [[(wire, index)] + ([(local[wire], index)] if wire in local else []) for (wire, index), in bits]

        text, missing = cut_words(text, spelled(names), spelled(observe), top)
        if missing:
            os.remove(path)
            dropped.append(f'{file_name} ({len(missing)} bits not found)')
            continue
        with open(path, 'w') as stage:
            stage.write(text)
        kept.append(file_name)

    cut = {f'{wire}[{index}]' for (wire, index), in names}
    gone = {name for name in os.listdir(source) if name.endswith('.v')} - set(kept)
    for list_name in ('ladder.txt', 'hints.lec'):
        path = os.path.join(target, list_name)
        if not os.path.exists(path):
            continue
        with open(path) as listing:
            lines = listing.read().splitlines()
        lines = [line for line in lines
                 if not (line.split() and (line.split()[0] in cut or any(word in gone for word in line.split())))]
        with open(path, 'w') as listing:
            listing.write('\n'.join(lines) + '\n')
    return kept, dropped


# the netlist

def flop_outputs(text, bits, cells):
    """The QN net and the span of the flop that holds each bit."""
    wanted = {bit: position for position, bit in enumerate(bits)}
    found = {}
    for instance in INSTANCE.finditer(text):
        name = FLOP_SUFFIX.sub('', plain(instance.group(2)))
        if name not in wanted:
            continue
        master = instance.group(1)
        cell = cells.get(master)
        if cell is None or not [item for item in cell['storage'] if item[0] == 'ff']:
            raise SystemExit(f'FAIL  {name} is a {master}, which is no flip-flop of the libraries')
        outputs = liberty.outputs(cell)
        if outputs != ['QN']:
            raise SystemExit(f'FAIL  {name} ({master}) has the outputs {outputs}, and only a lone QN is read')
        if not reads_complement(cell):
            raise SystemExit(f'FAIL  {name} ({master}): QN is not the complement of the D value taken')
        net = dict(PIN.findall(instance.group(3))).get('QN', '')
        if not net:
            raise SystemExit(f'FAIL  {name}: QN is not connected')
        if wanted[name] in found:
            raise SystemExit(f'FAIL  two flops hold {name}')
        found[wanted[name]] = (net, instance.span())
    missing = [bit for position, bit in enumerate(bits) if position not in found]
    if missing:
        raise SystemExit(f'FAIL  the netlist has no flop for {", ".join(missing[:5])}'
                         f'{f" and {len(missing) - 5} more" if len(missing) > 5 else ""}')
    return [found[position] for position in range(len(bits))]


def cut_netlist(text, bits, observe, top, cells):
    """Each cut flop goes, and an inverter from the cut input drives its QN
    net, since a register of the same polarity holds the RTL value. Each
    observed flop drives its output through an inverter."""
    cut = flop_outputs(text, bits, cells)
    seen = flop_outputs(text, observe, cells) if observe else []
    for _, (start, end) in sorted(cut, key=lambda item: item[1], reverse=True):
        text = text[:start] + text[end:]
    text = add_ports(text, top, len(bits), len(observe))
    lines = [f'  {INVERTER} cut_inverter_{position} (.A({STATE}[{position}]), .Y({net}));'
             for position, (net, _) in enumerate(cut)]
    lines += [f'  {INVERTER} cut_observer_{position} (.A({net}), .Y({OBSERVE}[{position}]));'
              for position, (net, _) in enumerate(seen)]
    return append(text, lines)


def read_bits(path):
    with open(path) as source:
        bits = [line.strip() for line in source if line.strip()]
    if len(set(bits)) != len(bits):
        raise SystemExit(f'FAIL  {path} lists a bit twice')
    return bits


def main():
    parser = argparse.ArgumentParser(description='Cut the same register bits out of an RTL reference and a netlist.')
    parser.add_argument('--reference', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--bits', required=True, help='register bits to cut, one a line, such as u_a.y[3]')
    parser.add_argument('--observe', help='register bits to bring out as outputs, one a line')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='txs')
    parser.add_argument('--out-reference', required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--stages', help='the folder of synthesis stages that guides the proof')
    parser.add_argument('--out-stages', help='where the cut stages go')
    parser.add_argument('--cut', required=True, help='the bits that were cut, one a line, in input order')
    args = parser.parse_args()

    bits = read_bits(args.bits)
    if not bits:
        raise SystemExit(f'FAIL  {args.bits} lists no register bit')
    observe = read_bits(args.observe) if args.observe else []
    if set(bits) & set(observe):
        raise SystemExit('FAIL  a bit is both cut and observed')
    names, observed = bit_names(bits), bit_names(observe)

    with open(args.reference) as source:
        reference, missing = cut_words(source.read(), names, observed, args.top)
    if missing:
        lost = [(bits if kind == 'cut' else observe)[position] for kind, position in missing]
        raise SystemExit(f'FAIL  the reference has no register for {", ".join(lost[:5])}'
                         f'{f" and {len(lost) - 5} more" if len(lost) > 5 else ""}')
    with open(args.netlist) as source:
        netlist_text = source.read()
    masters = {match.group(1) for match in INSTANCE.finditer(netlist_text)}
    cells = liberty.read_cells(args.liberty, masters | {INVERTER})
    if INVERTER not in cells:
        raise SystemExit(f'FAIL  no library describes {INVERTER}')
    netlist_text = cut_netlist(netlist_text, bits, observe, args.top, cells)

    if args.stages:
        if not args.out_stages or os.path.exists(args.out_stages):
            raise SystemExit('FAIL  --out-stages must name a folder that does not exist yet')
        kept, dropped = cut_stages(args.stages, args.out_stages, names, observed, args.top)
        print(f'stages cut: {len(kept)}, left out: {", ".join(dropped) or "none"}')

    with open(args.out_reference, 'w') as out:
        out.write(reference)
    with open(args.out_netlist, 'w') as out:
        out.write(netlist_text)
    with open(args.cut, 'w') as out:
        out.write(''.join(f'{bit}\n' for bit in bits))
    print(f'cut {len(bits)} register bits and observed {len(observe)} from {args.reference} and {args.netlist}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
