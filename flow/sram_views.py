#!/usr/bin/env python3
"""Run-time SRAM views for the layout flow"""

import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty_without_pin_slew(text):
    # Drop the 0.04 ns max_transition of the address and mask pins. No cell of the
    # library drives that, so repair stops on it. The SDC's max transition holds instead.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    return "".join(kept), len(lines) - len(kept)


def lef_with_gate_area(text):
    # Give every input pin a gate area, so that the router's antenna repair sees
    # the nets into the macro. The kit's LEF has no antenna values.
    text = re.sub(r"^VERSION 5\.\d+ ;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    out = []
    added = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION INPUT\s*;", line):
            out.append(ANTENNA)
            added += 1
    return "".join(out), added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A",
                                                      "libs.ref", "sky130_sram_macros"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for macro in MACROS:
        lib_in = os.path.join(args.kit, "lib", f"{macro}_TT_1p8V_25C.lib")
        lef_in = os.path.join(args.kit, "lef", f"{macro}.lef")
        with open(lib_in) as handle:
            lib_text, dropped = liberty_without_pin_slew(handle.read())
        with open(lef_in) as handle:
            lef_text, added = lef_with_gate_area(handle.read())
        if dropped == 0 or added == 0:
            sys.exit(f"sram_views: {macro}: nothing changed (limits {dropped}, gate areas {added})")
        with open(os.path.join(args.out, f"{macro}_TT_1p8V_25C.lib"), "w") as handle:
            handle.write(lib_text)

        # Write a second copy under its own library name for the fast corner.
        # The timer skips a library whose name it has read before, which would
        # leave the fast corner without the macros.
        fast_text = re.sub(r"^library \((\w+)\)", r"library (\1_fast)", lib_text, count=1, flags=re.M)
        with open(os.path.join(args.out, f"{macro}_TT_1p8V_25C_fast.lib"), "w") as handle:
            handle.write(fast_text)
        with open(os.path.join(args.out, f"{macro}.lef"), "w") as handle:
            handle.write(lef_text)
        print(f"sram_views: {macro}: {dropped} pin slew limits dropped, {added} input pins given a gate area")


if __name__ == "__main__":
    main()
