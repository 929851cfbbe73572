#!/usr/bin/env python3
"""Rewrites the routed summary of a route log as if the router had left violations."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"^route: routed with 0 router violations", "route: routed with 12 router violations", text, flags=re.M)
if count != 1:
    sys.exit(f"{path} has {count} clean routed summaries, not one")
with open(path, "w") as handle:
    handle.write(text)
print(f"{path}: routed summary now has 12 router violations")
