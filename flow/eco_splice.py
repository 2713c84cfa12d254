#!/usr/bin/env python3
"""ECO wiring: trim and splice"""

import argparse
import re
import sys

VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}
PIN_LAYERS = ("M1", "M2")
PATCH_REACH = 30
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"eco_splice: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Return the DEF's lines, and each regular net's first and last line index."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    nets = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            nets[name] = (start, index)
            start = None
    if not inside:
        fail(f"{path} has no NETS section")
    return lines, nets


def split_routing(text):
    """Split a net's text into its head (name, pins, attributes) and its wiring elements."""
    position = text.find("+ ROUTED")
    if position < 0:
        return text.rstrip().rstrip(";").rstrip(), []
    head = text[:position].rstrip()
    body = text[position:].rstrip().rstrip(";")
    elements = []
    for part in re.split(r"\s+(?=NEW\s)", body):
        part = part.strip()
        part = re.sub(r"^(\+ ROUTED|NEW)\s+", "", part)
        elements.append(part)
    return head, elements


def parse_element(element):
    """Return (layer, kind, geometry) of one wiring element."""
    tokens = element.split()
    layer = tokens[0]
    rest = " ".join(token for token in tokens[1:] if token != "TAPER")
    points = []
    last = None
    for match in POINT.finditer(rest.split("RECT")[0]):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    if "RECT" in rest:
        numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1])]
        if len(numbers) != 4 or len(points) != 1:
            fail(f"unparsed patch '{element}'")
        x, y = points[0]
        return layer, "patch", (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
    via = re.search(r"\)\s*([A-Za-z][A-Za-z0-9_]*)\s*$", rest)
    if via and len(points) == 1:
        name = via.group(1)
        bottom_top = next((layers for prefix, layers in VIA_LAYERS.items() if name.startswith(prefix)), None)
        if bottom_top is None:
            fail(f"via {name} of unknown layers in '{element}'")
        return layer, "via", (points[0], bottom_top)
    if len(points) == 2 and not via:
        (x1, y1), (x2, y2) = points
        return layer, "segment", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    fail(f"unparsed wiring element '{element}'")


def boxes_touch(a, b, slack=0):
    return a[0] <= b[2] + slack and b[0] <= a[2] + slack and a[1] <= b[3] + slack and b[1] <= a[3] + slack


def trim(elements, pins):
    """Drop the wiring that no longer leads to a pin. Segments and vias are edges between
    points on a layer, cut where another edge meets them midway. An edge with an end that
    nothing else meets, and that is on no pin, is peeled off until none is left. A pin is
    its cell pin's box on M1 or M2, since the flops' pins reach M2. Patches stay where they
    touch what is kept."""
    parsed = [parse_element(element) for element in elements]
    points = set()
    for layer, kind, geometry in parsed:
        if kind == "via":
            (x, y), (bottom, top) = geometry
            points.update({(bottom, x, y), (top, x, y)})
        elif kind == "segment":
            points.update({(layer, geometry[0], geometry[1]), (layer, geometry[2], geometry[3])})
    edges = []
    for index, (layer, kind, geometry) in enumerate(parsed):
        if kind == "via":
            (x, y), (bottom, top) = geometry
            edges.append((index, (bottom, x, y), (top, x, y)))
        elif kind == "segment":
            x1, y1, x2, y2 = geometry
            stops = sorted({(x, y) for point_layer, x, y in points
                            if point_layer == layer and x1 <= x <= x2 and y1 <= y <= y2})
            for (ax, ay), (bx, by) in zip(stops, stops[1:]):
                edges.append((index, (layer, ax, ay), (layer, bx, by)))
    on_pin = {point for point in points if point[0] in PIN_LAYERS
              and any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in pins)}
    kept = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = {}
        for edge in kept:
            for point in edges[edge][1:]:
                degree[point] = degree.get(point, 0) + 1
        for edge in sorted(kept):
            if any(degree[point] == 1 and point not in on_pin for point in edges[edge][1:]):
                kept.discard(edge)
                changed = True
                break
    spans = {}
    for edge in kept:
        index, first, second = edges[edge]
        low, high = spans.get(index, (first[1:], second[1:]))
        spans[index] = (min(low, first[1:], second[1:]), max(high, first[1:], second[1:]))
    result = []
    kept_boxes = []
    for index, (low, high) in spans.items():
        layer, kind, geometry = parsed[index]
        if kind == "segment":
            kept_boxes.append((layer, (low[0], low[1], high[0], high[1])))
        else:
            (x, y), layers = geometry
            kept_boxes.extend((via_layer, (x, y, x, y)) for via_layer in layers)
    for index, (layer, kind, geometry) in enumerate(parsed):
        if kind == "patch":
            if any(layer == other and boxes_touch(geometry, box, PATCH_REACH) for other, box in kept_boxes):
                result.append(elements[index])
        elif index in spans:
            low, high = spans[index]
            if kind == "segment" and (low[0], low[1], high[0], high[1]) != geometry:
                result.append(f"{layer} ( {low[0]} {low[1]} ) ( {high[0]} {high[1]} )")
            else:
                result.append(elements[index])
    return result


