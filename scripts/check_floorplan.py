#!/usr/bin/env python3
"""Floorplan and scan check of the mmu level"""

import argparse
import fnmatch
import re
import sys
import tomllib

DEF_ORIENTS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    # Read the plain 'set name value' lines of the flow's settings
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].strip()
        settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "regions": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = tuple(numbers[:4])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|REGIONS) \d+ ;", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                layout["components"][name] = (master, int(x), int(y), DEF_ORIENTS.get(orient, orient))
            else:
                name, master = text.split()[1:3]
                layout["components"][name] = (master, None, None, None)
        elif section == "PINS":
            name = text.split()[1]
            use = re.search(r"\+ USE (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            layout["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "layer": layer.group(1) if layer else None,
            }
        elif section == "BLOCKAGES":
            numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            if "PLACEMENT" in text and len(numbers) >= 4:
                layout["blockages"].append((" SOFT" in text or "PARTIAL" in text, tuple(numbers[:4])))
        elif section == "NETS":
            name = text.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
            layout["nets"][name] = (pins, layers)
        elif section == "REGIONS":
            name = text.split()[1]
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            layout["regions"][name] = tuple(numbers[:4])
    return layout


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(component, masters, dbu):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(report, layout, masters, limits, settings, floorplan):
    dbu = layout["dbu"]
    die = layout["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    ratio = width / height
    goal = next((goal for goal in limits.get("goal", []) if goal.get("figure") == "outline_ratio"), None)
    if goal is None:
        report.check("outline ratio", False, "no outline_ratio goal in the limits")
    else:
        report.check("outline ratio", goal["min"] <= ratio <= goal["max"],
                     f"{width:.2f} x {height:.2f} um is {ratio:.4f}:1, goal {goal['min']} to {goal['max']}")

    # Frozen outline
    size = [float(value) for value in settings["die_size"].split()]
    report.check("frozen outline", abs(width - size[0]) < 0.005 and abs(height - size[1]) < 0.005,
                 f"die {width:.2f} x {height:.2f} um, frozen at {size[0]:.2f} x {size[1]:.2f} um")
    goal = next((goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"), None)
    if goal is None:
        report.check("die area", False, "no die_area_um2 goal in the limits")
    else:
        report.check("die area", goal["min"] <= width * height <= goal["max"],
                     f"{width * height:,.0f} um2, goal {goal['min']:,} to {goal['max']:,}")

    # Utilization of the scan netlist before placement, cells and macros over the core
    rows = floorplan["rows"]
    row_height = round(float(settings["row_height"]) * dbu)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    for label, source in (("floorplan", floorplan), ("placed", layout)):
        cells = 0.0
        for master, *_ in source["components"].values():
            kind = masters[master]["class"]
            if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER"):
                continue
            cells += masters[master]["size"][0] * masters[master]["size"][1]
        share = cells / core_area
        count = sum(1 for master, *_ in source["components"].values()
                    if masters[master]["class"].startswith("CORE") and not masters[master]["class"].startswith("CORE WELLTAP"))
        print(f"INFO {label} utilization {100 * share:.2f}% of a {core_area / 1e6:.3f} mm2 core, {count} cells")
    return core


def check_macros(report, layout, masters, settings, core):
    dbu = layout["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    short = round(float(settings["short_row_limit"]) * dbu)
    macros = {name: component for name, component in layout["components"].items()
              if masters[component[0]]["class"].startswith("BLOCK")}
    report.check("macros", len(macros) == 12, f"{len(macros)} macros")
    boxes = {name: component_box(component, masters, dbu) for name, component in macros.items()}

    off_grid = [name for name, box in boxes.items() if box[0] % 5 or box[1] % 5]
    report.check("macro grid", not off_grid, f"{len(off_grid)} macros off the 0.005 um grid {off_grid[:3]}")

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.check("macros in core", not outside, f"{len(outside)} outside {outside[:3]}")

    names = sorted(boxes)
    clashes = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
               if overlaps(boxes[first], boxes[second])]
    report.check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs")

    # Gaps to the core edge are either flush or tall enough for tapped rows
    short_gaps = []
    for name, box in boxes.items():
        for gap in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            if 0 < gap < short + halo:
                short_gaps.append(name)
    report.check("short rows", not short_gaps, f"{len(short_gaps)} macro edges leave less than "
                 f"{settings['short_row_limit']} um to the core edge without being flush")

    # Keep the halo free of cells
    intruders = 0
    for name, component in layout["components"].items():
        if name in macros or component[1] is None:
            continue
        master = masters[component[0]]
        box = component_box(component, masters, dbu)
        if any(overlaps(box, expand(macro_box, halo)) for macro_box in boxes.values()):
            intruders += 1
    report.check("halos", intruders == 0, f"{intruders} cells within {settings['macro_halo']} um of a macro")

    # Orientation by row, TLB rows from south to north, then the north row
    expected_tlb = settings["tlb_row_orients"].split()
    tlb = sorted((box[1], name) for name, box in boxes.items()
                 if macros[name][0] == "sky130_sram_2kbyte_1rw1r_32x512_8")
    rows = sorted({y for y, _ in tlb})
    wrong = []
    for index, row_y in enumerate(rows):
        want = expected_tlb[index] if index < len(expected_tlb) else None
        wrong += [name for y, name in tlb if y == row_y and macros[name][3] != want]
    wrong += [name for name, component in macros.items()
              if component[0] == "sky130_sram_1kbyte_1rw1r_32x256_8" and component[3] != settings["north_row_orient"]]
    report.check("macro orientation", len(rows) == len(expected_tlb) and not wrong,
                 f"{len(rows)} TLB rows, {len(wrong)} macros turned wrongly {wrong[:3]}")


def check_pins(report, layout, settings):
    die = layout["die"]
    dbu = layout["dbu"]
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            sides[name] = "unplaced"
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)

    wrong = []
    for name, side in sides.items():
        match = re.match(r"p(\d+)_", name)
        want = ("west" if int(match.group(1)) < 8 else "east") if match else "north"
        if side != want:
            wrong.append(f"{name} on {side}")
    report.check("pin sides", not wrong and sides, f"{len(sides)} signal pins, {len(wrong)} on the wrong side {wrong[:3]}")

    # Each port's pins fill a section of their own, port 0 and port 8 at the north end
    spans = {}
    for name, pin in layout["pins"].items():
        match = re.match(r"p(\d+)_", name)
        if match and pin["at"] is not None:
            low, high = spans.get(int(match.group(1)), (None, None))
            y = pin["at"][1]
            spans[int(match.group(1))] = (y if low is None else min(low, y), y if high is None else max(high, y))
    disordered = []
    for first in range(16):
        second = first + 1
        if first in (7, 15) or first not in spans or second not in spans:
            continue
        if not spans[second][1] < spans[first][0]:
            disordered.append(f"p{second} not below p{first}")
    report.check("port sections", len(spans) == 16 and not disordered,
                 f"{len(spans)} ports, {len(disordered)} out of order {disordered[:3]}")

    layers = {pin["layer"] for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    allowed = signal_layers(settings)
    report.check("pin layers", layers <= allowed, f"signal pins on {sorted(layers)}")


def signal_layers(settings):
    low, high = settings["signal_layers"].split("-")
    return {f"met{index}" for index in range(int(low[3:]), int(high[3:]) + 1)}


def check_routing(report, layout, settings):
    allowed = signal_layers(settings)
    report.check("signal layer setting", allowed == {"met1", "met2", "met3", "met4"},
                 f"the flow routes signals on {settings['signal_layers']}")
    above = [name for name, (_, layers) in layout["nets"].items() if layers - allowed - {"li1"}]
    report.check("signal routing", not above, f"{len(above)} signal nets routed above {max(allowed)}")


def check_scan(report, layout, masters, settings):
    components = layout["components"]
    pin_net = {}
    net_loads = {}
    for net, (pins, _) in layout["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            net_loads.setdefault(net, []).append((instance, pin))

    def outputs_of(instance):
        master = masters[components[instance][0]]
        return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]

    def is_buffer(instance):
        # Repair and hold fixing put plain, double and delay buffers, and
        # inverters, on the chains
        return re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$",
                         components[instance][0]) is not None

    def follow(net, seen_buffers=0):
        # Return the scan loads of a net, looking through repair buffers
        found = []
        for instance, pin in net_loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((instance, pin))
            elif pin == "A" and is_buffer(instance) and seen_buffers < 16:
                output = pin_net.get((instance, "X")) or pin_net.get((instance, "Y"))
                if output:
                    found += follow(output, seen_buffers + 1)
        return found

    flops = {name for name, component in components.items() if "SCD" in masters[component[0]]["pins"]
             and not re.search(r"lclkp", component[0])}
    chains = []
    visited = set()
    broken = []
    for index in range(int(settings["scan_chains"])):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        while net is not None:
            loads = [load for load in follow(net) if load[1] == "SCD"]
            ends = [load for load in follow(net) if load == ("PIN", f"scan_out[{index}]")]
            if ends and not loads:
                break
            if len(loads) != 1:
                broken.append(f"chain {index} after {length} flops has {len(loads)} next flops")
                net = None
                break
            flop = loads[0][0]
            if flop in visited:
                broken.append(f"chain {index} meets {flop} twice")
                net = None
                break
            visited.add(flop)
            last = flop
            length += 1
            net = pin_net.get((flop, "Q")) or pin_net.get((flop, "Q_N"))
        chains.append((index, length, last, net is not None))

    stitched = [chain for chain in chains if chain[3] and chain[1] > 0]
    report.check("scan chains", len(stitched) == int(settings["scan_chains"]) and not broken,
                 f"{len(stitched)} of {settings['scan_chains']} chains run from scan_in to scan_out {broken[:2]}")
    longest = max((chain[1] for chain in chains), default=0)
    report.check("scan chain length", longest <= int(settings["scan_chain_limit"]),
                 f"longest chain {longest} flops, limit {settings['scan_chain_limit']}")
    report.check("scan coverage", visited == flops, f"{len(visited)} of {len(flops)} scan flops in chains")
    patterns = settings["sync_first_stage_patterns"].split()
    sync_ends = [chain[0] for chain in chains
                 if chain[2] and any(fnmatch.fnmatchcase(chain[2].replace("\\", ""), pattern) for pattern in patterns)]
    report.check("scan chain ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="layout before placement, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/mmu.limits.toml")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters = read_lefs(args.lef)
    print(f"check_floorplan: reading {args.placed}", flush=True)
    layout = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else layout
    unknown = {component[0] for component in layout["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {sorted(unknown)[:5]}")

    report = Report()
    core = check_outline(report, layout, masters, limits, settings, floorplan)
    check_macros(report, layout, masters, settings, core)
    check_pins(report, layout, settings)
    check_routing(report, layout, settings)
    check_scan(report, layout, masters, settings)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
