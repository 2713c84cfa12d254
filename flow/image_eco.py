#!/usr/bin/env python3
"""ECO picture"""

import argparse
import re
import sys

import eco_splice
import klayout.db as db
import klayout.lay as lay

LAYERS = {"cells": (1, "#5a5a5a"), "spares": (2, "#b8a000"), "registers": (4, "#3070ff"), "M1": (11, "#40c040"),
          "M2": (12, "#40c0c0"), "M3": (13, "#c040c0"), "M4": (14, "#ff9020"), "taken": (3, "#ff2020")}
WIRE_WIDTH = 60


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--registers", default=r"u_parser\.(ip_length_q|ihl_q|ipv4_q|l3_known_q)|u_length_check\.flagged_end_q")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    taken = {line.split()[0] for line in open(arguments.taken) if line.strip()}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    index = {name: layout.layer(number, 0) for name, (number, color) in LAYERS.items()}
    registers = re.compile(arguments.registers)

    # Draw the cells, marking spares, taken spares and the registers of the change
    scale = 1000
    for name, master, x, y, orient in read_components(arguments.def_file):
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
        kind = "taken" if name in taken else "spares" if name.startswith("spare_") else \
            "registers" if registers.match(name) else "cells"
        top.shapes(index[kind]).insert(box)

    # Draw the wiring that the ECO added, by layer
    eco_nets = eco_splice.read_eco_nets(arguments.nets)
    lines, nets = eco_splice.read_nets(arguments.def_file)
    base_lines, base_nets = eco_splice.read_nets(arguments.base)
    added = 0
    for name in eco_nets:
        start, end = nets[name]
        elements = eco_splice.split_routing("\n".join(lines[start:end + 1]))[1]
        old = set()
        if name in base_nets:
            base_start, base_end = base_nets[name]
            old = {" ".join(e.split()) for e in eco_splice.split_routing("\n".join(base_lines[base_start:base_end + 1]))[1]}
        for element in elements:
            if " ".join(element.split()) in old:
                continue
            layer, kind, geometry = eco_splice.parse_element(element)
            if kind == "segment" and layer in index:
                x1, y1, x2, y2 = geometry
                top.shapes(index[layer]).insert(db.Box(x1 - WIRE_WIDTH // 2, y1 - WIRE_WIDTH // 2,
                                                       x2 + WIRE_WIDTH // 2, y2 + WIRE_WIDTH // 2))
                added += 1
    print(f"image_eco: {len(taken)} taken spares and {added} added wire segments drawn")

    # Render the area
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, color) in LAYERS.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if name in ("taken", "registers") or name.startswith("M") else 1
        view.insert_layer(view.end_layers(), properties)
    x1, y1, x2, y2 = arguments.area
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.max_hier()
    width = 900
    view.save_image(arguments.out, width, round(width * (y2 - y1) / (x2 - x1)))
    print(f"image_eco: {arguments.out}")


if __name__ == "__main__":
    main()
