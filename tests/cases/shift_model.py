#!/usr/bin/env python3
"""A timing model with one kind of arc shifted"""

import argparse
import re
import sys

# Tables of each kind of arc, by its timing types
ARCS = {
    "clock_to_output": (("rising_edge", "falling_edge"), ("cell_rise", "cell_fall")),
    "setup": (("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint")),
    "hold": (("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint")),
}


def timing_groups(text):
    # Yield the start and end of each timing() group
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break


def shift_values(group, tables, delta):
    def shift_table(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + delta:.6g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    pattern = rf"((?:{'|'.join(tables)})\s*\([^)]*\)\s*\{{\s*values\s*\()(.*?)(\)\s*;)"
    return re.subn(pattern, shift_table, group, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--arc", choices=sorted(ARCS), required=True)
    parser.add_argument("--by", type=float, required=True, help="ns added to every value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    types, tables = ARCS[args.arc]
    with open(args.lib) as handle:
        text = handle.read()

    # Rebuild the file with the chosen tables shifted
    pieces = []
    last = 0
    shifted = 0
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if kind and kind.group(1) in types:
            group, count = shift_values(group, tables, args.by)
            shifted += count
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    if shifted == 0:
        sys.exit(f"shift_model: no {args.arc} tables in {args.lib}")
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"shift_model: {shifted} {args.arc} tables moved by {args.by} ns in {args.out}")


if __name__ == "__main__":
    main()