def join(head, elements):
    if not elements:
        return head + " ;"
    body = "\n      + ROUTED " + "\n      NEW ".join(elements)
    return head + body + " ;"


def read_eco_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, kind, instance, pin, state = fields[:5]
            box = tuple(int(value) for value in fields[5:])
            entry = nets.setdefault(name, {"kind": kind, "old": [], "new": []})
            entry[state].append((instance, pin, box))
    return nets


def command_trim(arguments):
    eco_nets = read_eco_nets(arguments.nets)
    lines, nets = read_nets(arguments.input)
    output = list(lines)
    replaced = {}
    for name, entry in eco_nets.items():
        if entry["kind"] != "trimmed":
            continue
        key = name if name in nets else name.replace("[", "\\[").replace("]", "\\]")
        if key not in nets:
            fail(f"net {name} is not in {arguments.input}")
        start, end = nets[key]
        head, elements = split_routing("\n".join(lines[start:end + 1]))
        kept = trim(elements, [box for instance, pin, box in entry["old"]])
        replaced[start] = (end, join(head, kept))
        print(f"eco_splice: {name} trimmed from {len(elements)} to {len(kept)} wiring elements")
    write_replaced(arguments.output, output, replaced)


def write_replaced(path, lines, replaced):
    with open(path, "w") as handle:
        index = 0
        while index < len(lines):
            if index in replaced:
                end, text = replaced[index]
                handle.write(text + "\n")
                index = end + 1
            else:
                handle.write(lines[index] + ("\n" if index < len(lines) - 1 else ""))
                index += 1


def covered(old, new):
    """Check that the old wiring stands unchanged in the new: each via in its place, and
    each segment's span covered by segments on its layer and line, which the router may
    have cut where a branch joins."""
    parsed = [parse_element(element) for element in new]
    vias = {(layer, geometry[0]) for layer, kind, geometry in parsed if kind == "via"}
    missing = []
    for element in old:
        layer, kind, geometry = parse_element(element)
        if kind == "via":
            if (layer, geometry[0]) not in vias:
                missing.append(element)
        elif kind == "segment":
            x1, y1, x2, y2 = geometry
            horizontal = y1 == y2
            spans = sorted((g[0], g[2]) if horizontal else (g[1], g[3]) for l, k, g in parsed
                           if k == "segment" and l == layer and
                           ((g[1] == g[3] == y1) if horizontal else (g[0] == g[2] == x1)))
            reach = x1 if horizontal else y1
            end = x2 if horizontal else y2
            for low, high in spans:
                if low <= reach <= high:
                    reach = max(reach, high)
            if reach < end:
                missing.append(element)
    return missing


def command_splice(arguments):
    eco_nets = read_eco_nets(arguments.nets)
    lines, nets = read_nets(arguments.input)
    routed_lines, routed = read_nets(arguments.routed)
    replaced = {}
    added = 0
    moved_nets = []
    for name, entry in eco_nets.items():
        key = name if name in nets else name.replace("[", "\\[").replace("]", "\\]")
        if key not in nets or key not in routed:
            fail(f"net {name} is missing from the trimmed or the routed DEF")
        start, end = nets[key]
        head, elements = split_routing("\n".join(lines[start:end + 1]))
        routed_start, routed_end = routed[key]
        wiring = split_routing("\n".join(routed_lines[routed_start:routed_end + 1]))[1]
        if entry["new"] and not wiring:
            fail(f"net {name} has no wiring in {arguments.routed}")
        if entry["kind"] == "new" and elements:
            fail(f"new net {name} already has wiring")
        old = {" ".join(element.split()) for element in elements}
        gained = [element for element in wiring if " ".join(element.split()) not in old]
        missing = covered(elements, wiring)
        replaced[start] = (end, join(head, wiring))
        added += len(gained)
        print(f"eco_splice: {name} ({entry['kind']}) {len(elements)} wiring elements before, {len(gained)} added, "
              f"{len(missing)} moved")
        if missing:
            moved_nets.append((name, entry, missing))
    write_replaced(arguments.output, lines, replaced)
    print(f"eco_splice: {len(replaced)} nets spliced, {added} wiring elements added")
    status = 0
    for name, entry, missing in moved_nets:
        if entry["new"]:
            print(f"eco_splice: FAIL the router moved {len(missing)} wiring elements of {name}, first {missing[0]}")
            status = 1
        else:
            print(f"eco_splice: {name} lost pins only, and the router moved {len(missing)} of its wiring elements")
    if status:
        sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim")
    trim_parser.add_argument("input")
    trim_parser.add_argument("nets")
    trim_parser.add_argument("output")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("input")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("nets")
    splice_parser.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "trim":
        command_trim(arguments)
    else:
        command_splice(arguments)


if __name__ == "__main__":
    main()
