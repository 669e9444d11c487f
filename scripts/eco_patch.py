#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a revision's netlist."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "GCLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlybuf)\w*_\d+$")


class Net:
    def __init__(self, name, escaped):
        self.name = name
        self.escaped = escaped

    def odb(self):
        if self.escaped:
            return self.name.replace("[", "\\[").replace("]", "\\]")
        return self.name


class Netlist:
    """A flat netlist of library cells, as synthesis and the router write it."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.escaped = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.read(path)

    def split_name(self, token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip(), True
        return token, False

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for kind, ranges, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name, _ = self.split_name(name)
                bits = [name]
                if ranges:
                    high, low = map(int, ranges[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell_type, name, pins in (match.groups() for match in instance.finditer(body)):
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            name, escaped = self.split_name(name)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins):
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [part for part in re.split(r",", value[1:-1])]
                    parts = [self.net_token(part) for part in parts]
                    width = len(parts)
                    for index, net in enumerate(parts):
                        connections[f"{pin}[{width - 1 - index}]"] = net
                else:
                    connections[pin] = self.net_token(value)
            self.cells[name] = (cell_type, connections)
            self.escaped[name] = escaped
            outputs = self.library.outputs(cell_type)
            for pin, net in connections.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in outputs or (cell_type not in self.library.cells and self.library.macro_output(cell_type, base)):
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, value in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            raise SystemExit(f"eco_patch: assign statements are not handled ({name})")

    def net_token(self, token):
        token = token.strip()
        if token in ("1'b0", "1'h0"):
            return "const:0"
        if token in ("1'b1", "1'h1"):
            return "const:1"
        name, escaped = self.split_name(token)
        if name and escaped:
            self.escaped[("net", name)] = True
        return name or None

    def net_odb(self, name):
        if self.escaped.get(("net", name)):
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def cell_odb(self, name):
        if self.escaped.get(name):
            return name.replace("[", "\\[").replace("]", "\\]")
        return name


class Library:
    """Functions of the library's cells, read from Liberty."""

    def __init__(self, paths, macros):
        self.cells = {}
        self.sequential = set()
        self.macros = macros
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            end = text.find('\n    cell (', start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            self.cells[name] = pins
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                self.sequential.add(name)

    def outputs(self, cell):
        return {pin for pin, (direction, _) in self.cells.get(cell, {}).items() if direction == "output"}

    def macro_output(self, cell, pin):
        return pin in self.macros.get(cell, ())

    def expression(self, cell, pin):
        function = self.cells[cell][pin][1]
        if function is None:
            return None
        return compile(liberty_to_python(function), f"{cell}.{pin}", "eval")


def liberty_to_python(function):
    """A Liberty function as a Python expression on words, fully bracketed."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()^&*|+]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            result = f"(MASK^{atom()})"
        elif token == "(":
            result = f"({either()})"
            take()
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def exclusive():
        result = atom()
        while peek() == "^":
            take()
            result = f"({result}^{atom()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = f"({result}|{both()})"
        return result

    return either()


def anchor_bits(seed, name):
    generator = random.Random(f"{seed}:{name}")
    word = 0
    for block in range(16):
        bits = WIDTH // 16
        value = generator.getrandbits(bits)
        for _ in range(block % 4):
            value &= generator.getrandbits(bits)
        if block % 8 >= 4:
            value ^= (1 << bits) - 1
        word |= value << (block * bits)
    return word


source_simulators = {}


def source_signature(netlist, seed, net):
    """The signature of a net of the revision's own netlist, which gives the words of a cut."""
    key = (id(netlist), seed)
    if key not in source_simulators:
        source_simulators[key] = Simulator(netlist, seed)
    return source_simulators[key].signature(net)


class Simulator:
    """Signatures of every net, from random words on registers, macros and ports."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.value = {"const:0": 0, "const:1": MASK}
        self.compiled = {}
        for net, (name, inverted) in getattr(netlist, "cut_words", {}).items():
            self.value[net] = source_signature(netlist.cut_source, seed, name) ^ (MASK if inverted else 0)

    def anchor(self, driver):
        if driver[0] == "port":
            return anchor_bits(self.seed, "port:" + driver[1])
        return anchor_bits(self.seed, f"cell:{driver[1]}:{driver[2]}")

    def signature(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if len(stack) > 200000:
                raise RuntimeError(f"a loop of logic through {current}")
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.value[current] = anchor_bits(self.seed, "open:" + current)
                stack.pop()
                continue
            if driver[0] == "port":
                self.value[current] = self.anchor(driver)
                stack.pop()
                continue
            _, name, pin = driver
            cell_type, connections = self.netlist.cells[name]
            library = self.netlist.library
            if cell_type not in library.cells or cell_type in library.sequential:
                self.value[current] = self.anchor(driver)
                stack.pop()
                continue
            missing = [net for input_pin, net in connections.items()
                       if input_pin not in library.outputs(cell_type) and net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (cell_type, pin)
            if key not in self.compiled:
                self.compiled[key] = library.expression(cell_type, pin)
            values = {input_pin: self.value[net] for input_pin, net in connections.items()
                      if input_pin not in library.outputs(cell_type)}
            for input_pin, (direction, _) in library.cells[cell_type].items():
                if direction == "input" and input_pin not in values:
                    values[input_pin] = 0
            self.value[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value[net]


def read_cuts(path):
    """Pairs of a layout net of the base and the revision's net that takes its place,
    and nets of the revision given anew as a gate on such nets."""
    pairs = []
    rewrites = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) == 2:
            pairs.append((line[0], line[1]))
        elif len(line) > 3 and line[1] == "=" and all("=" in item for item in line[3:]):
            rewrites.append((line[0], line[2], dict(item.split("=", 1) for item in line[3:])))
        else:
            sys.exit(f"eco_patch: {path}:{number}: expected a layout net and a revision net, "
                     "or a revision net = CELL PIN=NET ..")
    return pairs, rewrites


def rewrite_netlist(netlist, rewrites):
    """A copy of a netlist in which each rewritten net is driven by the given gate.

    The old logic of the net is left to drive a net of its own, which
    nothing reads. The gate must give the same function, which the check
    of the patch against the revision's own netlist tests.
    """
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.cells = dict(netlist.cells)
    copy.driver = dict(netlist.driver)
    copy.loads = defaultdict(list, {net: list(items) for net, items in netlist.loads.items()})
    library = netlist.library
    for index, (net, cell_type, pins) in enumerate(rewrites):
        if not is_gate_output(copy, net):
            sys.exit(f"eco_patch: the rewritten net {net} is no gate output")
        outputs = sorted(library.outputs(cell_type))
        inputs = {pin for pin, (direction, _) in library.cells.get(cell_type, {}).items() if direction == "input"}
        if len(outputs) != 1 or set(pins) != inputs:
            sys.exit(f"eco_patch: {cell_type} for {net} needs one output and the inputs {sorted(inputs)}")
        for pin, source in pins.items():
            if source not in copy.driver:
                sys.exit(f"eco_patch: {source} of the rewrite of {net} is not in the revision")
        _, name, pin = copy.driver[net]
        cell_type_old, connections = copy.cells[name]
        connections = dict(connections)
        connections[pin] = net + "$replaced"
        copy.cells[name] = (cell_type_old, connections)
        copy.driver[net + "$replaced"] = ("cell", name, pin)
        gate = f"eco_rewrite_{index}"
        copy.cells[gate] = (cell_type, dict(pins, **{outputs[0]: net}))
        copy.driver[net] = ("cell", gate, outputs[0])
        for pin, source in pins.items():
            copy.loads[source].append((gate, pin))
    return copy


def cut_roots(netlist, nets, seed):
    """For each net, the nets that carry its function or its complement, each from logic of its own.

    Buffers and inverters behind such a net are left out, since they follow
    it. Every net is confirmed on a second draw.
    """
    first = Simulator(netlist, seed)
    second = Simulator(netlist, seed + 1)
    index = defaultdict(list)
    for other in list(netlist.driver):
        if is_gate_output(netlist, other):
            index[first.signature(other)].append(other)
    found = {}
    for net in nets:
        if not is_gate_output(netlist, net) and not is_register_output(netlist, net):
            sys.exit(f"eco_patch: the cut {net} is no gate or register output")
        value = first.signature(net)
        check = second.signature(net)
        if value in (0, MASK):
            sys.exit(f"eco_patch: the cut {net} is constant on random words")
        group = {other: False for other in index[value] if second.signature(other) == check}
        group[net] = False
        group.update({other: True for other in index[value ^ MASK] if second.signature(other) == check ^ MASK})
        claims = [(net, other, inverted) for other, inverted in group.items() if other != net]
        held = prove_copies(netlist, claims)
        for claim in sorted(set(claims) - set(held)):
            print(f"eco_patch: {claim[1]} agrees with the cut {net} on random words but is no copy", flush=True)
            del group[claim[1]]
        roots = {}
        for other, inverted in group.items():
            cell_type, connections = netlist.cells[netlist.driver[other][1]]
            inputs = [item for pin, item in connections.items() if pin not in netlist.library.outputs(cell_type)]
            if not any(item in group for item in inputs):
                roots[other] = inverted
        found[net] = roots
        found[net, "group"] = group
    return found


def logic_cone(netlist, nets):
    """The gates in the fan-in of nets, back to registers, macros, ports and constants."""
    library = netlist.library
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] != "cell":
            continue
        cell_type, connections = netlist.cells[driver[1]]
        if cell_type not in library.cells or cell_type in library.sequential:
            continue
        gates.add(driver[1])
        stack.extend(item for pin, item in connections.items() if pin not in library.outputs(cell_type))
    return gates


def prove_copies(netlist, claims):
    """The claims (net, other, inverted) that hold for every value of registers, macros and ports.

    Random words only show that two nets agree where the draws reached.
    Repair made nets that agree with a flag on every draw but differ in
    states that the draws rarely reach, such as one with almost every grant
    register set, so each claim is proved with the SAT solver of Yosys.
    """
    if not claims:
        return []
    library = netlist.library
    wires = {}

    def wire(net):
        if net == "const:0":
            return "1'b0"
        if net == "const:1":
            return "1'b1"
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    gates = logic_cone(netlist, {item for claim in claims for item in claim[:2]})
    body = []
    driven = set()
    for name in sorted(gates):
        cell_type, connections = netlist.cells[name]
        for pin in sorted(library.outputs(cell_type)):
            if pin not in connections or library.cells[cell_type][pin][1] is None:
                continue
            expression = liberty_to_python(library.cells[cell_type][pin][1]).replace("(MASK^", "(~")
            expression = re.sub(r"v\['(\w+)'\]", lambda match: wire(connections.get(match.group(1), "const:0")),
                                expression).replace("MASK", "1'b1")
            body.append(f"  assign {wire(connections[pin])} = {expression};")
            driven.add(connections[pin])
    for index, (net, other, inverted) in enumerate(claims):
        complement = " ^ 1'b1" if inverted else ""
        body.append(f"  assign d{index} = {wire(net)} ^ {wire(other)}{complement};")
    inputs = sorted(wires[net] for net in wires if net not in driven)
    ports = inputs + [f"d{index}" for index in range(len(claims))]
    text = [f"module cone({', '.join(ports)});"]
    text += [f"  input {item};" for item in inputs]
    text += [f"  output d{index};" for index in range(len(claims))]
    text += [f"  wire {wires[net]};" for net in sorted(driven)]
    text += body + ["endmodule", ""]
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "cone.v")
        open(source, "w").write("\n".join(text))
        commands = [f"read_verilog {source}", "hierarchy -top cone"]
        for index in range(len(claims)):
            commands += [f"log claim {index}", f"sat -prove d{index} 0"]
        result = subprocess.run(["yosys", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode:
            sys.exit("eco_patch: Yosys could not prove the copies of the cuts:\n" + result.stderr[-2000:])
    held = []
    current = None
    for line in (result.stdout + result.stderr).splitlines():
        match = re.match(r"claim (\d+)$", line.strip())
        if match:
            current = int(match.group(1))
        elif current is not None and "SAT proof finished" in line:
            if "SUCCESS" in line:
                held.append(claims[current])
            current = None
    return held


def anchor_key(netlist, net):
    """The name of the free input that a net stands for in a proof across both netlists, or None for a gate output."""
    if net in ("const:0", "const:1"):
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return "port:" + driver[1]
    cell_type = netlist.cells[driver[1]][0]
    if cell_type in netlist.library.cells and cell_type not in netlist.library.sequential:
        return None
    return f"cell:{driver[1]}:{driver[2]}"


def prove_matches(layout, revision, claims, budget=1800):
    """The claims (layout net, revision net, inverted) that hold for every value of registers, macros and ports.

    Both netlists' cones read the same free inputs where their registers,
    macros and ports pair by name, so a claim holds only if the layout net
    computes the revision net's function from them in every state, reachable
    or not. A layout net that agrees with a revision net on every random
    draw can still differ in states that the draws rarely reach: such a
    net, read by the patch, failed equivalence at partition 1's fill flag.
    """
    if not claims:
        return set()
    library = layout.library
    wires = {}
    body = []

    def wire(side, netlist, net):
        key = anchor_key(netlist, net)
        if key == "const:0":
            return "1'b0"
        if key == "const:1":
            return "1'b1"
        name = key if key is not None else f"{side}:{net}"
        if name not in wires:
            wires[name] = f"w{len(wires)}"
        return wires[name]

    driven = set()
    for side, netlist, nets in (("l", layout, {claim[0] for claim in claims}),
                                ("r", revision, {claim[1] for claim in claims})):
        if side == "r" and hasattr(netlist, "cut_words"):
            sys.exit("eco_patch: the proof of matches takes the revision's own netlist, without cuts")
        for name in sorted(logic_cone(netlist, nets)):
            cell_type, connections = netlist.cells[name]
            for pin in sorted(library.outputs(cell_type)):
                if pin not in connections or library.cells[cell_type][pin][1] is None:
                    continue
                expression = liberty_to_python(library.cells[cell_type][pin][1]).replace("(MASK^", "(~")
                expression = re.sub(r"v\['(\w+)'\]",
                                    lambda match: wire(side, netlist, connections.get(match.group(1), "const:0")),
                                    expression).replace("MASK", "1'b1")
                output = wire(side, netlist, connections[pin])
                body.append(f"  assign {output} = {expression};")
                driven.add(output)
    ordered = sorted(claims)
    for index, (layout_net, revision_net, inverted) in enumerate(ordered):
        complement = " ^ 1'b1" if inverted else ""
        body.append(f"  assign d{index} = {wire('l', layout, layout_net)} ^ {wire('r', revision, revision_net)}{complement};")
    inputs = sorted(name for name in wires.values() if name not in driven)
    ports = inputs + [f"d{index}" for index in range(len(ordered))]
    text = [f"module cone({', '.join(ports)});"]
    text += [f"  input {item};" for item in inputs]
    text += [f"  output d{index};" for index in range(len(ordered))]
    text += [f"  wire {name};" for name in sorted(driven)]
    text += body + ["endmodule", ""]
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "cone.v")
        script = os.path.join(folder, "prove.ys")
        open(source, "w").write("\n".join(text))
        commands = [f"read_verilog {source}", "hierarchy -top cone", "opt_clean"]
        for index in range(len(ordered)):
            commands += [f"log claim {index}", f"sat -prove d{index} 0"]
        open(script, "w").write("\n".join(commands) + "\n")
        try:
            result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True, timeout=budget)
        except subprocess.TimeoutExpired:
            sys.exit(f"eco_patch: the proof of {len(ordered)} matches did not end within {budget} s")
    if result.returncode:
        sys.exit("eco_patch: Yosys could not prove the matches:\n" + result.stderr[-2000:])
    held = set()
    current = None
    answered = 0
    for line in (result.stdout + result.stderr).splitlines():
        match = re.match(r"claim (\d+)$", line.strip())
        if match:
            current = int(match.group(1))
        elif current is not None and "SAT proof finished" in line:
            answered += 1
            if "SUCCESS" in line:
                held.add(ordered[current])
            current = None
    if answered != len(ordered):
        sys.exit(f"eco_patch: Yosys answered {answered} of {len(ordered)} proofs of matches")
    return held


def cut_netlist(netlist, roots, source, flags=None):
    """A copy of a netlist whose loads of each root read the word of its cut instead.

    roots maps each root net to the revision's net of its cut and whether it
    carries the complement. The word of a cut is the function of that net
    in the revision's own netlist (source), so the logic behind a cut sees
    only the values that the revision gives it, as in the patched layout.
    The roots keep their drivers, so their own function stays available for
    reuse. A load that computes the flag of another cut (flags maps each net
    of a cut's function to the cut) keeps the old value, since the revision
    still builds on the old flags.
    """
    flags = flags or {}
    cut = Netlist.__new__(Netlist)
    cut.__dict__.update(netlist.__dict__)
    cut.cut_source = source
    cut.cells = dict(netlist.cells)
    cut.loads = defaultdict(list, {net: list(items) for net, items in netlist.loads.items()})
    cut.cut_words = {}
    cut.moved = {}
    for net, (name, inverted) in roots.items():
        pseudo = ("cut:~" if inverted else "cut:") + name
        cut.cut_words[pseudo] = (name, inverted)
        for cell, pin in netlist.loads.get(net, []):
            cell_type, connections = cut.cells[cell]
            # The scan chain shifts the register itself
            if cell_type in netlist.library.sequential and pin in SCAN_PINS:
                continue
            outputs = [item for out, item in connections.items() if out in netlist.library.outputs(cell_type)]
            if any(flags.get(item, name) != name for item in outputs):
                continue
            connections = dict(connections)
            connections[pin] = pseudo
            cut.cells[cell] = (cell_type, connections)
            cut.loads[pseudo].append((cell, pin))
            cut.loads[net] = [item for item in cut.loads[net] if item != (cell, pin)]
            cut.moved[(cell, pin)] = (net, pseudo)
    return cut


def pair_registers(layout, revision):
    """Give the revision's registers the layout's names where only the kind's ending differs.

    A module that the revision's synthesis keeps whole takes its reset
    with the other polarity, so its registers end in $_DFF_PN1_ where the
    base's end in $_DFF_PP1_, for the same bits.
    """
    library = layout.library
    stems = defaultdict(list)
    for name, (cell_type, _) in layout.cells.items():
        if cell_type in library.sequential:
            stems[name.split("$", 1)[0]].append(name)
    renamed = {}
    for name, (cell_type, _) in list(revision.cells.items()):
        if cell_type not in library.sequential or name in layout.cells:
            continue
        twins = [twin for twin in stems.get(name.split("$", 1)[0], []) if twin not in revision.cells]
        if len(twins) == 1:
            renamed[name] = twins[0]
    for name, twin in renamed.items():
        revision.cells[twin] = revision.cells.pop(name)
        revision.escaped[twin] = revision.escaped.pop(name, False)
    for net, driver in revision.driver.items():
        if driver[0] == "cell" and driver[1] in renamed:
            revision.driver[net] = ("cell", renamed[driver[1]], driver[2])
    for net, items in revision.loads.items():
        revision.loads[net] = [(renamed.get(cell, cell), pin) for cell, pin in items]
    return len(renamed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-outputs", nargs="*", default=[], help="CELL:PIN for macro output buses")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs that the layout alone drives, such as scan_out*")
    parser.add_argument("--whole", action="store_true",
                        help="copy the revision's logic whole, back to registers, macros and ports")
    parser.add_argument("--cuts", help="pairs of a layout net and the revision net that takes its place")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch, as Tcl for flow/eco_layout.tcl")
    arguments = parser.parse_args()

    macros = defaultdict(set)
    for item in arguments.macro_outputs:
        cell, pin = item.split(":")
        macros[cell].add(pin)
    library = Library(arguments.liberty, macros)

    # Read both netlists
    print("eco_patch: reading", arguments.layout, flush=True)
    layout = Netlist(arguments.layout, library)
    print("eco_patch: reading", arguments.revision, flush=True)
    revision = Netlist(arguments.revision, library)
    print(f"eco_patch: {len(layout.cells)} cells in the layout, {len(revision.cells)} in the revision", flush=True)
    renamed = pair_registers(layout, revision)
    if renamed:
        print(f"eco_patch: {renamed} registers of the revision pair with the layout's by name without the kind", flush=True)

    # Cut both netlists at the paired nets. The loads of a cut read the
    # revision's value of it in both simulations, so the logic behind the
    # cuts matches where the base layout computes the same from them, and in
    # the patch the loads of each layout net of a cut move to the revision's
    # net.
    plain_layout = layout
    plain_revision = revision
    scan_kept = []
    if arguments.cuts:
        pairs, rewrites = read_cuts(arguments.cuts)
        pairs = [(resolve_pin(layout, layout_net), revision_net) for layout_net, revision_net in pairs]
        revision = rewrite_netlist(revision, rewrites)
        print(f"eco_patch: {len(pairs)} cuts, {len(rewrites)} revision nets given anew", flush=True)
        layout_found = cut_roots(layout, [net.lstrip("~") for net, _ in pairs], arguments.seed)
        for net, _ in pairs:
            if net.startswith("~"):
                layout_found[net] = {root: not inverted for root, inverted in layout_found[net[1:]].items()}
        revision_found = cut_roots(revision, [net for _, net in pairs], arguments.seed)
        layout_roots = {}
        revision_roots = {}
        for layout_net, revision_net in pairs:
            for roots, found, net in ((layout_roots, layout_found, layout_net),
                                      (revision_roots, revision_found, revision_net)):
                for root, inverted in found[net].items():
                    if root in roots and roots[root] != (revision_net, inverted):
                        sys.exit(f"eco_patch: {root} carries both {roots[root][0]} and {revision_net}")
                    roots[root] = (revision_net, inverted)
            layout_count = len(layout_found[layout_net])
            complements = sum(layout_found[layout_net].values())
            loads = sum(len(layout.loads.get(root, [])) for root in layout_found[layout_net])
            print(f"eco_patch: cut {revision_net}: {layout_count} layout nets ({complements} complements, "
                  f"{loads} loads), {len(revision_found[revision_net])} revision nets", flush=True)
        layout_flags = {}
        revision_flags = {}
        for layout_net, revision_net in pairs:
            layout_flags.update(dict.fromkeys(layout_found[layout_net.lstrip("~"), "group"], revision_net))
            revision_flags.update(dict.fromkeys(revision_found[revision_net, "group"], revision_net))
        layout = cut_netlist(layout, layout_roots, plain_revision, layout_flags)
        revision = cut_netlist(revision, revision_roots, plain_revision, revision_flags)
        # A scan chain that runs through a copy of a cut register, a buffer
        # behind it, would shift the revision's net once the copy's input
        # moves: its scan input takes the register's own output instead.
        for layout_net, _ in pairs:
            root = layout_net.lstrip("~")
            if not is_register_output(plain_layout, root):
                continue
            for member, inverted in layout_found[root, "group"].items():
                if member == root:
                    continue
                for cell, pin in plain_layout.loads.get(member, []):
                    if plain_layout.cells[cell][0] in library.sequential and pin in SCAN_PINS:
                        if inverted:
                            sys.exit(f"eco_patch: the scan input {cell}/{pin} reads the complement of the cut {root}")
                        scan_kept.append((cell, pin, root))
        if scan_kept:
            print(f"eco_patch: {len(scan_kept)} scan inputs behind copies of cut registers take the register's output",
                  flush=True)
    old = Simulator(layout, arguments.seed)
    new = Simulator(revision, arguments.seed)

    # Index the layout's nets by signature
    print("eco_patch: simulating the layout", flush=True)
    by_signature = defaultdict(list)
    for net in list(layout.driver):
        driver = layout.driver[net]
        if driver[0] == "cell" and layout.cells[driver[1]][0] not in library.cells:
            continue
        value = old.signature(net)
        if value in (0, MASK):
            continue
        by_signature[value].append(net)
    print(f"eco_patch: {len(by_signature)} signatures among {len(layout.driver)} driven nets", flush=True)

    # Find the points whose function changed: register, clock gate and macro inputs, and outputs
    points = []
    new_registers = []
    for name, (cell_type, connections) in sorted(revision.cells.items()):
        sequential = cell_type in library.sequential
        if not sequential and cell_type in library.cells:
            continue
        if name not in layout.cells:
            if not sequential:
                sys.exit(f"eco_patch: macro {name} is not in the layout")
            new_registers.append(name)
            continue
        layout_type, layout_connections = layout.cells[name]
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in CLOCK_PINS:
                continue
            if base in library.outputs(cell_type) or library.macro_output(cell_type, base):
                continue
            layout_net = layout_connections.get(pin)
            if layout_net is None or old.signature(layout_net) != new.signature(net):
                points.append((name, pin, net))
    for port in revision.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip_ports):
            continue
        if old.signature(port) != new.signature(port):
            points.append((None, port, port))
    print(f"eco_patch: {len(points)} changed inputs, {len(new_registers)} new registers", flush=True)
    if os.environ.get("ECO_PATCH_DEBUG"):
        groups = defaultdict(int)
        for name, pin, _ in points:
            groups[(re.sub(r"\[\d+\]", "[]", name.split("$")[0]) if name else "port", pin)] += 1
        for (name, pin), count in sorted(groups.items()):
            print(f"debug: changed {name}/{pin}: {count}")

    # The cuts hold only if the logic behind them, which the patch keeps,
    # computes what the revision computes from the cut words
    moved = getattr(layout, "moved", {})
    if arguments.cuts:
        behind = set()
        stack = []
        for cell, _ in moved:
            cell_type, connections = layout.cells[cell]
            stack.extend(net for pin, net in connections.items() if pin in library.outputs(cell_type))
        while stack:
            net = stack.pop()
            if net in behind:
                continue
            behind.add(net)
            for load, _ in layout.loads.get(net, []):
                load_type, connections = layout.cells[load]
                if load_type in library.cells and load_type not in library.sequential:
                    stack.extend(item for pin, item in connections.items() if pin in library.outputs(load_type))
        broken = sorted(f"{name}/{pin}" if name else pin for name, pin, _ in points
                        if (layout.cells[name][1].get(pin) if name else pin) in behind)
        if broken:
            sys.exit(f"eco_patch: the cuts do not hold: behind them the layout differs from the revision at "
                     f"{len(broken)} inputs, " + ", ".join(broken[:8]))
        print(f"eco_patch: the cuts hold: no changed input lies among the {len(behind)} nets behind them", flush=True)

    # Move the loads of the layout's cut nets to the revision's nets
    if moved:
        changing = {(name, pin) for name, pin, _ in points}
        points.extend((cell, pin, pseudo) for (cell, pin), (_, pseudo) in sorted(moved.items())
                      if (cell, pin) not in changing)
        print(f"eco_patch: {len(moved)} loads of cut nets move", flush=True)

    # Build the patch, then check it by simulation, and build it again
    # without any gate reuse that the check found wrong
    blacklist = {cell for cell, _ in moved}
    distrust = set()
    if arguments.whole:
        distrust = {net for net in revision.driver if is_gate_output(revision, net)}
    refused = set()
    for attempt in range(1, 9):
        patch = build_patch(arguments, library, layout, revision, old, new, by_signature, points, new_registers,
                            blacklist, distrust, frozenset(refused))
        # Prove every layout net that the patch reads for a revision net
        held = prove_matches(plain_layout, plain_revision, patch["claims"])
        failed = patch["claims"] - held
        print(f"eco_patch: attempt {attempt}: {len(held)} of {len(patch['claims'])} matched nets proved", flush=True)
        if failed:
            for layout_net, revision_net, inverted in sorted(failed)[:10]:
                print(f"eco_patch: {layout_net} agrees with {'the complement of ' if inverted else ''}{revision_net} "
                      "on random words but not in every state", flush=True)
            refused |= failed
            continue
        wrong = check_patch(arguments, library, plain_layout, plain_revision, patch)
        print(f"eco_patch: attempt {attempt}: {len(patch['cells'])} new gates, {len(patch['reused'])} gates reused, "
              f"{len(wrong)} register inputs wrong in the check", flush=True)
        if not wrong:
            break
        # Build the wrong inputs again as whole copies of the revision's
        # logic, back to registers, macros and ports
        blamed, _ = blame(layout, patch, wrong)
        doubted = set()
        for item in wrong:
            name, pin = item.rsplit("/", 1) if "/" in item else (None, item)
            doubted |= revision_cone(revision, revision.cells[name][1][pin] if name else item)
        print("eco_patch: wrong at " + ", ".join(sorted(wrong)[:5]) + f"; {len(blamed)} reused gates dropped and "
              f"{len(doubted - distrust)} nets of the revision copied whole", flush=True)
        if not blamed and not doubted - distrust:
            sys.exit("eco_patch: the patched layout differs from the revision: " + ", ".join(sorted(wrong)[:10]))
        blacklist |= blamed
        distrust |= doubted
    else:
        sys.exit("eco_patch: no patch passed the check")
    patch["changes"].extend((cell, pin, ("old", [root])) for cell, pin, root in scan_kept)
    write_patch(arguments, layout, new_registers, patch)


def revision_cone(netlist, net):
    """The gate outputs in the fan-in of a net, back to registers, macros and ports."""
    cone = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current.startswith("cut:"):
            stack.append(current[4:].lstrip("~"))
            continue
        if current in cone or not is_gate_output(netlist, current):
            continue
        cone.add(current)
        cell_type, connections = netlist.cells[netlist.driver[current][1]]
        stack.extend(other for pin, other in connections.items() if pin not in netlist.library.outputs(cell_type))
    return cone


def anchor_twin(layout, driver):
    """The layout's net of a register, macro or port of the revision."""
    if driver[0] == "port":
        return driver[1] if driver[1] in layout.driver else None
    cell = layout.cells.get(driver[1])
    if cell is None:
        return None
    return cell[1].get(driver[2])


def is_register_output(netlist, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] != "cell":
        return False
    return netlist.cells[driver[1]][0] in netlist.library.sequential


def resolve_pin(netlist, token):
    """The net of a token that names a cell's pin as CELL/PIN, or the token itself."""
    complement = "~" if token.startswith("~") else ""
    name = token.lstrip("~")
    if "/" in name:
        cell, pin = name.rsplit("/", 1)
        if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
            sys.exit(f"eco_patch: no pin {name} in the netlist")
        name = netlist.cells[cell][1][pin]
    return complement + name


def is_gate_output(netlist, net):
    driver = netlist.driver.get(net)
    if not driver or driver[0] != "cell":
        return False
    cell_type = netlist.cells[driver[1]][0]
    return cell_type in netlist.library.cells and cell_type not in netlist.library.sequential


def base_kind(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def build_patch(arguments, library, layout, revision, old, new, by_signature, points, new_registers, blacklist, distrust,
                refused=frozenset()):
    """Realize each changed input from the layout's nets, its gates with new inputs, or copies of the revision's.

    Each layout net taken for a revision net is a claim, which the caller
    proves (prove_matches); refused holds the claims that failed.
    """
    claims = set()
    cells = []
    nets = []
    reused = {}
    realized = {}
    changing = {(name, pin) for name, pin, _ in points if name is not None}
    used = set()
    tainted = set()
    # The layout's nets of the cuts keep their old function for the new logic
    cut_nets = {source for source, _ in getattr(layout, "moved", {}).values()}
    counter = [0]

    def new_name():
        counter[0] += 1
        return f"{arguments.prefix}_{counter[0]}"

    def candidates(value, limit=64):
        found = by_signature.get(value, [])
        roots = [net for net in found if layout.driver[net][0] == "port"
                 or not BUFFERS.search(layout.cells[layout.driver[net][1]][0])]
        ordered = [net for net in roots + [net for net in found if net not in roots] if net not in tainted][:limit]
        used.update(ordered)
        return ordered

    # The nets that a gate's output reaches before registers, macros and ports,
    # or nothing if it reaches an input that keeps its function
    def fanout(gate, limit=3000):
        cone = set()
        stack = [net for pin, net in layout.cells[gate][1].items() if pin in library.outputs(layout.cells[gate][0])]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            if len(cone) > limit or net in layout.outputs or net in cut_nets:
                return None
            for load, load_pin in layout.loads.get(net, []):
                load_type, connections = layout.cells[load]
                if load_type not in library.cells or load_type in library.sequential:
                    if (load, load_pin) not in changing:
                        return None
                    continue
                stack.extend(net for pin, net in connections.items() if pin in library.outputs(load_type))
        return cone

    # A gate of the layout of the same kind, whose output serves only the
    # inputs that change, takes the copy's inputs in place of a new gate.
    # Of such gates among the loads of the copy's inputs, the one with the
    # most inputs in place is taken.
    def reuse(cell_type, inputs):
        fixed = [value[1] for value in inputs.values() if value[0] == "old"]
        if not fixed or len(fixed) == len(inputs):
            return None
        best = None
        for nets_in in fixed:
            for net in nets_in[:8]:
                for load, _ in layout.loads.get(net, []):
                    if load in reused or load in blacklist or load.startswith("spare_"):
                        continue
                    load_type, connections = layout.cells[load]
                    if load_type not in library.cells or base_kind(load_type) != base_kind(cell_type):
                        continue
                    in_place = sum(1 for pin, value in inputs.items()
                                   if value[0] == "old" and connections.get(pin) in value[1])
                    if best is None or in_place > best[0]:
                        best = (in_place, load)
        if best is None:
            return None
        load = best[1]
        load_type, connections = layout.cells[load]
        outputs = [out for out in library.outputs(load_type) if out in connections]
        if len(outputs) != 1:
            return None
        cone = fanout(load)
        if cone is None or cone & used:
            return None
        tainted.update(cone)
        return load, outputs[0]

    # Follow non-inverting buffers of the layout back to the gate they repeat
    def source_gate(net):
        for _ in range(64):
            driver = layout.driver.get(net)
            if not driver or driver[0] != "cell":
                return None
            cell_type, connections = layout.cells[driver[1]]
            if cell_type not in library.cells or cell_type in library.sequential:
                return None
            if not BUFFERS.search(cell_type):
                return driver[1]
            net = connections.get("A")
        return None

    # Take the layout gate at the same place of the cone as the revision's
    # gate, if it is of the same kind and serves only inputs that change
    hints = {}
    plans = {}

    def plan(current, cell_type):
        hinted = hints.get(current)
        if hinted is None:
            return None
        gate = source_gate(hinted)
        if gate is None or gate in reused or gate in blacklist or gate.startswith("spare_") or gate in planned:
            return None
        gate_type, connections = layout.cells[gate]
        if base_kind(gate_type) != base_kind(cell_type):
            return None
        outputs = [out for out in library.outputs(gate_type) if out in connections]
        if len(outputs) != 1:
            return None
        cone = fanout(gate)
        if cone is None or cone & used:
            return None
        tainted.update(cone)
        planned.add(gate)
        return gate, outputs[0]

    planned = set()

    # The cones of the cuts in the revision are built from layout nets ahead
    # of the cuts alone, since a net behind a cut takes its new value from
    # the patch and would close a loop
    behind = set()
    stack = list(getattr(layout, "cut_words", {}))
    while stack:
        current = stack.pop()
        for load, _ in layout.loads.get(current, []):
            load_type, connections = layout.cells[load]
            if load_type not in library.cells or load_type in library.sequential:
                continue
            for pin, output in connections.items():
                if pin in library.outputs(load_type) and output not in behind:
                    behind.add(output)
                    stack.append(output)
    ahead = set()
    for name, _ in getattr(revision, "cut_words", {}).values():
        ahead |= revision_cone(revision, name)
    apart = distrust | ahead

    # A net that looked equal on the first words must be equal on a second draw
    old_check = Simulator(layout, arguments.seed + 1)
    new_check = Simulator(revision, arguments.seed + 1)

    def confirm(layout_net, revision_net, inverted):
        if (layout_net, revision_net, inverted) in refused:
            return False
        expected = new_check.signature(revision_net) ^ (MASK if inverted else 0)
        if old_check.signature(layout_net) != expected:
            return False
        claims.add((layout_net, revision_net, inverted))
        return True

    def realize(net, hint=None, limit=64):
        if hint is not None and net not in hints:
            hints[net] = hint
        work = [net]
        while work:
            current = work[-1]
            if current in realized:
                work.pop()
                continue
            if current.startswith("const:"):
                realized[current] = ("const", current[6:])
                work.pop()
                continue
            # A cut takes the revision's net, or one inverter of it
            if current.startswith("cut:"):
                base = current[4:].lstrip("~")
                if current in hints and base not in hints:
                    hints[base] = hints[current]
                if base not in realized:
                    work.append(base)
                    continue
                if current[4] != "~":
                    realized[current] = realized[base]
                else:
                    name = new_name()
                    near = source_gate(hints[base]) if base in hints else None
                    cells.append((name, "sky130_fd_sc_hd__inv_2", {"A": realized[base]}, "Y", near))
                    nets.append(name + "_net")
                    realized[current] = ("new", name + "_net")
                work.pop()
                continue
            value = new.signature(current)
            driver = revision.driver.get(current)
            if driver and driver[0] == "cell" and driver[1] in new_registers:
                realized[current] = ("new", f"{arguments.prefix}_q_{new_registers.index(driver[1])}")
                work.pop()
                continue
            if driver and driver[0] == "cell" and revision.cells[driver[1]][0] == "sky130_fd_sc_hd__conb_1":
                realized[current] = ("const", "1" if driver[2] == "HI" else "0")
                work.pop()
                continue
            # Registers, macros and ports pair by name, never by words alone
            if driver and (driver[0] == "port" or not is_gate_output(revision, current)):
                twin = anchor_twin(layout, driver)
                if twin is None:
                    sys.exit(f"eco_patch: {current} of the revision has no twin in the layout")
                realized[current] = ("old", [twin] + [item for item in candidates(value, limit if current == net else 64)
                                                      if item != twin and confirm(item, current, False)
                                                      and source_gate(item) is None])
                work.pop()
                continue
            if current not in plans:
                found = candidates(value, limit if current == net else 64) if value not in (0, MASK) else []
                if current in ahead:
                    found = [item for item in found if item not in behind]
                found = [item for item in found if confirm(item, current, False)] if current not in distrust else []
                if found:
                    realized[current] = ("old", found)
                    work.pop()
                    continue
                inverse = candidates(value ^ MASK) if value not in (0, MASK) else []
                if current in ahead:
                    inverse = [item for item in inverse if item not in behind]
                inverse = [item for item in inverse if confirm(item, current, True)] if current not in distrust else []
                if inverse:
                    name = new_name()
                    cells.append((name, "sky130_fd_sc_hd__inv_2", {"A": ("old", inverse)}, "Y", None))
                    nets.append(name + "_net")
                    realized[current] = ("new", name + "_net")
                    work.pop()
                    continue
                if driver is None or driver[0] != "cell":
                    sys.exit(f"eco_patch: net {current} of the revision has no cell to copy")
                cell_type = revision.cells[driver[1]][0]
                if cell_type in library.sequential:
                    sys.exit(f"eco_patch: register output {current} has no twin in the layout")
                plans[current] = plan(current, cell_type) if current not in apart else None
                if plans[current]:
                    gate_connections = layout.cells[plans[current][0]][1]
                    for pin, input_net in revision.cells[driver[1]][1].items():
                        if pin in gate_connections and pin not in library.outputs(cell_type) and input_net not in hints:
                            hints[input_net] = gate_connections[pin]
            _, cell_name, out_pin = driver
            cell_type, connections = revision.cells[cell_name]
            inputs = {pin: input_net for pin, input_net in connections.items()
                      if pin not in library.outputs(cell_type)}
            waiting = [input_net for input_net in inputs.values() if input_net not in realized]
            if waiting:
                work.extend(waiting)
                continue
            values = {pin: realized[input_net] for pin, input_net in inputs.items()}
            found = plans[current] or (reuse(cell_type, values) if current not in apart else None)
            if found:
                gate, gate_out = found
                gate_connections = layout.cells[gate][1]
                reused[gate] = {pin: value for pin, value in values.items()
                                if value[0] != "old" or gate_connections.get(pin) not in value[1]}
                realized[current] = ("old", [gate_connections[gate_out]])
                work.pop()
                continue
            name = new_name()
            near = source_gate(hints[current]) if current in hints else None
            cells.append((name, cell_type, values, out_pin, near))
            if os.environ.get("ECO_PATCH_DEBUG"):
                print(f"debug: {name} {cell_type} for {current}")
            nets.append(name + "_net")
            realized[current] = ("new", name + "_net")
            work.pop()
        return realized[net]

    changes = []
    moved = getattr(layout, "moved", {})
    for name, pin, net in points:
        hint = layout.cells[name][1].get(pin) if name is not None else None
        if (name, pin) in moved:
            hint = moved[(name, pin)][0]
        if os.environ.get("ECO_PATCH_DEBUG"):
            print(f"debug: {name}/{pin} from gate {len(cells) + 1}")
        changes.append((name, pin, realize(net, hint)))
    registers = []
    for index, name in enumerate(new_registers):
        cell_type, connections = revision.cells[name]
        inputs = {pin: realize(net, limit=2000) for pin, net in connections.items()
                  if pin not in CLOCK_PINS and pin not in library.outputs(cell_type)}
        registers.append((name, cell_type, inputs, f"{arguments.prefix}_q_{index}"))
    matched = defaultdict(set)
    for revision_net, value in realized.items():
        if value[0] == "old":
            for layout_net in value[1]:
                matched[layout_net].add(revision_net)
    return {"cells": cells, "nets": nets, "reused": reused, "changes": changes, "registers": registers,
            "matched": matched, "realized": realized, "claims": claims}


def patched_netlist(layout, patch):
    """The layout's netlist with the patch applied, for the check."""
    library = layout.library
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.cells = dict(layout.cells)
    patched.driver = dict(layout.driver)
    patched.outputs = layout.outputs

    def first(value):
        kind, data = value
        if kind == "old":
            return data[0]
        if kind == "const":
            return "const:" + data
        return data

    def connect(name, pin, value):
        cell_type, connections = patched.cells[name]
        connections = dict(connections)
        connections[pin] = first(value)
        patched.cells[name] = (cell_type, connections)

    for name, cell_type, inputs, out_pin, _ in patch["cells"]:
        connections = {pin: first(value) for pin, value in inputs.items()}
        connections[out_pin] = name + "_net"
        patched.cells[name] = (cell_type, connections)
        patched.driver[name + "_net"] = ("cell", name, out_pin)
    for name, cell_type, inputs, q_net in patch["registers"]:
        connections = {pin: first(value) for pin, value in inputs.items()}
        connections["Q"] = q_net
        patched.cells[name] = (cell_type, connections)
        patched.driver[q_net] = ("cell", name, "Q")
    for gate, pins in patch["reused"].items():
        for pin, value in pins.items():
            connect(gate, pin, value)
    for name, pin, value in patch["changes"]:
        if name is None:
            patched.driver[pin] = ("alias", first(value))
        else:
            connect(name, pin, value)
    return patched


def check_patch(arguments, library, layout, revision, patch):
    """Names of the register, macro and output inputs where the patched layout and the revision differ.

    The check draws other words than the patch was built on, so that a net
    that only looked equal there shows up as a difference.
    """
    patched = patched_netlist(layout, patch)
    simulator = Simulator(patched, arguments.seed + 2)
    new = Simulator(revision, arguments.seed + 2)
    for net, driver in list(patched.driver.items()):
        if driver[0] == "alias":
            simulator.value[net] = simulator.signature(driver[1])
    wrong = set()
    for name, (cell_type, connections) in revision.cells.items():
        if cell_type in library.cells and cell_type not in library.sequential:
            continue
        _, patched_connections = patched.cells[name]
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in CLOCK_PINS or base in library.outputs(cell_type) or library.macro_output(cell_type, base):
                continue
            if simulator.signature(patched_connections[pin]) != new.signature(net):
                wrong.add(f"{name}/{pin}")
    for port in revision.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip_ports):
            continue
        if simulator.signature(port) != new.signature(port):
            wrong.add(port)
    patch["patched"] = patched
    if os.environ.get("ECO_PATCH_DEBUG"):
        back = {}
        for revision_net, value in patch["realized"].items():
            if value[0] == "new":
                back[value[1]] = revision_net
            elif value[0] == "old":
                back.setdefault(value[1][0], revision_net)
        for item in sorted(wrong):
            name, pin = item.rsplit("/", 1)
            stack = [patched.cells[name][1][pin]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in back:
                    continue
                seen.add(net)
                if simulator.signature(net) == new.signature(back[net]):
                    continue
                driver = patched.driver.get(net)
                print("debug:", item, "differs at", net, "for", back[net], "driver", driver,
                      patched.cells[driver[1]] if driver and driver[0] == "cell" else "")
                if driver and driver[0] == "cell":
                    stack.extend(patched.cells[driver[1]][1].values())
    return wrong


def blame(layout, patch, wrong):
    """Reused gates in the fan-in of the wrong inputs."""
    patched = patch["patched"]
    reused = set(patch["reused"])
    blamed = set()
    doubted = set()
    for item in wrong:
        if "/" not in item:
            continue
        name, pin = item.rsplit("/", 1)
        stack = [patched.cells[name][1][pin]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            doubted |= patch["matched"].get(net, set())
            driver = patched.driver.get(net)
            if not driver or driver[0] != "cell":
                continue
            cell = driver[1]
            cell_type, connections = patched.cells[cell]
            if cell_type not in layout.library.cells or cell_type in layout.library.sequential:
                continue
            if cell in reused:
                blamed.add(cell)
            stack.extend(net for pin_name, net in connections.items()
                         if pin_name not in layout.library.outputs(cell_type))
    return blamed, doubted


def write_patch(arguments, layout, new_registers, patch):
    def word(value):
        kind, data = value
        if kind == "old":
            return "{old {" + " ".join("{" + layout.net_odb(item) + "}" for item in data) + "}}"
        return "{" + kind + " {" + data + "}}"

    with open(arguments.out, "w") as out:
        out.write(f"# Patch of {arguments.layout} towards {arguments.revision}, written by scripts/eco_patch.py\n")
        for name in patch["nets"]:
            out.write(f"eco_net {{{name}}}\n")
        for index in range(len(new_registers)):
            out.write(f"eco_net {{{arguments.prefix}_q_{index}}}\n")
        for name, cell_type, inputs, out_pin, near in patch["cells"]:
            pins = " ".join(f"{pin} {word(value)}" for pin, value in sorted(inputs.items()))
            near = "{" + layout.cell_odb(near) + "}" if near else "{}"
            out.write(f"eco_cell {{{name}}} {cell_type} {out_pin} {{{name}_net}} {{{pins}}} {near}\n")
        for name, cell_type, inputs, q_net in patch["registers"]:
            pins = " ".join(f"{pin} {word(value)}" for pin, value in sorted(inputs.items()))
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            out.write(f"eco_register {{{escaped}}} {cell_type} {{{q_net}}} {{{pins}}}\n")
        for gate, pins in sorted(patch["reused"].items()):
            for pin, value in sorted(pins.items()):
                out.write(f"eco_change {{{layout.cell_odb(gate)}}} {pin} {word(value)}\n")
        for name, pin, value in patch["changes"]:
            if name is None:
                out.write(f"eco_output {{{layout.net_odb(pin)}}} {word(value)}\n")
            else:
                out.write(f"eco_change {{{layout.cell_odb(name)}}} {pin} {word(value)}\n")
    kinds = defaultdict(int)
    for _, cell_type, _, _, _ in patch["cells"]:
        kinds[cell_type.split("__")[-1]] += 1
    print(f"eco_patch: {len(patch['cells'])} new gates, {len(patch['registers'])} new registers, "
          f"{len(patch['reused'])} gates with new inputs, {len(patch['changes'])} register and output inputs moved", flush=True)
    print("eco_patch: new gates " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())), flush=True)
    print(f"eco_patch: patch in {arguments.out}")


if __name__ == "__main__":
    main()
