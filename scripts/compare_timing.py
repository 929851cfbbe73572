#!/usr/bin/env python3
"""The flow's slack of every end against the sign-off's on the same layout, by end class."""
import argparse
import pathlib
import statistics
import sys

CLASSES = [
    "internal register", "SRAM input", "input port", "output port", "clock-gate enable", "scan shift", "scan output",
]


def fail(message):
    sys.exit(f"timing correlation: FAIL: {message}")


def read_flow(path):
    """{check: {end: slack ps}} from scripts/timing_slack.tcl."""
    slacks = {"setup": {}, "hold": {}}
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slacks:
                fail(f"{path}:{number}: unread line")
            try:
                value = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unread slack")
            ends = slacks[fields[0]]
            ends[fields[1]] = min(ends.get(fields[1], value), value)
    if not slacks["setup"] and not slacks["hold"]:
        fail(f"{path} has no end")
    return slacks


def read_signoff(path, check):
    """{end: (slack ps, start, is output)} of one check from the sign-off's sta.tsv."""
    ends = {}
    if not path.is_file():
        fail(f"{path} is missing")
    side = "max" if check == "setup" else "min"
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line of {len(fields)} fields")
            if fields[1] != side:
                continue
            if fields[2] not in (check, f"output {check}"):
                fail(f"{path}:{number}: unknown check '{fields[2]}'")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: unread slack")
            end = fields[5]
            if end not in ends or value < ends[end][0]:
                ends[end] = (value, fields[6], fields[2].startswith("output"))
    if not ends:
        fail(f"{path} has no {check} slack")
    return ends


def read_macros(path):
    macros = set()
    with path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) >= 2:
                macros.add(fields[1].rsplit("/", 1)[0])
    if not macros:
        fail(f"{path} names no macro pin")
    return macros


def read_residuals(path):
    """{(class, check): (figure ps, reason)}: classes that an installed tool reads apart from the sign-off."""
    residuals = {}
    if path is None:
        return residuals
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in CLASSES or fields[1] not in ("setup", "hold"):
                fail(f"{path}:{number}: unread line")
            if not fields[3].startswith("tool:"):
                fail(f"{path}:{number}: a residual's reason starts with 'tool:'")
            try:
                residuals[fields[0], fields[1]] = (float(fields[2]), fields[3])
            except ValueError:
                fail(f"{path}:{number}: unread figure")
    return residuals


def end_class(end, start, is_output, macros, shift):
    if shift:
        if end.endswith("/SI"):
            return "scan shift"
        return "scan output" if end.startswith("scan_out") else None
    if is_output:
        return "output port"
    if end.rsplit("/", 1)[0] in macros:
        return "SRAM input"
    if end.endswith("/ENA"):
        return "clock-gate enable"
    if "/" not in start:
        return "input port"
    return "internal register"


def compare(flow, signoff, macros, shift, worst):
    """{class: row} over the worst ends of each class at the sign-off."""
    by_class = {}
    for end, (value, start, is_output) in signoff.items():
        name = end_class(end, start, is_output, macros, shift)
        if name:
            by_class.setdefault(name, []).append((value, end))
    rows = {}
    for name, ends in by_class.items():
        ends.sort()
        chosen = ends[:worst]
        missing = [end for _, end in chosen if end not in flow]
        if missing:
            fail(f"{len(missing)} of the worst {name} ends are not in the flow's table, such as {missing[0]}")
        differences = [flow[end] - value for value, end in chosen]
        largest = max(differences, key=abs)
        rows[name] = {
            "ends": len(chosen),
            "flow worst": min(flow[end] for _, end in chosen),
            "signoff worst": chosen[0][0],
            "median": statistics.median(differences),
            "low": min(differences),
            "high": max(differences),
            "largest": largest,
            "largest end": chosen[differences.index(largest)][1],
        }
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="folder of the flow's tables, SESSION.tsv")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off's timing folder")
    parser.add_argument("--sessions", required=True, help="sessions to compare, such as eco,hold")
    parser.add_argument("--shift-sessions", default="", help="sessions that also read the shift mode")
    parser.add_argument("--judged", default="", help="sessions held to the tolerance")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference allowed, in ps")
    parser.add_argument("--worst", type=int, default=1000, help="ends of each class compared")
    parser.add_argument("--residuals", type=pathlib.Path, help="classes read apart by an installed tool, with figure and cause")
    parser.add_argument("--table", type=pathlib.Path, help="write the table here as well")
    args = parser.parse_args()

    corners = {"setup": "SS", "hold": "FF"}
    macros = read_macros(args.signoff / "func" / "SS" / "sta.tsv")
    signoff = {}
    for mode in ("func", "shift"):
        for check, corner in corners.items():
            signoff[mode, check] = read_signoff(args.signoff / mode / corner / "sta.tsv", check)

    judged = [name for name in args.judged.split(",") if name]
    residuals = read_residuals(args.residuals)
    lines = ["session  mode   check  class               ends  flow worst  sign-off worst  median   range of diff   largest at",
             ""]
    misses = []
    listed = []
    compared = 0
    shift_sessions = [name for name in args.shift_sessions.split(",") if name]
    for session in args.sessions.split(","):
        for mode in ("func", "shift"):
            if mode == "shift" and session not in shift_sessions:
                continue
            flow = read_flow(args.flow / f"{session if mode == 'func' else session + '_shift'}.tsv")
            for check in corners:
                if not flow[check]:
                    continue
                rows = compare(flow[check], signoff[mode, check], macros, mode == "shift", args.worst)
                for name in CLASSES:
                    if name not in rows:
                        continue
                    row = rows[name]
                    compared += 1
                    lines.append(f"{session:8s} {mode:6s} {check:6s} {name:19s} {row['ends']:5d} {row['flow worst']:10.1f}"
                                 f"  {row['signoff worst']:14.1f}  {row['median']:6.1f}  {row['low']:6.1f} to {row['high']:5.1f}"
                                 f"   {row['largest end']}")
                    if session not in judged or abs(row["largest"]) <= args.tolerance:
                        continue
                    where = f"{session} {mode} {check} {name}: {row['low']:+.1f} to {row['high']:+.1f} ps"
                    if (name, check) in residuals:
                        figure, reason = residuals[name, check]
                        if row["high"] <= figure + args.tolerance:
                            listed.append(f"{where}, listed at {figure:+.1f} ps ({reason})")
                            continue
                        where += f", beyond the listed {figure:+.1f} ps"
                    misses.append(f"{where}, largest at {row['largest end']}")
    if not compared:
        fail("nothing was compared")
    lines.append("")
    lines.append(f"differences are the flow's slack less the sign-off's, over the worst {args.worst} ends of each class at the sign-off")
    if judged:
        lines.append(f"sessions held to {args.tolerance:.1f} ps: {', '.join(judged)}")
    text = "\n".join(lines)
    print(text)
    if args.table:
        args.table.write_text(text + "\n")
    for line in listed:
        print(f"listed residual: {line}")
    if misses:
        print(f"timing correlation: FAIL: {len(misses)} classes beyond {args.tolerance:.1f} ps")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print(f"timing correlation: {compared} rows, judged sessions within {args.tolerance:.1f} ps"
          + (f" but for {len(listed)} listed residuals" if listed else ""))


if __name__ == "__main__":
    main()
