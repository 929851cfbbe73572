#!/usr/bin/env python3
"""Takes one component out of a DEF in place, with its pins on the nets."""

import argparse
import os
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# sections that can name a component besides its nets
NAMING = ("GROUPS", "SCANCHAINS", "REGIONS")


def is_named(words, name):
    return len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("name", help="instance name without escapes")
    args = parser.parse_args()

    # first pass: the component is there once and no other section names it
    found = 0
    inside = False
    with open(args.def_file) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and is_named(words, args.name):
                found += 1
            elif words[:1] and words[0] in NAMING and len(words) > 1 and words[1] != "0":
                sys.exit(f"{args.def_file} has a {words[0]} section, which this script does not edit")
    if found != 1:
        sys.exit(f"{args.name} found {found} times in the COMPONENTS of {args.def_file}")

    # second pass
    pins = 0

    def keep(match):
        nonlocal pins
        if match.group(1).replace("\\", "") == args.name:
            pins += 1
            return ""
        return match.group(0)

    section = None
    statement = []
    connections = False
    temporary = args.def_file + ".dropping"
    with open(args.def_file) as source, open(temporary, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if section is None:
                if words[:1] == ["COMPONENTS"]:
                    line = f"COMPONENTS {int(words[1]) - 1} ;\n"
                if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                target.write(line)
                continue
            if stripped == "END " + section:
                section = None
                target.write(line)
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if stripped.endswith(";"):
                    if not is_named(statement[0].split(), args.name):
                        target.writelines(statement)
                    statement = []
                continue

            # pins of a net come before its first option
            if stripped.startswith("- "):
                connections = True
            if connections:
                cut = line.find("+")
                head, tail = (line, "") if cut < 0 else (line[:cut], line[cut:])
                if cut >= 0 or stripped.endswith(";"):
                    connections = False
                kept = PIN.sub(keep, head)
                if kept != head:
                    if not kept.strip():
                        continue
                    line = kept + tail
            target.write(line)
    os.replace(temporary, args.def_file)
    print(f"dropped {args.name} and {pins} of its pins from {args.def_file}")


if __name__ == "__main__":
    main()
