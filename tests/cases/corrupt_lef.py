#!/usr/bin/env python3
"""Broken copies of a LEF abstract"""

import argparse
import re
import sys


def move_pin(text, pin, distance):
    # Shift every rectangle of the pin along x
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if block is None:
        sys.exit(f"corrupt_lef: no pin {pin}")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + distance:.3f} {y0} {x1 + distance:.3f} {y1} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def drop_pin(text, pin):
    changed, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"corrupt_lef: no pin {pin}")
    return changed


def drop_obstruction(text, layer):
    # Take the layer's shapes out of the OBS block
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if obs is None:
        sys.exit("corrupt_lef: no obstructions")
    kept, count = re.subn(rf"^    LAYER {re.escape(layer)} ;\n(?:^\s+(?:RECT|POLYGON)[^\n]*\n)*", "", obs.group(0), flags=re.M)
    if count != 1:
        sys.exit(f"corrupt_lef: no obstruction on {layer}")
    return text[:obs.start()] + kept + text[obs.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "UM"))
    parser.add_argument("--drop-pin")
    parser.add_argument("--drop-obstruction", metavar="LAYER")
    args = parser.parse_args()
    with open(args.lef) as handle:
        text = handle.read()
    if args.move_pin:
        text = move_pin(text, args.move_pin[0], float(args.move_pin[1]))
    if args.drop_pin:
        text = drop_pin(text, args.drop_pin)
    if args.drop_obstruction:
        text = drop_obstruction(text, args.drop_obstruction)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"corrupt_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
