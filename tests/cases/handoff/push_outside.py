# The abstract with one M5 blockage past the north edge and one M9 supply
# strap past the south edge, a bad input for the read-back
#
# python3 tests/cases/handoff/push_outside.py IN.lef OUT.lef

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().split('\n')

size = next((re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', line) for line in lines if re.match(r'\s*SIZE\s', line)), None)
if not size:
    sys.exit(f'push_outside: {source} has no SIZE')
height = float(size.group(2))

# first M5 rectangle of the blockages, first M9 rectangle of VDD
pushed = {}
section = None
layer = None
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == 'PIN':
        section = words[1]
    elif words[0] == 'OBS':
        section = 'OBS'
    elif words[0] == 'END' and len(words) == 1 and section == 'OBS':
        section = None
    elif words[0] == 'LAYER':
        layer = words[1]
    elif words[0] == 'RECT':
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        if section == 'OBS' and layer == 'M5' and 'blockage' not in pushed:
            y2 = height + 0.023
            pushed['blockage'] = f'the M5 blockage now reaches y {y2:.3f} um'
        elif section == 'VDD' and layer == 'M9' and 'strap' not in pushed:
            y1 = -0.009
            pushed['strap'] = f'the VDD strap on M9 at x {(x1 + x2) / 2:.3f} um now starts at y {y1:.3f} um'
        else:
            continue
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f'{indent}RECT {x1:g} {y1:g} {x2:g} {y2:g} ;'

if len(pushed) != 2:
    sys.exit(f'push_outside: no M5 blockage or no VDD strap on M9 in {source}')
with open(target, 'w') as handle:
    handle.write('\n'.join(lines))
for text in pushed.values():
    print(f'push_outside: {text}')
