#!/usr/bin/env python3
"""Netlist with one scan chain broken"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist, taking one flop off its chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, loads, _ = scan_chains.read_netlist(args.netlist)
    flops, _, fault = scan_chains.trace(args.chain, cells, loads)
    if fault or not flops:
        print(f"break_chain: chain {args.chain} is already broken ({fault})")
        return 1
    victim = flops[len(flops) // 2]

    # Tie the scan enable of the middle flop low, so that it captures its
    # functional input in shift mode while the SCD wiring still looks whole.
    text = open(args.netlist).read()
    name = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim) + r"\s"
    statement = re.compile(r"^\s*sky130_\w+\s+" + name + r"\s*\(.*?\)\s*;", re.S | re.M)
    match = statement.search(text)
    if match is None:
        print(f"break_chain: no instance {victim}")
        return 1
    broken = re.sub(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(1'b0)", match.group(0), count=1)
    with open(args.out, "w") as out:
        out.write(text[:match.start()] + broken + text[match.end():])
    print(f"break_chain: chain {args.chain} flop {len(flops) // 2} of {len(flops)} ({victim}) has SCE tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
