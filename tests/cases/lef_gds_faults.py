#!/usr/bin/env python3
# Abstract and GDS with known faults

import sys

import klayout.db as kdb

lef_in, lef_out, gds_in, gds_out, moved_pin, dropped_pin, emptied_master = sys.argv[1:8]

# Move one pin to the layer below and leave another out
with open(lef_in) as handle:
    lines = handle.readlines()
result = []
pin = None
moved = dropped = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if pin == dropped_pin:
        dropped = True
        if words[:2] == ["END", dropped_pin]:
            pin = None
        continue
    if pin == moved_pin and words[:1] == ["LAYER"] and not moved:
        layer = words[1]
        line = line.replace(layer, f"M{int(layer[1:]) - 1}")
        moved = True
    if words[:2] == ["END", pin]:
        pin = None
    result.append(line)
if not (moved and dropped):
    print(f"lef_gds_faults: pin {moved_pin if not moved else dropped_pin} not found in {lef_in}")
    sys.exit(1)
with open(lef_out, "w") as handle:
    handle.writelines(result)
print(f"lef_gds_faults: {moved_pin} one layer down and {dropped_pin} left out, in {lef_out}")

# Empty one cell master of the GDS
layout = kdb.Layout()
layout.read(gds_in)
cell = layout.cell(emptied_master)
if cell is None:
    print(f"lef_gds_faults: no cell {emptied_master} in {gds_in}")
    sys.exit(1)
cell.clear()
layout.write(gds_out)
print(f"lef_gds_faults: {emptied_master} emptied, in {gds_out}")
