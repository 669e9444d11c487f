#!/usr/bin/env python3
"""Netlist copy without some output ports, for the equivalence check"""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep each removed port as a wire, so its drivers stay connected
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        sys.stdout.write(strip(handle.read(), args.top, args.ports))
    print(f"strip_ports: {' '.join(args.ports)} removed from {args.top}", file=sys.stderr)


if __name__ == "__main__":
    main()
