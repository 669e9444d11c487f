#!/usr/bin/env python3
"""Design description of an ECO revision, from the base design.json."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base design.json")
    parser.add_argument("--rtl", required=True, help="folder of the revision's patched RTL")
    parser.add_argument("--defines", nargs="*", default=[], help="bench defines of the revision")
    parser.add_argument("--runs", nargs="*", default=[], help="the revision's own runs, as NAME:PLUSARGS")
    parser.add_argument("--replaces", nargs="*", default=[], help="base runs, by test name, that the revision's own take the place of")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.base).read_text())
    rtl = pathlib.Path(arguments.rtl)

    # point every RTL file at the patched copy
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] != "rtl":
            sys.exit(f"design: {name} is not under rtl/")
        copy = rtl.joinpath(*path.parts[1:])
        if not copy.exists():
            sys.exit(f"design: {copy} is missing; apply the patches first")
        files.append(str(copy))
    design["files"] = files

    # add the revision's defines and runs to the bench
    bench = design["bench"]
    bench["defines"] = sorted(set(bench.get("defines", [])) | set(arguments.defines))
    bench["inc"] = sorted(set(bench.get("inc", [])) | {"tb"})
    for name in arguments.replaces:
        kept = [plusargs for plusargs in bench["plusargs"] if f"+test={name} " not in plusargs + " "]
        if len(kept) != len(bench["plusargs"]) - 1:
            sys.exit(f"design: no single base run of test {name} to replace")
        bench["plusargs"] = kept
    for run in arguments.runs:
        plusargs = run.split(":", 1)[1].replace("+", " +").strip()
        bench["plusargs"].append(plusargs)
    if len(bench["plusargs"]) > 12:
        sys.exit(f"design: {len(bench['plusargs'])} bench runs, more than the sign-off command takes")

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design: {out} with {len(files)} RTL files and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
