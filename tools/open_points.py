#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNDECIDED = re.compile(r'(\d+) compare points are not decided: ([^;]*?)(?:\s+and (\d+) more)?(?:$|;|\.\s)')
POINT = re.compile(r'^(\S+?)\[(\d+)\]$')
SUFFIX = re.compile(r'(?:@\d+|:data)$')
DIAGNOSIS_KEYS = {'checked', 'failing_found', 'undecided', 'failing', 'suspects', 'unmatched', 'open', 'notes'}
WIRE = re.compile(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
REGISTER = re.compile(r'\)\s*(\\\S+|\w+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\([^;]*?\.Q\((\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)\s*\);')


def plain(name):
    return name.rstrip().lstrip('\\')


def statements(report):
    """Each "N compare points are not decided: ..." of the verdict, its reasons
    and the hinted search, as (where, count, names)."""
    texts = [('verdict', report.get('why') or ''), ('hinted search', report.get('hints') or '')]
    for reason in report.get('reasons') or []:
        if not isinstance(reason, dict):
            raise SystemExit(f'FAIL  cannot read the reason {reason!r}')
        texts.append((f'reason {reason.get("code")}', reason.get('detail') or ''))
        for item in reason.get('objects') or []:
            texts.append((f'reason {reason.get("code")}', str(item)))
    found = []
    for where, text in texts:
        for match in UNDECIDED.finditer(text):
            names = [name.strip() for name in match.group(2).split(',') if name.strip()]
            found.append((where, int(match.group(1)), names, match.group(3)))
    return found


def diagnosed(report):
    """The open data cones that the diagnosis lists, by the point they feed."""
    diagnosis = report.get('diagnosis') or {}
    if not isinstance(diagnosis, dict):
        raise SystemExit('FAIL  cannot read the diagnosis')
    unknown = sorted(key for key, value in diagnosis.items() if key not in DIAGNOSIS_KEYS and value)
    if unknown:
        raise SystemExit(f'FAIL  cannot read the diagnosis entries {", ".join(unknown)}')
    names = []
    for entry in diagnosis.get('open') or []:
        if not isinstance(entry, dict) or not isinstance(entry.get('point'), str):
            raise SystemExit(f'FAIL  cannot read the open cone {entry!r}')
        names.append(entry['point'])
    counted = diagnosis.get('undecided') or 0
    if not isinstance(counted, int) or counted != len(names):
        raise SystemExit(f'FAIL  the diagnosis counts {counted} open points and names {len(names)}')
    return names


def open_points(report):
    """Every point that the verdict, its reasons, the hinted search or the
    diagnosis leave open. A count whose names are not all given fails."""
    verdict = report.get('verdict')
    if verdict == 'EQUIVALENT':
        return []
    if verdict != 'INCONCLUSIVE':
        raise SystemExit(f'FAIL  the RTL proof ended {verdict}, which no stand-in proof can close')
    points = []
    for where, count, names, more in statements(report):
        if more or len(names) != count:
            raise SystemExit(f'FAIL  the {where} counts {count} open points and names {len(names)}')
        points += [name for name in names if name not in points]
    points += [name for name in diagnosed(report) if name not in points]
    if not points:
        raise SystemExit('FAIL  the report names no open point')
    return points


def register_bits(reference):
    """Each register cell of the reference, as its list of bit names, least significant first."""
    with open(reference) as source:
        text = source.read()
    ranges = {plain(name): (int(high or 0), int(low or 0)) for high, low, name in WIRE.findall(text)}
    cells = {}
    for cell, wire, high, low in REGISTER.findall(text):
        wire = plain(wire)
        if high == '':
            if wire not in ranges:
                raise SystemExit(f'FAIL  {cell} writes {wire}, which the reference does not declare')
            high, low = ranges[wire]
        elif low == '':
            low = high
        high, low = int(high), int(low)
        cells[plain(cell)] = [f'{wire}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
    return cells


def register_of(point, cells, bits):
    """A point named by a register cell of the reference and its bit, or by a
    register's own bit name."""
    point = SUFFIX.sub('', point)
    if point in bits:
        return point
    match = POINT.match(point)
    cell = cells.get(match.group(1)) if match else None
    if cell is None or int(match.group(2)) >= len(cell):
        return None
    return cell[int(match.group(2))]


def main():
    parser = argparse.ArgumentParser(description='Check that a stand-in proof covers every point that the RTL proof left open.')
    parser.add_argument('report', help='report.json of the RTL proof')
    parser.add_argument('reference', help='the RTL reference of that proof')
    parser.add_argument('proved', help='register bits proved by the stand-in, one a line')
    args = parser.parse_args()

    with open(args.report) as source:
        points = open_points(json.load(source))
    cells = register_bits(args.reference)
    with open(args.proved) as source:
        proved = {line.strip() for line in source if line.strip()}
    print(f'open points of {args.report}: {len(points)}, register bits proved by the stand-in: {len(proved)}')

    bits = {bit for cell in cells.values() for bit in cell}
    uncovered = 0
    for point in points:
        register = register_of(point, cells, bits)
        if register is None:
            print(f'FAIL  {point}: not a register bit of the reference')
            uncovered += 1
            continue
        if register in proved:
            print(f'pass  {point} = {register}: proved')
        else:
            print(f'FAIL  {point} = {register}: not proved')
            uncovered += 1
    print(f'open points: {len(points) - uncovered} covered, {uncovered} not covered')
    return 1 if uncovered else 0


if __name__ == '__main__':
    sys.exit(main())
