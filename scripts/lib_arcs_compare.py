#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty views of one cell.

usage: lib_arcs_compare.py BEFORE.lib AFTER.lib [--top N]

Arcs are matched by pin, related pin and timing type, since
write_timing_model may write a pin's timing groups in another order. The
report gives the arcs found in one view only, the number of arcs whose
values differ, and the N largest differences in ps (after less before, at
the table entry that moved most). It is a report for run
records and judges nothing; it stops with an error on a view that holds no
arc or whose braces do not close.
"""
import argparse
import collections
import re
import sys


def parse(path):
    arcs = collections.defaultdict(list)
    depth = 0
    pin = None
    timing_depth = None
    related = kind = None
    tables = []
    with open(path) as view:
        for line in view:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            if re.match(r'\s*timing\s*\(', line):
                timing_depth = depth
                related = kind = None
                tables = []
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match and timing_depth is not None:
                related = match.group(1)
            match = re.match(r'\s*timing_type\s*:\s*(\S+?)\s*;', line)
            if match and timing_depth is not None:
                kind = match.group(1)
            if timing_depth is not None and 'values' in line:
                tables.append([float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', line.split('values', 1)[1])])
            depth += line.count('{') - line.count('}')
            if timing_depth is not None and depth == timing_depth:
                arcs[(pin, related, kind)].append(tables)
                timing_depth = None
    if depth != 0:
        sys.exit(f'lib_arcs_compare: the braces of {path} do not close')
    if not arcs:
        sys.exit(f'lib_arcs_compare: {path} holds no timing arc')
    return arcs


def largest_difference(before, after):
    if len(before) != len(after):
        return None
    worst = 0.0
    for tables_before, tables_after in zip(sorted(before), sorted(after)):
        if len(tables_before) != len(tables_after):
            return None
        for values_before, values_after in zip(tables_before, tables_after):
            if len(values_before) != len(values_after):
                return None
            for value_before, value_after in zip(values_before, values_after):
                if abs(value_after - value_before) > abs(worst):
                    worst = value_after - value_before
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=12)
    args = parser.parse_args()

    before = parse(args.before)
    after = parse(args.after)
    print(f'arcs: {len(before)} before, {len(after)} after, '
          f'{len(set(before) - set(after))} only before, {len(set(after) - set(before))} only after')
    changed = []
    for key in sorted(set(before) & set(after), key=str):
        difference = largest_difference(before[key], after[key])
        if difference is None:
            changed.append((float('inf'), key))
        elif difference != 0:
            changed.append((difference, key))
    changed.sort(key=lambda item: abs(item[0]), reverse=True)
    over = sum(1 for difference, _ in changed if abs(difference) > 0.001)
    print(f'arcs with other values: {len(changed)}, {over} of them by more than 1 ps')
    for difference, (pin, related, kind) in changed[:args.top]:
        text = 'other tables' if difference == float('inf') else f'{difference * 1000:+9.2f} ps'
        print(f'  {text}  {pin} from {related} ({kind})')


if __name__ == '__main__':
    main()
