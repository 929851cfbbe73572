#!/usr/bin/env python3
"""Scan chains of a netlist: trace them, then shift and capture them in simulation."""

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys

CLOCKS = ["clk"] * 16 + ["pclk"]
SYNC_FIRST_STAGE = re.compile(r"^u_\w+_(sync|reset)\.stage1")
SPARE_FLOP = re.compile(r"^spare_(\w+)_(\d\d)_dff_\d+$")
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
RAMS = ["fakeram_256x64", "fakeram7_2048x39"]
TESTS = pathlib.Path(__file__).resolve().parent


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "parity": int(words[4]), "flops": []}
        else:
            chains[current]["flops"].append(line.strip())
    return chains


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells with single-bit pins, as name -> (master, {pin: net}), and the loads of each net."""
    cells = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(([^(){}]*)\)")
    for match in pattern.finditer(path.read_text()):
        master, name, body = match.groups()
        if not master.endswith(tuple("_ASAP7_75t_" + vt for vt in ("L", "SL", "R"))):
            continue
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body) if net.strip()}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def scan_loads(net, cells, loads, inverted=False):
    """SI pins and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if kind(master) == "flop" and pin == "SI":
            found.append((name, inverted))
        elif kind(master) in ("buffer", "inverter") and pin == "A":
            found += scan_loads(pins["Y"], cells, loads, inverted ^ (kind(master) == "inverter"))
    if net.startswith("scan_out["):
        found.append((net, inverted))
    return found


def clock_of(net, cells, drivers):
    while net not in ("clk", "pclk"):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = cells[name]
        if kind(master) == "gate" and pin == "GCLK":
            net = pins["CLK"]
        elif kind(master) in ("buffer", "inverter") and pin == "Y":
            net = pins["A"]
        else:
            return None
    return net


def free_spare(name, master, pins):
    """A spare flip-flop with every input on its group's tie net, which no chain holds."""
    match = SPARE_FLOP.match(name)
    if kind(master) != "flop" or not match:
        return False
    tie = f"spare_{match.group(1)}_{match.group(2)}_low"
    return all(pins.get(pin) == tie for pin in ("CLK", "D", "SE", "SI"))


def check_structure(chains, cells, loads):
    """Every fault found in the chains, traced from each scan_in in the netlist."""
    faults = []
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "CON", "SN"):
                drivers[net] = (name, pin)
    spares = {name for name, (master, pins) in cells.items() if free_spare(name, master, pins)}
    flops = {name for name, (master, _) in cells.items() if kind(master) == "flop"} - spares
    # A metal-only ECO adds each spare flip-flop that it uses to one chain, so a clock's chains may then differ
    # by one more flop for each of them.
    stitched = sum(bool(SPARE_FLOP.match(name)) for name in flops)

    if sorted(chains) != list(range(len(CLOCKS))):
        faults.append(f"chains {sorted(chains)} in the chain list, expected 0 to {len(CLOCKS) - 1}")
        return faults, len(spares), stitched
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(listed) != len(set(listed)) or set(listed) != flops:
        faults.append(f"the chain list holds {len(set(listed))} flops of {len(flops)}, {len(listed) - len(set(listed))} twice")
    for clock in set(CLOCKS):
        lengths = [chain["length"] for number, chain in chains.items() if CLOCKS[number] == clock]
        if max(lengths) - min(lengths) > 1 + stitched:
            faults.append(f"{clock} chains from {min(lengths)} to {max(lengths)} flops")

    # The enable tree holds inverter pairs, so each net keeps its polarity.
    enable_nets = {"scan_en": False}
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if kind(master) in ("buffer", "inverter") and pin == "A" and pins["Y"] not in enable_nets:
                enable_nets[pins["Y"]] = enable_nets[net] ^ (kind(master) == "inverter")
                pending.append(pins["Y"])
    off_enable = sorted(name for name in flops if enable_nets.get(cells[name][1].get("SE")) is not False)
    if off_enable:
        faults.append(f"{len(off_enable)} flops with SE off scan_en, such as {off_enable[0]}")

    for number, chain in chains.items():
        if chain["clock"] != CLOCKS[number]:
            faults.append(f"chain {number} is listed in {chain['clock']}, expected {CLOCKS[number]}")
        if len(chain["flops"]) != chain["length"] or chain["parity"] != chain["length"] % 2:
            faults.append(f"chain {number}: length or parity does not match its {len(chain['flops'])} flops")
        if chain["flops"] and SYNC_FIRST_STAGE.match(chain["flops"][-1]):
            faults.append(f"chain {number} ends on the synchronizer first stage {chain['flops'][-1]}")

        order = []
        parity = 0
        net = f"scan_in[{number}]"
        while True:
            reached = scan_loads(net, cells, loads)
            if len(reached) != 1:
                faults.append(f"chain {number}: net {net} after {len(order)} flops reaches {len(reached)} scan pins")
                break
            name, inverted = reached[0]
            parity ^= inverted
            if name.startswith("scan_out["):
                if name != f"scan_out[{number}]":
                    faults.append(f"chain {number} ends at {name}")
                break
            if name in order:
                faults.append(f"chain {number} loops at {name}")
                break
            order.append(name)
            parity ^= 1
            net = cells[name][1].get("QN", "")
        if order != chain["flops"]:
            first = next((i for i, pair in enumerate(zip(order, chain["flops"])) if pair[0] != pair[1]),
                         min(len(order), len(chain["flops"])))
            faults.append(f"chain {number}: the netlist has {len(order)} flops, the list {len(chain['flops'])}, "
                          f"first difference at position {first}")
        elif parity != chain["parity"]:
            faults.append(f"chain {number}: parity {parity} in the netlist, {chain['parity']} in the list")
        for name in order:
            clock = clock_of(cells[name][1].get("CLK", ""), cells, drivers)
            if clock != CLOCKS[number]:
                faults.append(f"chain {number}: {name} is clocked by {clock}")
                break
    return faults, len(spares), stitched


