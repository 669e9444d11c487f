#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
import time

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|tap|fill|decap|diode)_\d+$")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    kept = []
    last = 0
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if PHYSICAL_ONLY.search(master):
            kept.append(text[last:match.start()])
            last = match.end()
            continue
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = net_name(pin.group(2))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    kept.append(text[last:])

    # Treat a plain assign as a wire from its right side to its left
    for match in ASSIGN.finditer(text):
        loads.setdefault(net_name(match.group(2)), []).append((None, net_name(match.group(1))))
    return cells, loads, "".join(kept)


def successors(net, cells, loads, inverted=False, depth=0):
    """Scan inputs and scan ports reached from a net through buffers and inverters"""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for name, pin in loads.get(net, []):
        if name is None:
            found += successors(pin, cells, loads, inverted, depth + 1)
            continue
        master, pins = cells[name]
        if pin == "SCD":
            found.append(("flop", name, inverted))
        elif pin == "A" and BUFFER.search(master) and depth < 64:
            output = pins.get("X", pins.get("Y"))
            if output is not None:
                flip = bool(INVERTING.search(master))
                found += successors(output, cells, loads, inverted ^ flip, depth + 1)
    return found


def flop_output(pins):
    return pins.get("Q", pins.get("Q_N")), "Q" not in pins and "Q_N" in pins


def trace(index, cells, loads):
    """Follow one chain from scan_in[index]; return its flops, inversion and faults"""
    net = f"scan_in[{index}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        reached = successors(net, cells, loads)
        flop_steps = [step for step in reached if step[0] == "flop"]
        port_steps = [step for step in reached if step[0] == "port"]
        if port_steps and not flop_steps:
            if port_steps[0][1] != f"scan_out[{index}]" or len(port_steps) > 1:
                return flops, inverted, f"ends at {', '.join(step[1] for step in port_steps)}"
            return flops, inverted ^ port_steps[0][2], None
        if len(flop_steps) != 1 or port_steps:
            where = flops[-1] if flops else net
            return flops, inverted, f"{len(flop_steps)} scan inputs and {len(port_steps)} scan outputs after {where}"
        name = flop_steps[0][1]
        if name in seen:
            return flops, inverted, f"loops back to {name}"
        seen.add(name)
        flops.append(name)
        output, from_complement = flop_output(cells[name][1])
        inverted ^= flop_steps[0][2] ^ from_complement
        if output is None:
            return flops, inverted, f"{name} has no output"
        net = output


def main():
    parser = argparse.ArgumentParser(description="Trace the stitched scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=48)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--order", help="flop order of every chain")
    parser.add_argument("--sim-netlist", help="copy of the netlist without physical-only cells")
    args = parser.parse_args()

    start = time.time()
    print(f"scan: reading {args.netlist}", flush=True)
    cells, loads, stripped = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins and "SCE" in pins}
    print(f"scan: {len(cells)} cells, {len(scan_flops)} scan flops ({time.time() - start:.1f} s)", flush=True)

    faults = 0
    owner = {}
    table = []
    order = []
    for index in range(args.chains):
        flops, inverted, fault = trace(index, cells, loads)
        shared = [name for name in flops if name in owner]
        for name in flops:
            owner.setdefault(name, index)
        if shared and not fault:
            fault = f"shares {shared[0]} with chain {owner[shared[0]]}"
        status = "traced" if fault is None else f"BROKEN, {fault}"
        print(f"scan: chain {index:2d} length {len(flops):4d} inversion {int(inverted)} {status}", flush=True)
        if fault:
            faults += 1
        table.append(f"{index} {len(flops)} {int(inverted)}")
        order += [f"{index} {position} {name}" for position, name in enumerate(flops)]

    missing = scan_flops - set(owner)
    if missing:
        print(f"scan: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        faults += 1
    lengths = [int(line.split()[1]) for line in table]
    print(f"scan: {sum(lengths)} flops on {args.chains} chains, longest {max(lengths)}, shortest {min(lengths)}")

    with open(args.table, "w") as out:
        out.write("\n".join(table) + "\n")
    if args.order:
        with open(args.order, "w") as out:
            out.write("\n".join(order) + "\n")
    if args.sim_netlist:
        with open(args.sim_netlist, "w") as out:
            out.write(stripped)

    if faults:
        print(f"scan: FAIL, {faults} faults in the chain structure")
        return 1
    print(f"scan: chain structure traced ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
