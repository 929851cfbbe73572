#!/usr/bin/env python3
"""Hold slack at the fast corner as the flow reads it, against the sign-off's table of the same layout."""
import argparse
import sys


def fail(message):
    sys.exit(f"hold comparison: FAIL: {message}")


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: unread line")
            slacks[fields[0].replace("\\", "")] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 6:
                    fail(f"{path}: short slack line: {line.strip()}")
                name = fields[5]
                slacks[name] = min(slacks.get(name, float("inf")), float(fields[4]) * 1000.0)
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's table, from scripts/hold_slack.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of the fast corner")
    parser.add_argument("--near", type=float, default=30.0, help="endpoints within this many ps of a miss")
    args = parser.parse_args()
    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    if not flow or not signoff:
        fail("a table is empty")
    common = [name for name in signoff if name in flow]
    if len(common) < 0.9 * len(signoff):
        fail(f"only {len(common)} of the sign-off's {len(signoff)} endpoints are in the flow's table")
    near = sorted(flow[name] - signoff[name] for name in common if signoff[name] < args.near)
    if not near:
        fail(f"no endpoint within {args.near} ps of a miss")
    print(f"{len(common)} endpoints in both tables, {len(near)} within {args.near:.0f} ps of a miss at sign-off")
    print("flow less sign-off (ps): min %.2f, 1%% %.2f, median %.2f, 99%% %.2f, max %.2f" % (
        near[0], quantile(near, 0.01), quantile(near, 0.5), quantile(near, 0.99), near[-1]))
    print("worst hold: flow %.2f ps, sign-off %.2f ps" % (min(flow[name] for name in common), min(signoff.values())))


if __name__ == "__main__":
    main()
