#!/usr/bin/env python3
"""Rewrites the routed summary of a route or ECO log as if the router had left violations."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"^(route|eco): routed with 0 router violations", r"\1: routed with 12 router violations", text, flags=re.M)
if count != 1:
    sys.exit(f"{path} has {count} clean routed summaries, not one")
with open(path, "w") as handle:
    handle.write(text)
print(f"{path}: routed summary now has 12 router violations")
