#!/usr/bin/env python3
"""Copy of a SPEF with every tenth net left out, which the timing comparison must refuse."""

import sys

source, target = sys.argv[1:3]
count = 0
keep = True
with open(source) as file, open(target, "w") as out:
    for line in file:
        if line.startswith("*D_NET"):
            count += 1
            keep = count % 10 != 0
        if keep:
            out.write(line)
        if line.startswith("*END"):
            keep = True
print(f"drop_nets: {count // 10} of {count} nets left out")
