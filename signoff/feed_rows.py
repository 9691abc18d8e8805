#!/usr/bin/env python3
"""Copy of a sign-off configuration whose supply sources keep only some bump rows."""

import argparse
import re
import sys

SOURCE = re.compile(r'\["M9", ([\d.]+), ([\d.]+)\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('config')
    parser.add_argument('out')
    parser.add_argument('--pitch', type=float, required=True, help='distance between the rows kept for each rail, um')
    args = parser.parse_args()

    text = open(args.config).read()
    kept = dropped = 0

    def keep(match):
        nonlocal kept, dropped
        y = float(match.group(2))
        first = 25.0 if y % 50.0 else 50.0
        if abs((y - first) % args.pitch) < 1e-6:
            kept += 1
            return match.group(0)
        dropped += 1
        return ''

    text = SOURCE.sub(keep, text)
    text = re.sub(r',(\s*,)+', ',', text)
    text = re.sub(r'\[\s*,', '[', text)
    text = re.sub(r',\s*\]', '\n]', text)
    if not kept or not dropped:
        print(f'{args.config}: {kept} sources kept and {dropped} dropped, expected both', file=sys.stderr)
        return 1
    open(args.out, 'w').write(text)
    print(f'{args.out}: {kept} sources kept, {dropped} dropped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
