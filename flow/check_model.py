#!/usr/bin/env python3
"""Timing model against flat timing of the block"""

import argparse
import os
import re
import sys

SAMPLE = 40


def read_pins(path):
    # List each pin of the model's cell with its direction and arc types
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current = pins.setdefault(match.group(1), {"direction": None, "arcs": set()})
                continue
            if current is None:
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                current["direction"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                current["arcs"].add(match.group(1))
    if not pins:
        sys.exit(f"check_model: no pins in {path}")
    return pins


def spread(names, count):
    # Take names at even steps through the sorted list
    names = sorted(names)
    if len(names) <= count:
        return names
    return [names[int(index * len(names) / count)] for index in range(count)]


def wrapper(pins, cell):
    # Instantiate the model's cell in a parent with the same ports
    buses = {}
    for name, pin in pins.items():
        match = re.match(r"^(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {cell}_model ({', '.join(sorted(buses))});"]
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  {cell} u_model (\n    {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def statements(path):
    with open(path) as handle:
        return re.sub(r"\\\n\s*", " ", handle.read()).splitlines()


def prepare(args):
    pins = read_pins(args.lib)
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and
              any(arc.startswith("setup") for arc in pin["arcs"])]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output" and
               any(arc.endswith("edge") for arc in pin["arcs"])]
    os.makedirs(args.out, exist_ok=True)

    # Sample the ports with setup and hold checks, and those with clock-to-output arcs
    sample = [f"{name} input" for name in spread(inputs, args.sample)]
    sample += [f"{name} output" for name in spread(outputs, args.sample)]
    with open(os.path.join(args.out, "sample.txt"), "w") as handle:
        handle.write("\n".join(sample) + "\n")
    with open(os.path.join(args.out, "wrapper.v"), "w") as handle:
        handle.write(wrapper(pins, args.cell))

    # Count the port budgets from the clock pins in both sessions
    # The model knows no inner reference pin. Its own session keeps the
    # derates of every cell, which reach the model's delay arcs, and leaves out
    # all that names an inner object, the SRAMs' own derates among them.
    flat = []
    model = []
    for line in statements(args.sdc):
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        flat.append(line)
        if re.search(r"get_(pins|cells|lib_cells|nets)", line):
            continue
        model.append(line)
    with open(os.path.join(args.out, "flat.sdc"), "w") as handle:
        handle.write("\n".join(flat) + "\n")
    with open(os.path.join(args.out, "model.sdc"), "w") as handle:
        handle.write("\n".join(model) + "\n")
    print(f"check_model: {len(inputs)} inputs with setup and hold checks, {len(outputs)} outputs with "
          f"clock-to-output arcs; sampled {len(sample)} ports")
    return 0


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, kind, check, slack = line.split()
            slacks[(port, kind, check)] = None if slack == "none" else float(slack)
    return slacks


def compare(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    faults = []
    worst = (0.0, None)
    compared = 0
    lines = [f"{'port':28} {'check':14} {'flat ns':>9} {'model ns':>9} {'diff ps':>8}"]
    for key in sorted(flat):
        port, kind, check = key
        flat_slack = flat[key]
        model_slack = model.get(key)
        label = f"{kind} {check}"
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            faults.append(f"{port} {label}: timed only in the {'model' if flat_slack is None else 'flat session'}")
            continue
        difference = model_slack - flat_slack
        compared += 1
        lines.append(f"{port:28} {label:14} {flat_slack:9.4f} {model_slack:9.4f} {difference * 1000:8.2f}")
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {label}")
        if abs(difference) > args.tolerance:
            faults.append(f"{port} {label}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")
    missing = set(model) - set(flat)
    for key in sorted(missing):
        faults.append(f"{key[0]} {key[1]} {key[2]}: timed only in the model session")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Judge
    for fault in faults[:10]:
        print(f"check_model: {args.corner}: FAIL {fault}")
    verdict = "FAIL" if faults or compared == 0 else "pass"
    print(f"check_model: {args.corner}: {compared} arcs compared, largest difference {worst[0] * 1000:+.2f} ps "
          f"({worst[1]}), tolerance {args.tolerance * 1000:.0f} ps, {len(faults)} over: {verdict}")
    return 0 if verdict == "pass" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--lib", required=True)
    first.add_argument("--sdc", required=True)
    first.add_argument("--cell", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--sample", type=int, default=SAMPLE)
    second = commands.add_parser("compare")
    second.add_argument("--flat", required=True)
    second.add_argument("--model", required=True)
    second.add_argument("--tolerance", type=float, required=True)
    second.add_argument("--corner", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
