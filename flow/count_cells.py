#!/usr/bin/env python3
"""Cell counts of a gate netlist: totals, flops, clock gates, macros and the SLVT share."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(', re.M)
MACROS = ('fakeram_256x64', 'fakeregfile_64x64')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def count(path):
    text = open(path).read()
    cells = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[master] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--max-slvt', type=float, default=28.0, help='largest SLVT share of standard cells, percent')
    args = parser.parse_args()

    cells = count(args.netlist)
    standard = {m: n for m, n in cells.items() if m not in MACROS}
    total = sum(standard.values())
    if total == 0:
        print(f'{args.netlist}: no standard cells found')
        return 1

    by_vt = collections.Counter()
    for master, n in standard.items():
        vt = master.rsplit('_', 1)[-1]
        by_vt[{'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}.get(vt, 'other')] += n
    flops = sum(n for m, n in standard.items() if m.startswith(('DFF', 'SDF')))
    gates = sum(n for m, n in standard.items() if m.startswith('ICG'))
    ties = sum(n for m, n in standard.items() if m.startswith('TIE'))
    macros = sum(cells[m] for m in MACROS)
    slvt = 100.0 * by_vt['SLVT'] / total

    print(f'standard cells {total}')
    print(f'flops {flops}')
    print(f'clock gates {gates}')
    print(f'tie cells {ties}')
    print(f'macros {macros}')
    for vt in ('RVT', 'LVT', 'SLVT', 'other'):
        print(f'{vt} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)')
    if slvt > args.max_slvt:
        print(f'SLVT share {slvt:.1f}% is over {args.max_slvt:.0f}%')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
