#!/usr/bin/env python3
"""GDS of the final layout, merged with the cell and SRAM layouts"""

import argparse
import os
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# Smallest hole that the kit's rules allow in each routing metal, in um2
# (m1.7, m2.7, m3.7, m4.7)
HOLE_AREAS = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", default=os.path.join(FLOW_HOME, "platforms", "sky130hd", "sky130hd.lyt"))
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # LEF paths are given whole, since the technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in the DEF")

    # Empty the cells drawn from LEF, then fill them from the kit's GDS
    emptied = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            emptied += 1
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Fail on a placed cell that no GDS drew
    missing = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and not cell.name.startswith("VIA"):
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # Copy the top's pin shapes to drawing metal
    # The DEF pins land on the pin datatype only, and wires of a parent could
    # otherwise stop short of them.
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

    # Fill holes in the routing metals below the kit's smallest area
    # The router can close a ring of one net's wire round a small hole, for
    # example with a patch beside a via, and its own check does not measure
    # hole area. A hole that holds no shape of its layer lies inside metal of
    # one net, so filling it leaves the connectivity as it is.
    filled = 0
    for number, area in HOLE_AREAS.items():
        metal = db.Region()
        for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
            layer = layout.find_layer(number, datatype)
            if layer is not None:
                metal += db.Region(top.begin_shapes_rec(layer))
        metal.merge()
        limit = int(round(area / layout.dbu / layout.dbu))
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for hole in metal.holes().with_area(0, limit, False).each():
            if (metal & db.Region(hole)).area() > 0:
                print(f"gds: a hole in layer {number} at {hole.bbox()} holds other metal and is left open")
                continue
            top.shapes(drawing_layer).insert(hole)
            filled += 1
            box = hole.bbox()
            print(f"gds: filled a hole of {hole.area() * layout.dbu * layout.dbu:.3f} um2 in layer {number} "
                  f"at ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")

    # Keep only the top's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: {emptied} cells taken from GDS, {copied} pin shapes copied to drawing, {filled} holes filled, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
