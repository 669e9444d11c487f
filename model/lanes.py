#!/usr/bin/env python3
"""Lane assignment across partitions"""

import argparse
import itertools
import sys
from collections import deque

PARTITIONS = 4
NONE, PORT, FILL = 0, 1, 2


def assign(rule, turn, state):
    """Return the partitions granted and the next turn"""
    order = [(turn + step) % PARTITIONS for step in range(PARTITIONS)]
    able = [p for p in order if state[p] != NONE]
    if not able:
        return set(), turn
    lead, rest = able[0], able[1:]
    if state[lead] != FILL or rule == "plain":
        if not rest:
            return {lead}, (lead + 1) % PARTITIONS
        return {lead, rest[0]}, (rest[0] + 1) % PARTITIONS
    if rule == "released":
        if not rest:
            return {lead}, (lead + 1) % PARTITIONS
        if state[rest[0]] == FILL:
            return {lead}, rest[0]
        return {lead, rest[0]}, (rest[0] + 1) % PARTITIONS
    ports = [p for p in rest if state[p] == PORT]
    fills = [p for p in rest if state[p] == FILL]
    if not ports:
        return {lead}, fills[0] if fills else (lead + 1) % PARTITIONS
    if fills and rest.index(fills[0]) < rest.index(ports[0]):
        return {lead, ports[-1]}, fills[0]
    return {lead, ports[0]}, (ports[0] + 1) % PARTITIONS


# Search every sequence of partition states for the longest run of cycles
# with grants that pass over partition 0. Each cycle, each partition has no
# grant to take, a port as its first candidate, or its fill, and a fill
# granted in a cycle is not eligible in the next. With behind_fill, only
# runs in which partition 0's fill never waited behind another partition's
# granted fill count.
def longest_wait(rule, kinds, behind_fill):
    start = [(turn, frozenset(), 0, False) for turn in range(PARTITIONS)]
    seen = set(start)
    queue = deque(start)
    longest = 0
    while queue:
        turn, last_fills, passes, excused = queue.popleft()
        if not (behind_fill and excused):
            longest = max(longest, passes)
        if passes > 3 * PARTITIONS:
            return None
        for own in kinds:
            for others in itertools.product((NONE, PORT, FILL), repeat=PARTITIONS - 1):
                state = (own,) + others
                if any(state[p] == FILL and p in last_fills for p in range(PARTITIONS)):
                    continue
                granted, next_turn = assign(rule, turn, state)
                fills = [p for p in granted if state[p] == FILL]
                if len(fills) > 1:
                    raise SystemExit(f"lanes: rule {rule} grants two fills in {state}")
                if 0 in granted:
                    continue
                item = (next_turn, frozenset(fills), passes + 1, excused or (own == FILL and bool(fills)))
                if item not in seen:
                    seen.add(item)
                    queue.append(item)
    return longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", choices=("present", "released", "plain"), default="present")
    args = parser.parse_args()

    # bounds of the table Fairness, as cycles passed before the grant
    checks = [
        ("a partition whose first candidate stays a port", (PORT,), False, 1),
        ("a partition whose first candidate stays its fill", (FILL,), False, 3),
        ("a partition whose first candidate changes", (PORT, FILL), False, 3),
        ("a partition never behind another partition's fill", (PORT, FILL), True, 1),
    ]
    failed = 0
    for what, kinds, behind_fill, bound in checks:
        passes = longest_wait(args.rule, kinds, behind_fill)
        shown = "no bound" if passes is None else f"{passes} passed cycles"
        verdict = "pass" if passes is not None and passes <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"lanes: {args.rule}: {what}: {shown}, bound {bound}: {verdict}")
    print(f"lanes: {args.rule}: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
