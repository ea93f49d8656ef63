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
BUFFER = 'BUFx2_ASAP7_75t_L'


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


def escaped(name):
    return name if re.match(r'^[A-Za-z_][\w$]*$', name) else f'\\{name} '


def spaced(net):
    return f'{net} ' if net.startswith('\\') else net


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


def cut_words(text, names, observe, top, sources=None, optional=None):
    """Each register bit of names leaves its word register for a dead wire and
    is driven by the cut input of its position, or by sources[position]; each
    bit of observe drives the observed output of its position. A bit is given
    as a list of (wire, bit) that may name it. Bits in optional may lack a
    register, where a twin holds them, and are then left to the wiring.
    Returns the text and the bits not found."""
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

    # a bit that a twin holds is read from the twin's register where the file
    # has one, else from a wire of either name
    def declared(wire, index):
        if plain(wire) not in widths:
            return False
        high, low = widths[plain(wire)]
        return min(high, low) <= index <= max(high, low)

    optional = optional or {}
    twin_reads = {}
    for key in optional:
        if key in found or key[0] != 'observe':
            continue
        aliases, twin, sign, twin_position = optional[key]
        own = [(wire, index) for wire, index in aliases if declared(wire, index)]
        other = [(wire, index) for wire, index in twin if declared(wire, index)]
        if ('observe', twin_position) in found:
            wire, index = found[('observe', twin_position)]
            twin_reads[key[1]] = f'{sign}{wire} [{index}]'
        elif own:
            found[key] = (escaped(own[0][0]), own[0][1])
        elif other:
            twin_reads[key[1]] = f'{sign}{escaped(other[0][0])} [{other[0][1]}]'

    missing = [('cut', position) for position in range(len(names))
               if ('cut', position) not in found and ('cut', position) not in optional]
    missing += [('observe', position) for position in range(len(observe))
                if ('observe', position) not in found and position not in twin_reads]
    if missing:
        return text, missing
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    text = add_ports(text, top, len(names), len(observe), f'\n  wire [{len(names) - 1}:0] cut_dead;')
    lines = []
    for position in range(len(names)):
        if ('cut', position) not in found:
            continue
        wire, index = found[('cut', position)]
        source = sources[position] if sources else f'{STATE}[{position}]'
        lines.append(f'  assign {wire} [{index}] = {source};')
    for position in range(len(observe)):
        if position in twin_reads:
            lines.append(f'  assign {OBSERVE}[{position}] = {twin_reads[position]};')
            continue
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


def cut_stages(source, target, names, observe, top, sources=None, optional=None):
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

        optional = optional or {}
        local_optional = {key: value if value is None else
                          (spelled([value[0]])[0], spelled([value[1]])[0], value[2], value[3])
                          for key, value in optional.items()}
        text, missing = cut_words(text, spelled(names), spelled(observe), top, sources, local_optional)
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

def read_record(path):
    """Register bits of the synthesis record: fate, flop instance, pin and
    whether the pin carries the bit (same) or its complement (inverted)."""
    record = {}
    with open(path) as source:
        for line in source:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 5:
                raise SystemExit(f'FAIL  {path}: cannot read "{line.strip()}"')
            record[fields[0]] = tuple(fields[1:5])
    return record


def holders(record, bits, kind):
    """The flop and the polarity of its QN pin for each bit, from the record."""
    found = []
    for bit in bits:
        if bit not in record:
            raise SystemExit(f'FAIL  the register record has no line for {bit}')
        fate, instance, pin, polarity = record[bit]
        if fate not in ('kept', 'merged'):
            raise SystemExit(f'FAIL  {bit} ({kind}) is {fate} in the register record, so no flop holds it')
        if pin != 'QN' or polarity not in ('same', 'inverted'):
            raise SystemExit(f'FAIL  {bit}: the record gives pin {pin} and polarity {polarity}, and only QN is read')
        found.append((plain(instance), polarity))
    return found


def flop_outputs(text, keys, cells, key_of):
    """The QN net and the span of the flop of each key."""
    wanted = {key: position for position, key in enumerate(keys)}
    found = {}
    for instance in INSTANCE.finditer(text):
        name = key_of(plain(instance.group(2)))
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
    missing = [key for position, key in enumerate(keys) if position not in found]
    if missing:
        raise SystemExit(f'FAIL  the netlist has no flop for {", ".join(missing[:5])}'
                         f'{f" and {len(missing) - 5} more" if len(missing) > 5 else ""}')
    return [found[position] for position in range(len(keys))]


def record_twin(record, bit):
    """The bit whose own flop holds a joined bit."""
    instance = record[bit][1]
    twins = [name for name, (fate, other, _, _) in record.items() if fate == 'kept' and other == instance]
    if len(twins) != 1:
        raise SystemExit(f'FAIL  {bit} is joined to {instance}, which the record gives to {len(twins)} bits')
    return twins[0]


