#!/usr/bin/env python3
"""Copy a flat netlist with one gate turned into another of the same pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--instance", help="default: the first of its cell that is not a spare")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Spares drive nothing, so swapping one would change no output.
    for match in re.finditer(r"^(\s*)" + re.escape(args.cell) + r"\s+(\S+)\s*\(", text, re.M):
        name = match.group(2)
        if args.instance is None and not name.startswith("spare_") or name == args.instance:
            break
    else:
        sys.exit(f"{args.netlist}: no instance of {args.cell} to swap")

    start = match.start() + len(match.group(1))
    text = text[:start] + args.into + text[start + len(args.cell):]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"swapped {name} from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
