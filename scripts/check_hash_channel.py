#!/usr/bin/env python3
"""Check that the hash compare lies in the dispatcher channel between the two hash SRAMs.

The compare is taken as every cell on a net of a hash SRAM's rd_out pins, and the
probe registers that capture its result (u_dispatch.u_probe). Each must stand with
its origin between the two SRAMs' facing edges.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WAYS = ("u_dispatch.u_way0.u_ram", "u_dispatch.u_way1.u_ram")
SRAM_WIDTH_UM = 20.33


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units = None
    places = {}
    compare = set()
    section = None
    net_text = []
    try:
        handle = open(args.def_file)
    except OSError as error:
        print(f"hash channel: FAIL, {error}")
        return 1
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net_text = [line]
                else:
                    net_text.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net_text).split(" + ")[0]
                    pins = NET_PIN.findall(text)
                    if any(inst.replace("\\", "") in WAYS and pin.startswith("rd_out") for inst, pin in pins):
                        for inst, pin in pins:
                            name = inst.replace("\\", "")
                            if name not in WAYS and name != "PIN":
                                compare.add(name)
                    net_text = []
    if units is None or any(way not in places for way in WAYS):
        print("hash channel: FAIL, the DEF lacks its units or a hash SRAM")
        return 1

    compare |= {name for name in places if name.startswith("u_dispatch.u_probe.")}
    if not compare:
        print("hash channel: FAIL, no compare cells found")
        return 1
    left = min(places[way][0] for way in WAYS) / units + SRAM_WIDTH_UM
    right = max(places[way][0] for way in WAYS) / units
    outside = []
    for name in sorted(compare):
        if name not in places:
            outside.append((name, "not placed"))
            continue
        x = places[name][0] / units
        if not left <= x <= right:
            outside.append((name, f"x = {x:.3f} um"))
    summary = f"{len(compare)} compare cells, channel {left:.3f} to {right:.3f} um"
    if outside:
        print(f"hash channel: FAIL, {summary}, {len(outside)} outside:")
        for name, where in outside[:20]:
            print(f"  {name}: {where}")
        return 1
    print(f"hash channel: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