def cut_plan(bits, observe, record):
    """Which flop each cut and observed bit reads, and its polarity there.

    Without a record every bit has a flop of its own name whose QN carries the
    complement, as synthesis keeps each register's polarity. With one, a bit
    that synthesis joined to an equal register follows that register, and
    where the cell stores the complement QN carries the bit itself. Each cut
    flop is then driven from the cut input of the bit that it is named after."""
    if record is None:
        return (list(bits), ['inverted'] * len(bits), list(observe), ['inverted'] * len(observe),
                lambda name: FLOP_SUFFIX.sub('', name))
    cut = holders(record, bits, 'cut')
    seen = holders(record, observe, 'observed')
    cut_flops = {flop for flop, _ in cut}
    for bit, (fate, instance, _, _) in record.items():
        if plain(instance) in cut_flops and bit not in bits:
            raise SystemExit(f'FAIL  the flop {plain(instance)} also holds {bit}, which is not cut')
    return ([flop for flop, _ in cut], [polarity for _, polarity in cut],
            [flop for flop, _ in seen], [polarity for _, polarity in seen], lambda name: name)


def cut_netlist(text, bits, observe, top, cells, record=None):
    """Each cut flop goes, and an inverter or a buffer from the cut input
    drives its QN net. Each observed flop drives its output the same way.
    Returns the text and, for the word-level files, the source of each cut bit
    and the bits that a twin may hold."""
    cut_flops, cut_polarity, seen_flops, seen_polarity, key_of = cut_plan(bits, observe, record)
    owner = {}
    for position, flop in enumerate(cut_flops):
        if record is None or record[bits[position]][0] == 'kept':
            owner.setdefault(flop, position)
    for position, flop in enumerate(cut_flops):
        owner.setdefault(flop, position)
    unique = list(owner)
    cut = flop_outputs(text, unique, cells, key_of)
    seen_unique = list(dict.fromkeys(seen_flops))
    seen_nets = dict(zip(seen_unique, flop_outputs(text, seen_unique, cells, key_of))) if observe else {}
    seen = [seen_nets[flop] for flop in seen_flops]
    cut = [(spaced(net), span) for net, span in cut]
    seen = [(spaced(net), span) for net, span in seen]
    for _, (start, end) in sorted(cut, key=lambda item: item[1], reverse=True):
        text = text[:start] + text[end:]
    text = add_ports(text, top, len(bits), len(observe))

    def repeater(polarity):
        return (INVERTER, 'inverter') if polarity == 'inverted' else (BUFFER, 'buffer')

    lines = []
    for flop, (net, _) in zip(unique, cut):
        position = owner[flop]
        master, kind = repeater(cut_polarity[position])
        lines.append(f'  {master} cut_{kind}_{position} (.A({STATE}[{position}]), .Y({net}));')
    for position, (net, _) in enumerate(seen):
        master, _ = repeater(seen_polarity[position])
        lines.append(f'  {master} cut_observer_{position} (.A({net}), .Y({OBSERVE}[{position}]));')

    sources = []
    optional = set()
    for position, flop in enumerate(cut_flops):
        first = owner[flop]
        if first == position:
            sources.append(f'{STATE}[{position}]')
            continue
        optional.add(('cut', position))
        sign = '' if cut_polarity[position] == cut_polarity[first] else '~'
        sources.append(f'{sign}{STATE}[{first}]')
    optional = {key: None for key in optional}
    if record is not None:
        for position, bit in enumerate(observe):
            fate, _, _, polarity = record[bit]
            if fate != 'merged':
                continue
            twin = record_twin(record, bit)
            sign = '' if record[twin][3] == polarity else '~'
            optional[('observe', position)] = (bit_names([bit])[0], bit_names([twin])[0], sign,
                                               observe.index(twin) if twin in observe else None)
    return append(text, lines), sources, optional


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
    parser.add_argument('--record', help='register record of the synthesis, needed where a register stores '
                        'its complement or is joined to another')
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

    record = read_record(args.record) if args.record else None
    with open(args.netlist) as source:
        netlist_text = source.read()
    masters = {match.group(1) for match in INSTANCE.finditer(netlist_text)}
    cells = liberty.read_cells(args.liberty, masters | {INVERTER, BUFFER})
    for repeater in (INVERTER, BUFFER):
        if repeater not in cells:
            raise SystemExit(f'FAIL  no library describes {repeater}')
    netlist_text, sources, optional = cut_netlist(netlist_text, bits, observe, args.top, cells, record)

    with open(args.reference) as source:
        reference, missing = cut_words(source.read(), names, observed, args.top, sources)
    if missing:
        lost = [(bits if kind == 'cut' else observe)[position] for kind, position in missing]
        raise SystemExit(f'FAIL  the reference has no register for {", ".join(lost[:5])}'
                         f'{f" and {len(lost) - 5} more" if len(lost) > 5 else ""}')

    if args.stages:
        if not args.out_stages or os.path.exists(args.out_stages):
            raise SystemExit('FAIL  --out-stages must name a folder that does not exist yet')
        kept, dropped = cut_stages(args.stages, args.out_stages, names, observed, args.top, sources, optional)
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
