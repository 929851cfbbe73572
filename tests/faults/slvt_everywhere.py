#!/usr/bin/env python3
"""Turns every LVT standard cell of a DEF into its SLVT twin, in place."""

import os
import re
import sys

path = sys.argv[1]
temporary = path + ".swapping"
swapped = 0
inside = False
with open(path) as source, open(temporary, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            line, count = re.subn(r"^(\s*-\s+\S+\s+\w+_ASAP7_75t_)L\b", r"\1SL", line)
            swapped += count
        target.write(line)
if not swapped:
    os.remove(temporary)
    sys.exit(f"{path} has no LVT cells")
os.replace(temporary, path)
print(f"{path}: {swapped} LVT cells swapped for SLVT")
