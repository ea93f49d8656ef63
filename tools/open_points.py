#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNDECIDED = re.compile(r'(\d+) compare points are not decided: ([^;]*?)(?:\s+and (\d+) more)?(?:$|;|\.\s)')
POINT = re.compile(r'^(\S+?)\[(\d+)\](?:@\d+)?$')
WIRE = re.compile(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
REGISTER = re.compile(r'\)\s*(\\\S+|\w+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\([^;]*?\.Q\((\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)\s*\);')


def plain(name):
    return name.rstrip().lstrip('\\')


def open_points(report):
    """The points that eqcheck left undecided, from the hinted search where it ran."""
    verdict = report.get('verdict')
    if verdict == 'EQUIVALENT':
        return []
    if verdict != 'INCONCLUSIVE':
        raise SystemExit(f'FAIL  the RTL proof ended {verdict}, which no stand-in proof can close')
    for field in ('hints', 'why'):
        match = UNDECIDED.search(report.get(field) or '')
        if match:
            names = [name.strip() for name in match.group(2).split(',') if name.strip()]
            if match.group(3) or len(names) != int(match.group(1)):
                raise SystemExit(f'FAIL  the report names {len(names)} of {match.group(1)} open points')
            return names
    raise SystemExit('FAIL  the report names no open point')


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

    uncovered = 0
    for point in points:
        match = POINT.match(point)
        bits = cells.get(match.group(1)) if match else None
        if bits is None or int(match.group(2)) >= len(bits):
            print(f'FAIL  {point}: not a register bit of the reference')
            uncovered += 1
            continue
        register = bits[int(match.group(2))]
        if register in proved:
            print(f'pass  {point} = {register}: proved')
        else:
            print(f'FAIL  {point} = {register}: not proved')
            uncovered += 1
    print(f'open points: {len(points) - uncovered} covered, {uncovered} not covered')
    return 1 if uncovered else 0


if __name__ == '__main__':
    sys.exit(main())
