#!/usr/bin/env python3
"""Verdict of the CI flow on its last stage"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib


def read_pending(path):
    keys = []
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    return keys


def own_row(path, key):
    # The project's own checks stand under a bare key, without a colon.
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0] == key and ":" not in key:
                    return line.strip()
    return None


def listed(keys, top, check, item):
    full = f"{top}:{check}:{item}"
    for key in keys:
        parts = key.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(f"{top}:{check}", key):
            return key
        if len(parts) >= 3 and fnmatch.fnmatchcase(full, key):
            return key
    return None


def read_figures(build):
    path = os.path.join(build, "reports", "checks.txt")
    if not os.path.exists(path):
        sys.exit("flow_checks: no checks.txt, so the stage checks did not run")
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            figures[name] = value
    return figures


def unread_inputs(config):
    # Inputs that the sign-off configuration allows to be unread drive
    # nothing, so the timer lists them as unconstrained endpoints.
    if not os.path.exists(config):
        return set()
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    names = set()
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def unconstrained_endpoints(build, allowed):
    path = os.path.join(build, "reports", "checks_unconstrained.rpt")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        names = [line.strip() for line in handle if line.startswith("  ")]
    patterns = [re.sub(r"([\[\]])", r"[\1]", pattern) for pattern in allowed]
    return [name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def unmatched_constraints(build):
    found = []
    for path in sorted(glob.glob(os.path.join(build, "logs", "*.log"))):
        with open(path, errors="replace") as handle:
            for line in handle:
                if re.search(r"STA-\d+\].*(not found|matches nothing|no match)", line):
                    found.append(f"{os.path.basename(path)}: {line.strip()}")
    return sorted(set(found))


def drc_rules(build):
    path = os.path.join(build, "reports", "checks_drc.rpt")
    if not os.path.exists(path):
        return None
    rules = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
            if match:
                rules[match.group(1)] = rules.get(match.group(1), 0) + 1
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--top", default="mmu")
    parser.add_argument("--listed", metavar="KEY")
    parser.add_argument("--build")
    args = parser.parse_args()

    if args.listed:
        row = own_row(args.pending, args.listed)
        print(f"flow_checks: {args.listed} {'is pending: ' + row if row else 'is not in ' + args.pending}")
        sys.exit(0 if row else 1)
    if not args.build:
        sys.exit("flow_checks: --build is needed")

    keys = read_pending(args.pending)
    figures = read_figures(args.build)
    stage = figures.get("stage", "?")
    print(f"flow_checks: judging stage {stage}, {len(keys)} pending keys")
    faults = []

    allowed = unread_inputs(os.path.join("signoff", f"{args.top}.toml"))
    unconstrained = unconstrained_endpoints(args.build, allowed)
    if unconstrained is None:
        faults.append("no report of unconstrained endpoints")
    elif unconstrained:
        faults.append(f"{len(unconstrained)} unconstrained endpoints, such as {' '.join(unconstrained[:5])}")
    print(f"flow_checks: {len(allowed)} unread inputs allowed by the sign-off configuration")

    for line in unmatched_constraints(args.build):
        faults.append(f"constraint matches nothing: {line}")

    for name, text in [("illegal_macros", "illegal macros"), ("unconnected_supplies", "unconnected supply pins")]:
        if name not in figures:
            faults.append(f"no figure {name}")
        elif int(figures[name]):
            faults.append(f"{figures[name]} {text}")

    routed = stage.startswith(("5_2", "5_3", "5_4", "5_5", "5_6", "6_"))
    if routed:
        if int(figures.get("unrouted_nets", 1)):
            faults.append(f"{figures.get('unrouted_nets', 'unknown')} unrouted nets")
        rules = drc_rules(args.build)
        if rules is None:
            faults.append("no router DRC report")
        else:
            for rule, count in sorted(rules.items()):
                key = listed(keys, args.top, "routing", f"rules/{rule}")
                note = f" (pending: {key})" if key else ""
                print(f"flow_checks: router DRC {rule}: {count}{note}")
                if not key:
                    faults.append(f"{count} router DRC violations of {rule}")
    else:
        print(f"flow_checks: stage {stage} is not routed, so wiring and router DRC are not judged")

    # The stage's slack is the flow's own timing, so a miss of it may stand
    # under the sign-off item or under a row of the project's own
    for figure, item, own in [("setup_slack_ns", "setup/func/ss_100C_1v60", "flow_setup"),
                              ("hold_slack_ns", "hold/func/ff_n40C_1v95", "flow_hold")]:
        if figure not in figures:
            faults.append(f"no figure {figure}")
            continue
        slack = float(figures[figure])
        key = (listed(keys, args.top, "slack", item) or (own if own_row(args.pending, own) else None)) if slack < 0 else None
        note = f" (pending: {key})" if key else ""
        print(f"flow_checks: {figure} {slack:+.3f}{note}")
        if slack < 0 and not key:
            faults.append(f"negative slack {slack:+.3f} ns ({item}) not in pending")

    for fault in faults:
        print(f"flow_checks: FAIL {fault}")
    print(f"flow_checks: {'FAIL' if faults else 'PASS'} at stage {stage}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
