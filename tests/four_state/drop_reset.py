#!/usr/bin/env python3
"""Netlist with one output flop's reset removed"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__df[rs]tp)_(\d+)(\s+(?:\\\S+|\S+)\s*\()(.*?)\)\s*;", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, removing the reset of the flop that drives an output")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output driven straight from a flop with reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    driver = re.compile(r"\.Q\(\s*" + re.escape(args.port) + r"\s*\)")
    for match in INSTANCE.finditer(text):
        if not driver.search(match.group(5)):
            continue

        # Swap in the flop without reset and drop its reset pin
        pins = re.sub(r"\s*\.(RESET_B|SET_B)\([^()]*\)\s*,?", "", match.group(5))
        pins = re.sub(r",\s*$", "", pins.rstrip())
        replacement = f"{match.group(1)}sky130_fd_sc_hd__dfxtp_{match.group(3)}{match.group(4)}{pins});"
        print(f"drop_reset: {match.group(2)}_{match.group(3)} driving {args.port} becomes a flop without reset")
        with open(args.out, "w") as out:
            out.write(text[:match.start()] + replacement + text[match.end():])
        return 0

    print(f"drop_reset: no flop with reset drives {args.port}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
