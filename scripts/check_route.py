#!/usr/bin/env python3
"""Fail on negative slack or router violations after routing and the ECO, unless signoff/pending lists them."""
import argparse
import re
import sys

SUMMARY = re.compile(
    r"^(?:route|eco): routed with (\d+) router violations, (\d+) antenna violations, extracted, "
    r"setup (-?[\d.]+) ps \(slow\), hold (-?[\d.]+) ps \(fast\), (\d+) cells$")


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = [SUMMARY.match(line.rstrip("\n")) for line in handle]
    except FileNotFoundError:
        print(f"route check: FAIL, no log {args.log}")
        return 1
    found = [match for match in lines if match]
    if not found:
        print(f"route check: FAIL, no routed summary line in {args.log}")
        return 1
    violations, antennas, setup, hold, cells = found[-1].groups()
    violations, antennas = int(violations), int(antennas)
    setup, hold = float(setup), float(hold)
    listed = pending_keys(args.pending)

    misses = []
    if violations and "route_violations" not in listed:
        misses.append(f"{violations} router violations")
    if antennas and "route_antennas" not in listed:
        misses.append(f"{antennas} antenna violations")
    if setup < 0 and "route_setup" not in listed:
        misses.append(f"setup {setup} ps at the slow corner")
    if hold < 0 and "route_hold" not in listed:
        misses.append(f"hold {hold} ps at the fast corner")
    summary = (f"{violations} router violations, {antennas} antenna violations, "
               f"setup {setup} ps, hold {hold} ps, {cells} cells")
    if misses:
        print(f"route check: FAIL, {summary}; not listed in {args.pending}: " + "; ".join(misses))
        return 1
    print(f"route check: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
