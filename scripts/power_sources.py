#!/usr/bin/env python3
"""Power feed points for the IR-drop check"""

import argparse
import re
import sys


def die_from_def(path):
    """Return the die width and height in um from a DEF's DIEAREA."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def strap_centres(height, pitch, offset, width, first):
    """Return the centre lines of one net's straps that fit in the die."""
    # The offset places the centre line of the first VDD strap. VSS straps
    # lie half a pitch above, as the grid generator lays a pair of nets in
    # each pitch.
    centres = []
    centre = offset + first
    while centre + width / 2 <= height:
        centres.append(centre)
        centre += pitch
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--def", dest="def_file", help="read the die size from this DEF")
    size.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--pitch", type=float, default=180.0)
    parser.add_argument("--offset", type=float, default=90.0)
    parser.add_argument("--width", type=float, default=3.2)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--output", default="signoff/mmu.power.toml")
    args = parser.parse_args()

    if args.def_file:
        die_width, die_height = die_from_def(args.def_file)
        origin = f"the die of {args.def_file}"
    else:
        die_width, die_height = args.die
        origin = "the die size given"
    print(f"power_sources: die {die_width:.3f} x {die_height:.3f} um")

    # Feed each strap at its west and east ends, half a strap width inside the die
    west = args.width / 2
    east = die_width - args.width / 2
    lines = [
        "# Power feed points",
        f"# Written by scripts/power_sources.py from {origin} ({die_width:.3f} x {die_height:.3f} um),",
        f"# for met5 straps {args.width} um wide at a pitch of {args.pitch} um from {args.offset} um.",
        "# Run the script again after the outline changes, and do not edit by hand.",
        "",
        "[power]",
    ]
    for net, first in ((args.power, 0.0), (args.ground, args.pitch / 2)):
        centres = strap_centres(die_height, args.pitch, args.offset, args.width, first)
        points = []
        for y in centres:
            points.append(f'["met5", {west:.3f}, {y:.3f}]')
            points.append(f'["met5", {east:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"power_sources: {net} {len(centres)} straps, {len(points)} points")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"power_sources: wrote {args.output}")


if __name__ == "__main__":
    main()
