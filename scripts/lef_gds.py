#!/usr/bin/env python3
# Abstract and GDS against the routed DEF

import argparse
import fnmatch
import re
import sys
from collections import Counter

failures = []


def note(message):
    print(f"lef_gds: {message}", flush=True)


def fail(message):
    failures.append(message)
    note(f"FAIL {message}")


def read_lef(path, macro_name):
    pins = {}
    size = None
    units = 1000
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"] and macro is None:
                units = int(float(words[2]))
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": Counter()}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (round(float(number) * units) for number in numbers[:4])
                pin["shapes"][(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
            elif words[0] in ("POLYGON", "VIA"):
                pin.setdefault("other", []).append(words[0])
    return size, pins


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    pins = {}
    masters = Counter()
    die = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += line.replace(";", " ; ").split()
                if statement and statement[-1] == ";":
                    if section == "COMPONENTS" and statement[0] == "-":
                        masters[statement[2]] += 1
                    elif section == "PINS" and statement[0] == "-":
                        pins[statement[1]] = def_pin(statement)
                    statement = []
    return die, pins, masters


def def_pin(words):
    pin = {"direction": None, "use": None, "shapes": Counter()}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"rects": [], "at": (0, 0), "orientation": "N"})
        if word == "LAYER":
            layer = words[index + 1]
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if re.fullmatch(r"-?\d+", words[cursor]):
                    numbers.append(int(words[cursor]))
                elif words[cursor] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor += 1
                cursor += 1
            ports[-1]["rects"].append((layer, *numbers))
            index = cursor
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            ports[-1]["at"] = (x, y)
            ports[-1]["orientation"] = words[index + 5]
            index += 6
            continue
        if word in ("POLYGON", "VIA"):
            pin.setdefault("other", []).append(word)
        index += 1
    for port in ports:
        px, py = port["at"]
        for layer, x1, y1, x2, y2 in port["rects"]:
            ax, ay = orient(x1, y1, port["orientation"])
            bx, by = orient(x2, y2, port["orientation"])
            pin["shapes"][(layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))] += 1
    return pin


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touched = [name for name, at_edge in
               (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if at_edge]
    return "+".join(touched) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block-def", action="append", default=[])
    parser.add_argument("--no-layout", default="fakeregfile_*")
    arguments = parser.parse_args()
    level = arguments.level

    # Check the inputs before reading any of them
    for path in [arguments.lef, arguments.def_file, arguments.gds] + arguments.block_def:
        try:
            open(path).close()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
    if failures:
        note(f"FAIL {level}, could not run")
        return 1

    # Read the abstract and the routed DEF
    size, lef_pins = read_lef(arguments.lef, level)
    die, def_pins, masters = read_def(arguments.def_file)
    note(f"{level}: {len(lef_pins)} pins in {arguments.lef}, {len(def_pins)} pins and "
         f"{sum(masters.values())} instances of {len(masters)} masters in {arguments.def_file}")
    if size is None or not lef_pins:
        fail(f"no macro {level} with pins in {arguments.lef}")
    if die is None or not def_pins or not masters:
        fail(f"no die area, pins or components in {arguments.def_file}")
    if failures:
        note(f"FAIL {level}, could not run")
        return 1

    # Compare the outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        fail(f"LEF size {size[0] / 1000:g} x {size[1] / 1000:g} um, DEF die {die_size[0] / 1000:g} x {die_size[1] / 1000:g} um")

    # Compare the pins: names, direction, use, and every shape on its layer
    for where, names in (("DEF", set(def_pins) - set(lef_pins)), ("LEF", set(lef_pins) - set(def_pins))):
        if names:
            listed = sorted(names)
            fail(f"{len(listed)} pins are in the {where} only: {' '.join(listed[:10])}{' ...' if len(listed) > 10 else ''}")
    sides = Counter()
    shape_faults = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin_shapes = Counter({(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]): count
                                  for (layer, x1, y1, x2, y2), count in def_pins[name]["shapes"].items()})
        for field in ("direction", "use"):
            if lef_pin[field] != def_pins[name][field]:
                fail(f"pin {name} {field} {lef_pin[field]} in the LEF, {def_pins[name][field]} in the DEF")
        for kind in lef_pin.get("other", []) + def_pins[name].get("other", []):
            fail(f"pin {name} has a {kind} shape, which this check does not compare")
        if lef_pin["shapes"] != def_pin_shapes:
            shape_faults += 1
            if shape_faults <= 20:
                lef_only = sorted((lef_pin["shapes"] - def_pin_shapes).elements())
                def_only = sorted((def_pin_shapes - lef_pin["shapes"]).elements())
                fail(f"pin {name} shapes differ: LEF only {describe(lef_only[:3], size)}, "
                     f"DEF only {describe(def_only[:3], size)}")
        for shape in lef_pin["shapes"].elements():
            sides[(lef_pin["use"], shape[0], side(shape, *size))] += 1
    if shape_faults > 20:
        fail(f"{shape_faults} pins in all differ in their shapes")
    for (use, layer, where), count in sorted(sides.items()):
        note(f"{level}: {count} {use.lower()} pin shapes on {layer}, {where}")
    if not shape_faults:
        note(f"{level}: every pin of the DEF has the same shapes, layers and sides in the LEF")

    # Every master of the DEF, and of the blocks' DEFs, must have layout in the GDS
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"no klayout module in {sys.executable}: {error}")
        note(f"FAIL {level}, could not run")
        return 1
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top_names = [cell.name for cell in layout.top_cells()]
    note(f"{level}: {layout.cells()} cells in {arguments.gds}, top cell {', '.join(top_names)}")
    if level not in top_names:
        fail(f"the GDS's top cell is not {level}")
    needed = Counter(masters)
    for block_def in arguments.block_def:
        needed.update(read_def(block_def)[2])
    without_layout = []
    for master in sorted(needed):
        cell = layout.cell(master)
        if cell is not None and not cell.bbox().empty():
            continue
        if fnmatch.fnmatch(master, arguments.no_layout):
            without_layout.append(master)
            continue
        fail(f"master {master} ({needed[master]} instances) is {'empty' if cell else 'missing'} in the GDS")
    note(f"{level}: {len(needed) - len(without_layout)} masters with layout in the GDS, "
         f"{len(without_layout)} without, as expected: {' '.join(without_layout) or 'none'}")

    if failures:
        note(f"FAIL {level}, {len(failures)} faults")
        return 1
    note(f"PASS {level}: {len(def_pins)} pins equal in LEF and DEF, {len(needed)} masters accounted for in the GDS")
    return 0


def describe(shapes, size):
    return "; ".join(f"{layer} ({x1 / 1000:g} {y1 / 1000:g}) ({x2 / 1000:g} {y2 / 1000:g}) {side((layer, x1, y1, x2, y2), *size)}"
                     for layer, x1, y1, x2, y2 in shapes) or "none"


if __name__ == "__main__":
    sys.exit(main())
