#!/usr/bin/env python3
"""Copy of a DEF with one supply net's M9 straps moved in x, for the self-test of the derivative's sources."""

import re
import sys

STRAP = re.compile(r'M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) ')


def main():
    source, target, net, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    text = open(source).read()
    start = text.index('\nSPECIALNETS')
    end = text.index('END SPECIALNETS')
    blocks = re.split(r'(?m)^(?=\s*- )', text[start:end])
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        x = int(match.group(2)) + shift
        second = match.group(4) if match.group(4) == '*' else str(int(match.group(4)) + shift)
        return f'M9 {match.group(1)} + SHAPE STRIPE ( {x} {match.group(3)} ) ( {second} '

    for index, block in enumerate(blocks):
        if block.lstrip().startswith(f'- {net} '):
            blocks[index] = STRAP.sub(move, block)
    if not moved:
        print(f'move_straps: no M9 strap of {net}', file=sys.stderr)
        return 1
    open(target, 'w').write(text[:start] + ''.join(blocks) + text[end:])
    print(f'move_straps: {moved} M9 straps of {net} moved by {shift} in {target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
