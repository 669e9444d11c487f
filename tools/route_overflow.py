#!/usr/bin/env python3
"""Global-route overflow figures from the router's log"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_overflow.py LOG")
    with open(sys.argv[1], errors="replace") as handle:
        log = handle.read()

    # Take the last summary, which follows the repair and the rerouting
    summaries = re.findall(r"GRT-9012\] (\d+)% of the die .*?up to (\d+)% .*?and (\d+) gcell edges short", log)
    if summaries:
        share, worst, short = summaries[-1]
    elif log.rfind("GRT-0115") > log.rfind("GRT-9010"):
        # A later route that ends within capacity (GRT-9010) clears the
        # congestion of an earlier one, as the clock balance's routes do
        sys.exit("route_overflow: the router reports congestion without its summary")
    else:
        share, worst, short = 0, 0, 0
    print(f"overflow_pct {share}")
    print(f"worst_gcell_pct {worst}")
    print(f"short_edges {short}")


if __name__ == "__main__":
    main()