def capture_probes(chains, path):
    """The testbench's reads of every flop's D pin by chain and place, a task for each clock."""
    longest = max(chain["length"] for chain in chains.values())
    lines = [f"localparam int CAPTURE_LONGEST = {longest};", "logic capture_d [CHAINS][CAPTURE_LONGEST];", ""]
    lines.append("task automatic read_capture(int domain);")
    for domain, clock in enumerate(("clk", "pclk")):
        lines.append(f"  if (domain == {domain}) begin")
        for number, chain in sorted(chains.items()):
            if chain["clock"] != clock:
                continue
            for position, flop in enumerate(chain["flops"]):
                lines.append(f"    capture_d[{number}][{position}] = dut.\\{flop} .D;")
        lines.append("  end")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def simulation_netlist(source, target):
    # The kit's models come in RVT only, and the L and SL cells have the same logic.
    text = re.sub(r"_ASAP7_75t_(L|SL) ", "_ASAP7_75t_R ", source.read_text())
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--trace-only", action="store_true", help="check the chains against the netlist, no simulation")
    parser.add_argument("--rams", type=pathlib.Path, help="folder of the corrected fakeram models")
    parser.add_argument("--kit", type=pathlib.Path, help="folder of the kit's cell models")
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", help="command that compiles and runs the files of a -f list, plusargs appended")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    needed = [args.netlist, args.chains]
    if not args.trace_only:
        if None in (args.rams, args.kit, args.work, args.simulator):
            parser.error("a simulation needs --rams, --kit, --work and --simulator")
        needed += [args.rams / f"{ram}.v" for ram in RAMS] + [args.kit / model for model in KIT_MODELS]
    for path in needed:
        if not path.is_file():
            print(f"scan: FAIL, missing {path}")
            return 1

    # structure
    chains = read_chains(args.chains)
    cells, loads = read_netlist(args.netlist)
    faults, free, stitched = check_structure(chains, cells, loads)
    for number, chain in sorted(chains.items()):
        print(f"chain {number:2d}: {chain['clock']:4s} {chain['length']:5d} flops, parity {chain['parity']}")
    print(f"scan structure: {free} free spare flip-flops outside the chains, {stitched} spare flip-flops in them")
    for fault in faults[:20]:
        print(f"scan structure: {fault}")
    print(f"scan structure: {'pass' if not faults else f'FAIL, {len(faults)} faults'}")
    if args.trace_only:
        return 0 if not faults else 1
    args.work.mkdir(parents=True, exist_ok=True)

    # simulation
    netlist = args.work / "netlist.v"
    simulation_netlist(args.netlist, netlist)
    lanes = int(re.search(r"^\s*input\s*\[(\d+):0\]\s*s_brick_tvalid;", netlist.read_text(), re.M).group(1)) + 1
    capture_probes(chains, args.work / "capture_probes.svh")
    files = [f"+define+SCAN_LANES={lanes}", f"+incdir+{args.work}", TESTS / "scan_tb.sv"]
    files += [args.kit / model for model in KIT_MODELS] + [args.rams / f"{ram}.v" for ram in RAMS] + [netlist]
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    command = shlex.split(args.simulator) + ["-f", str(file_list), f"+chains={args.chains}", f"+seed={args.seed}"]
    log = args.work / "scan_sim.log"
    (args.work / "scan_sim.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as output:
            ran = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan simulation: FAIL, time-out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"scan simulation: FAIL, {error}")
        return 1

    # The fakerams warn at every access with an unknown address, which every shift starts with.
    lines = log.read_text().splitlines()
    ram_warnings = sum(line.startswith("warning: ce_in=1") for line in lines)
    lines = [line for line in lines if not line.startswith("warning: ce_in=1")]
    for line in lines:
        if line.startswith(("SCAN", "control", "capture")) or "checked" in line:
            print(line)
    print(f"{ram_warnings} fakeram warnings of an unknown address or write enable")
    errors = [line for line in lines if re.match(r"(ERROR|%Error|Error)|.*: error:", line)]
    for line in errors[:5]:
        print(f"scan simulation: {line}")
    verdict = [line for line in lines if line.startswith("SCAN")]
    passed = ran.returncode == 0 and not errors and verdict == ["SCAN PASS"]
    print(f"scan simulation: {'pass' if passed else f'FAIL (exit {ran.returncode})'}, log {log}")
    return 0 if passed and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
