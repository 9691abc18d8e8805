#!/usr/bin/env python3
"""Placed cells of the final layout by class, from the synthesized netlist and each stage's cell list."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
MACROS = ('fakeram_256x64', 'fakeregfile_64x64')
STAGES = ('floorplan', 'place', 'cts', 'grt', 'route', 'eco', 'final')


def synthesized(path):
    names = {}
    for master, name in INSTANCE.findall(open(path).read()):
        if master in KEYWORDS or master in MACROS:
            continue
        names[name[1:] if name.startswith('\\') else name] = master
    return names


def listing(path):
    cells = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 3:
            raise SystemExit(f'{path}: unreadable line: {line!r}')
        cells[fields[0].replace('\\', '')] = (fields[1], fields[2])
    return cells


def kind(master):
    if master.startswith(('SDF', 'DFF')):
        return 'flop'
    if master.startswith('ICG'):
        return 'clock gate'
    if master.startswith(('DLL', 'DHL')):
        return 'latch'
    if master.startswith('TIE'):
        return 'tie'
    if re.match(r'(BUF|INV|HB)', master):
        return 'buffer'
    return 'logic'


def classify(synth, stages):
    """Class of every cell of the last stage's list, by name, with its cell."""
    final = stages[-1][1]

    # A cell comes from the earliest stage from which on it is in every list,
    # since a later repair can take the name of a cell that an earlier one removed.
    first_seen = {}
    for name in final:
        origin = stages[-1][0]
        for stage, cells in reversed(stages):
            if name not in cells:
                break
            origin = stage
        first_seen[name] = origin

    classes = {}
    for name, (master, label) in final.items():
        origin = 'synthesis' if name in synth else first_seen[name]
        if name.startswith('spare_'):
            cls = 'spares, ties' if master.startswith('TIE') else 'spares, gates and flops'
        elif label == 'clock_tree' and kind(master) != 'clock gate':
            cls = 'clock tree buffers and inverters'
        elif label == 'scan_enable_tree':
            cls = 'scan enable tree'
        elif label.startswith('hold_'):
            cls = f'hold buffers, {label[5:].replace("_", " ")}, {origin}'
        elif origin == 'synthesis':
            cls = f'synthesized, {kind(master)}'
        elif kind(master) == 'latch':
            cls = 'scan lockup latches'
        elif kind(master) == 'tie':
            cls = 'ties'
        elif re.match(r'(input|output)\d+$', name):
            cls = 'port buffers'
        elif kind(master) == 'buffer':
            cls = f'repair buffers, {origin}'
        else:
            cls = f'repair logic, {origin}'
        classes[name] = (master, cls)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('synth', help='synthesized netlist')
    parser.add_argument('lists', nargs='+', help='STAGE=cell list of that stage, in flow order, final last')
    args = parser.parse_args()

    synth = synthesized(args.synth)
    stages = []
    for item in args.lists:
        stage, _, path = item.partition('=')
        if stage not in STAGES or not path:
            raise SystemExit(f'expected STAGE=PATH with STAGE one of {", ".join(STAGES)}: {item}')
        stages.append((stage, listing(path)))
    final = stages[-1][1]

    classes = collections.Counter(label for _, label in classify(synth, stages).values())
    removed = sum(1 for name in synth if name not in final)
    total = sum(classes.values())
    print(f'{"class":52s} {"cells":>7s}')
    for label, count in sorted(classes.items()):
        print(f'{label:52s} {count:7d}')
    print(f'{"placed cells":52s} {total:7d}')
    print(f'{"synthesized cells":52s} {len(synth):7d}')
    print(f'{"synthesized cells removed or renamed by layout":52s} {removed:7d}')
    if total != len(final):
        print('cell count does not add up', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
