# Points the synthesis ladder's entries for registers that an ECO built from
# spare flops at those flops, so that the equivalence check pairs them
#
# python3 tools/equiv/spare_registers.py STAGES REGISTERS
# REGISTERS holds one pair a line: the RTL's register, the flop's instance.

import os
import sys

stages, registers = sys.argv[1:3]
moved = dict(line.split() for line in open(registers) if line.strip())
ladder = os.path.join(stages, "ladder.txt")
lines = open(ladder).read().split("\n")
found = set()
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) > 2 and fields[0] in moved:
        fields[2] = moved[fields[0]]
        lines[index] = "\t".join(fields)
        found.add(fields[0])
missing = sorted(set(moved) - found)
if missing:
    sys.exit(f"spare_registers: {ladder} lacks {' '.join(missing)}")
with open(ladder, "w") as target:
    target.write("\n".join(lines))
print(f"spare_registers: {len(found)} registers on spare flops")
