#!/usr/bin/env python3
"""Apply a metal-only ECO's change file to the synthesized netlist, as the reference of the ECO's equivalence check.

Each spare that the change file claims becomes a new cell of its type, named eco_HANDLE, with the inputs that no
line connects tied low as on the die. Pins and nets follow the file's lines as the ECO stage applies them. A
flip-flop's SE and SI, which the stage stitches into a scan chain, stay low here, as scan_en is in the
functional mode.
"""
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*)\)")
MIX = re.compile(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", re.M)


class Refused(Exception):
    pass


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def lef_pins(lef_paths, cells):
    pins = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1] if words[1] in cells else None
                    if macro:
                        pins[macro] = {}
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and words[:1] == ["DIRECTION"]:
                    if pin not in ("VDD", "VSS"):
                        pins[macro][pin] = words[1]
    missing = sorted(set(cells) - set(pins))
    if missing:
        raise Refused(f"no LEF macro for {', '.join(missing)}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        with open(args.settings) as handle:
            mix = MIX.search(handle.read())
        if not mix:
            raise Refused(f"{args.settings} sets no spare_mix")
        words = mix.group(1).split()
        cells = {words[index].upper(): words[index + 1] + "_ASAP7_75t_L" for index in range(0, len(words), 3)}
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = args.lef or [os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")]
        directions = lef_pins(lefs, set(cells.values()))

        with open(args.netlist) as handle:
            text = handle.read()
        instances = {}
        for match in INSTANCE.finditer(text):
            pins = {}
            for line in match.group(3).split("\n"):
                found = PIN.search(line)
                if found:
                    pins[found.group(1)] = found.group(2).strip()
            instances[plain(match.group(2))] = {"cell": match.group(1), "pins": pins, "span": match.span()}
        if not instances:
            raise Refused(f"no instance in {args.netlist}")
        start = {name: dict(entry["pins"]) for name, entry in instances.items()}
        known_nets = {net for entry in instances.values() for net in entry["pins"].values()}
        known_nets |= set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))

        handles = {}
        new_nets = []
        with open(args.change) as handle:
            lines = handle.read().split("\n")
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()

            def instance_of(text):
                name, _, pin = text.rpartition("/")
                name = handles.get(name, name)
                if name not in instances:
                    raise Refused(f"unknown instance {name} (line {number})")
                return name, pin

            def net_of(text):
                if text.startswith("net:"):
                    name, pin = instance_of(text[4:])
                    if name not in start or pin not in start[name]:
                        raise Refused(f"{text[4:]} has no net in the netlist (line {number})")
                    return start[name][pin]
                if text.startswith("new:"):
                    net = escaped(text[4:])
                    if net not in new_nets:
                        new_nets.append(net)
                    return net
                net = escaped(text)
                if net not in known_nets and net not in new_nets:
                    raise Refused(f"net {text} is not in the synthesized netlist (line {number})")
                return net

            if words[0] == "spare" and len(words) in (5, 6):
                kind = words[2].upper()
                if kind not in cells:
                    raise Refused(f"{words[2]} is no spare type (line {number})")
                name = f"eco_{words[1]}"
                handles[words[1]] = name
                cell = cells[kind]
                pins = {pin: "1'b0" for pin, direction in directions[cell].items() if direction == "INPUT"}
                instances[name] = {"cell": cell, "pins": pins, "span": None}
            elif words[0] == "use" and len(words) == 3:
                found = re.fullmatch(r"spare_\w+?_\d{2}_([a-z0-9]+)_\d+", words[2])
                if not found or found.group(1).upper() not in cells:
                    raise Refused(f"{words[2]} is not a spare cell (line {number})")
                name = f"eco_{words[1]}"
                handles[words[1]] = name
                cell = cells[found.group(1).upper()]
                pins = {pin: "1'b0" for pin, direction in directions[cell].items() if direction == "INPUT"}
                instances[name] = {"cell": cell, "pins": pins, "span": None}
            elif words[0] == "disconnect" and len(words) == 2:
                name, pin = instance_of(words[1])
                instances[name]["pins"].pop(pin, None)
            elif words[0] == "connect" and len(words) == 3:
                name, pin = instance_of(words[1])
                instances[name]["pins"][pin] = net_of(words[2])
            else:
                raise Refused(f"line {number} is not one of spare, use, disconnect and connect: {line}")

        # rewrite changed instances in place and append the new ones
        pieces = []
        position = 0
        changed = 0
        for name, entry in sorted(instances.items(), key=lambda item: item[1]["span"] or (len(text), 0)):
            if entry["span"] is None or entry["pins"] == start[name]:
                continue
            begin, end = entry["span"]
            pieces.append(text[position:begin])
            pins = ",\n".join(f"    .{pin}({net})" for pin, net in entry["pins"].items())
            pieces.append(f"  {entry['cell']} {escaped(name)}  (\n{pins}\n  );\n")
            position = end
            changed += 1
        pieces.append(text[position:])
        result = "".join(pieces)
        added = []
        for name, entry in instances.items():
            if entry["span"] is None:
                pins = ",\n".join(f"    .{pin}({net})" for pin, net in entry["pins"].items())
                added.append(f"  {entry['cell']} {escaped(name)}  (\n{pins}\n  );\n")
        wires = "".join(f"  wire {net} ;\n" for net in new_nets)
        last_wire = result.rfind("\n  wire ")
        insert = result.index("\n", last_wire + 1) + 1
        result = result[:insert] + wires + result[insert:]
        result = result[: result.rindex("endmodule")] + "".join(added) + "endmodule\n"
        header = (f"/* generated by scripts/patch_netlist.py from {args.netlist} and {args.change};"
                  " do not edit */\n")
        with open(args.out, "w") as handle:
            handle.write(header + result)
    except (OSError, Refused, ValueError) as error:
        print(f"patch netlist: FAIL, {error}")
        return 1
    print(f"patch netlist: {args.out}, {len(added)} cells added, {changed} changed, {len(new_nets)} nets made")
    return 0


if __name__ == "__main__":
    sys.exit(main())
