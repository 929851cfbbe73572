#!/usr/bin/env python3
"""Compares a grade's footprint with the grade of record's.

The abstract LEFs must have the same macro outline, class and origin, the same pins with the same direction, use
and shapes, and the same obstructions; the routed DEFs must place every SRAM alike. Fails on any difference, on a
missing file and on a LEF or DEF that it can't read.
"""
import argparse
import re
import sys


def fail(message):
    print(f"footprint: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    facts = {"name": name}
    for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        facts[key] = " ".join(match.group(1).split()) if match else None
    if facts["SIZE"] is None:
        fail(f"{path} gives no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[pin] = {
            "direction": " ".join(re.findall(r"DIRECTION\s+([^;]*);", pin_body)),
            "use": " ".join(re.findall(r"USE\s+([^;]*);", pin_body)),
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    facts["pins"] = pins
    facts["obstructions"] = shapes(obstruction.group(1)) if obstruction else []
    if not pins:
        fail(f"{path} has no pins")
    return facts


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail("a RECT comes before any LAYER")
            found.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
    return sorted(found)


def read_macros(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    macros = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S*)\s+\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        macros[name] = (master, int(x), int(y), orient)
    if not macros:
        fail(f"{path} places no SRAM")
    return macros


def compare(kind, ours, theirs, problems, show=5):
    missing = sorted(set(theirs) - set(ours))
    extra = sorted(set(ours) - set(theirs))
    differ = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
    for label, names in (("missing", missing), ("extra", extra), ("different", differ)):
        if names:
            problems.append(f"{len(names)} {kind} {label}: {', '.join(names[:show])}")
    return len(missing) + len(extra) + len(differ)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of this grade")
    parser.add_argument("--reference-lef", required=True, help="abstract of the grade of record")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of this grade")
    parser.add_argument("--reference-def", required=True, help="routed DEF of the grade of record")
    args = parser.parse_args()

    ours = read_lef(args.lef)
    theirs = read_lef(args.reference_lef)
    problems = []
    for key in ("name", "CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
        if ours[key] != theirs[key]:
            problems.append(f"{key} {ours[key]} against {theirs[key]}")
    compare("pins", ours["pins"], theirs["pins"], problems)
    if ours["obstructions"] != theirs["obstructions"]:
        ours_set, theirs_set = set(ours["obstructions"]), set(theirs["obstructions"])
        problems.append(f"obstructions differ: {len(ours_set - theirs_set)} shapes extra, "
                        f"{len(theirs_set - ours_set)} missing")
    macros = read_macros(args.def_file)
    compare("SRAM places", macros, read_macros(args.reference_def), problems)

    print(f"footprint: outline {ours['SIZE']}, {len(ours['pins'])} pins, {len(ours['obstructions'])} obstruction "
          f"shapes, {len(macros)} SRAMs, against {args.reference_lef}")
    for problem in problems:
        print(f"footprint: {problem}")
    if problems:
        fail(f"{len(problems)} differences from the grade of record")
    print("footprint: PASS")


if __name__ == "__main__":
    main()
