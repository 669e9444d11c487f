#!/usr/bin/env python3
"""LEF abstract against the GDS"""

import argparse
import re
import sys
import time

import klayout.db as db

# sky130 GDS layers: drawing, pin and label datatypes of each routing layer
ROUTING_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
LABEL = 5
REPORT_LIMIT = 5


def read_lef(path, macro_name):
    # Take the macro's size, pin shapes and obstructions by layer
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", "", handle.read()).replace(";", " ; ").split()
    macro = {"size": None, "pins": {}, "obs": {}}
    position = 0
    in_macro = False
    section = None
    pin = None
    layer = None

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if not in_macro:
            position += 1
            if word == "MACRO" and words[position] == macro_name:
                in_macro = True
                position += 1
            continue
        if word == "END":
            name = words[position + 1] if position + 1 < len(words) else ""
            if name == macro_name:
                return macro
            if section == "pin" and name == pin:
                section = None
                position += 2
            else:
                section = "pin" if section == "port" else None
                position += 1
            continue
        if word in ("PIN", "PORT", "OBS"):
            if word == "PIN":
                pin = words[position + 1]
                macro["pins"][pin] = {}
                position += 2
            else:
                position += 1
            section = word.lower()
            continue
        found = statement()
        if word == "SIZE":
            macro["size"] = (float(found[1]), float(found[3]))
        elif word == "LAYER":
            layer = found[1]
        elif word in ("RECT", "POLYGON") and section in ("port", "obs"):
            numbers = [float(item) for item in found[1:] if re.match(r"^-?[\d.]+$", item)]
            if found[1] == "MASK":
                numbers = numbers[1:]
            points = [db.DPoint(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)]
            if word == "RECT":
                shape = db.DPolygon(db.DBox(points[0], points[1]))
            else:
                shape = db.DPolygon(points)
            if section == "port":
                macro["pins"][pin].setdefault(layer, []).append(shape)
            else:
                macro["obs"].setdefault(layer, []).append(shape)
    sys.exit(f"check_abstract: no macro {macro_name} in {path}")


def region_of(shapes, dbu):
    region = db.Region()
    for shape in shapes:
        region.insert(shape.to_itype(dbu))
    region.merge()
    return region


def describe(region, dbu):
    boxes = [polygon.bbox() for polygon in list(region.each())[:2]]
    return ", ".join(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})-({box.right * dbu:.3f}, {box.top * dbu:.3f})"
                     for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    start = time.time()
    faults = []

    # Read both views
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_abstract: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    macro = read_lef(args.lef, args.top)
    print(f"check_abstract: {len(macro['pins'])} pins and {len(macro['obs'])} obstructed layers in {args.lef}")

    # Compare the outline
    width, height = macro["size"]
    outline = db.DBox(0, 0, width, height).to_itype(dbu)
    boundary = top.bbox()
    if boundary != outline:
        faults.append(f"outline: LEF {width} x {height} um, GDS {boundary.width() * dbu} x {boundary.height() * dbu} um")

    # Collect the GDS labels of the pins
    labels = {}
    for name, number in ROUTING_LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
    gds_names = set(labels)
    lef_names = set(macro["pins"])
    for name in sorted(lef_names - gds_names)[:REPORT_LIMIT]:
        faults.append(f"pin {name}: in the LEF, no label in the GDS")
    for name in sorted(gds_names - lef_names)[:REPORT_LIMIT]:
        faults.append(f"pin {name}: labelled in the GDS, not in the LEF")
    missing = len(lef_names ^ gds_names)
    print(f"check_abstract: {len(lef_names & gds_names)} pin names in both views, {missing} in one only")

    # Compare pin shapes layer by layer
    pin_regions = {}
    for name in ROUTING_LAYERS:
        pin_regions[name] = region_of([shape for pin in macro["pins"].values() for shape in pin.get(name, [])], dbu)
    shape_faults = 0
    for name, number in ROUTING_LAYERS.items():
        index = layout.find_layer(number, PIN)
        gds_pins = db.Region(top.shapes(index)) if index is not None else db.Region()
        gds_pins.merge()
        only_lef = pin_regions[name] - gds_pins
        only_gds = gds_pins - pin_regions[name]
        if not only_lef.is_empty():
            faults.append(f"{name}: {only_lef.count()} LEF pin areas without GDS pin shapes, at {describe(only_lef, dbu)}")
        if not only_gds.is_empty():
            faults.append(f"{name}: {only_gds.count()} GDS pin areas without LEF pin shapes, at {describe(only_gds, dbu)}")
        shape_faults += only_lef.count() + only_gds.count()

    # Find each label inside its own pin in the LEF
    misplaced = []
    for name in sorted(lef_names & gds_names):
        pin = macro["pins"][name]
        for layer, point in labels[name]:
            shapes = region_of(pin.get(layer, []), dbu)
            if not shapes.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count():
                misplaced.append(f"{name} on {layer} at ({point.x * dbu:.3f}, {point.y * dbu:.3f})")
    for place in misplaced[:REPORT_LIMIT]:
        faults.append(f"label {place}: outside the LEF pin of that name")
    print(f"check_abstract: {shape_faults} pin areas in one view only, {len(misplaced)} labels outside their LEF pin")

    # Cover every routed shape by the obstruction of its layer, pins aside
    for name, number in ROUTING_LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        blocked = region_of(macro["obs"].get(name, []), dbu) + pin_regions[name]
        open_area = db.Region(top.bbox_per_layer(index)) - blocked
        uncovered = 0
        example = None
        for box in open_area.each():
            window = db.Region(box.bbox())
            shapes = top.begin_shapes_rec_overlapping(index, box.bbox())
            while not shapes.at_end() and uncovered < 100:
                shape = shapes.shape().polygon
                if shape is not None:
                    outside = db.Region(shape.transformed(shapes.trans())) & window & open_area
                    if not outside.is_empty():
                        uncovered += 1
                        example = example or outside.bbox()
                shapes.next()
        state = "covered" if uncovered == 0 else f"{uncovered}{'+' if uncovered >= 100 else ''} shapes outside"
        print(f"check_abstract: {name}: {len(macro['obs'].get(name, []))} obstruction shapes, GDS shapes {state}")
        if uncovered:
            faults.append(f"{name}: GDS shapes outside the obstruction, such as at "
                          f"({example.left * dbu:.3f}, {example.bottom * dbu:.3f})")

    # Judge
    for fault in faults:
        print(f"check_abstract: FAIL {fault}")
    verdict = "FAIL" if faults else "pass"
    print(f"check_abstract: {len(faults)} faults in {time.time() - start:.0f} s: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
