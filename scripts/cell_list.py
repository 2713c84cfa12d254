#!/usr/bin/env python3
# Yield-approved cell list

import argparse
import glob
import gzip
import os
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNERS = ("SS", "TT", "FF")
MAX_COMPLEX_INPUTS = 6

NAME = re.compile(r"^(?P<base>\w+?)(?:x(?P<drive>\d*p?\d+[A-Za-z]*))?_ASAP7_75t_(?P<flavor>SRAM|SL|R|L)$")
COMPLEX_FAMILY = re.compile(r"^(AOI?|OAI?)\d+$|^(A\dO|O\dA)\w*$")
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_USE = re.compile(r"^\s*USE\s+(\w+)\s*;", re.M)

PHYSICAL_REASONS = {
    "WELLTAP": "well tap, ties the wells to the rails",
    "SPACER": "filler, closes gaps in the rows",
}


def fail(message):
    print(f"cell_list: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read one Liberty file: cell name to its pin directions
def read_liberty(path):
    text = read_text(path)
    if not re.match(r"\s*(/\*.*?\*/\s*)*library\s*\(", text, re.S):
        fail(f"{path} does not start with a library group")
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        fail(f"{path} is cut off or has unbalanced groups")
    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        fail(f"{path} holds no cell")
    cells = {}
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        cells[header.group(1)] = {pin: direction for pin, direction in PIN.findall(body)}
    return cells


# Read cell LEF files: macro name to class and signal pins
def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in LEF_MACRO.finditer(text):
            name, body = match.group(1), match.group(2)
            kind = LEF_CLASS.search(body)
            signals = []
            for pin, pin_body in LEF_PIN.findall(body):
                use = LEF_USE.search(pin_body)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    signals.append(pin)
            macros[name] = {"class": kind.group(1).split() if kind else [], "signals": signals}
            found += 1
        if not found:
            fail(f"{path} holds no macro")
        print(f"cell_list: read {found} macros from {os.path.basename(path)}")
    return macros


def flavor_of(name):
    match = NAME.match(name)
    return FLAVORS[match.group("flavor")] if match else None


# Decide whether the yield rules keep a cell
def removal_reason(name, pins):
    match = NAME.match(name)
    if not match:
        return "name does not follow the kit's drive and flavor pattern"
    drive = match.group("drive") or ""
    if "p" in drive:
        return f"fractional drive strength x{drive}"
    if COMPLEX_FAMILY.match(match.group("base")):
        inputs = sum(1 for direction in pins.values() if direction == "input")
        if inputs > MAX_COMPLEX_INPUTS:
            return f"AND-OR/OR-AND cell with {inputs} inputs"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the yield-approved ASAP7 cell list.")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--liberty", nargs="*", help="Liberty files in place of the platform's NLDM set")
    parser.add_argument("--lef", nargs="*", help="cell LEF files in place of the platform's")
    parser.add_argument("--out", default="cells/approved_cells.txt")
    parser.add_argument("--dont-use", default="cells/dont_use.txt")
    args = parser.parse_args()

    # Collect the kit's views
    libraries = args.liberty
    if libraries is None:
        libraries = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*.lib*")))
    lefs = args.lef
    if lefs is None:
        lef_dir = os.path.join(args.platform, "lef")
        lefs = sorted(set(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef")))
                      - set(glob.glob(os.path.join(lef_dir, "*tech*.lef"))))
    if not libraries or not lefs:
        fail(f"no Liberty or LEF files found under {args.platform}")

    # Read Liberty by corner
    timing = {corner: {} for corner in CORNERS}
    for path in libraries:
        corner = next((c for c in CORNERS if f"_{c}_" in os.path.basename(path)), None)
        if corner is None:
            fail(f"{path} names no corner (SS, TT or FF)")
        cells = read_liberty(path)
        timing[corner].update(cells)
        print(f"cell_list: read {len(cells)} cells from {os.path.basename(path)}")
    layouts = read_lef(lefs)

    # Sort every kit cell into kept, physical or removed
    kept = {flavor: [] for flavor in FLAVORS.values()}
    physical = []
    removed = []
    for name in sorted(set(layouts) | set(timing["SS"]) | set(timing["TT"]) | set(timing["FF"])):
        layout = layouts.get(name)
        views = [corner for corner in CORNERS if name in timing[corner]]
        if layout and not views and not layout["signals"]:
            kind = layout["class"][1] if len(layout["class"]) > 1 else ""
            reason = PHYSICAL_REASONS.get(kind, "no signal pins")
            if name.startswith("DECAP"):
                reason = "decoupling capacitor"
            physical.append((name, f"physical-only, {reason}; no logic and no drive strength"))
            continue
        if not layout:
            removed.append((name, "no LEF view in the kit"))
            continue
        if len(views) < len(CORNERS):
            missing = ", ".join(c for c in CORNERS if c not in views)
            removed.append((name, f"no Liberty view at {missing}"))
            continue
        reason = removal_reason(name, timing["SS"][name])
        if reason:
            removed.append((name, reason))
            continue
        flavor = flavor_of(name)
        kept[flavor].append(name)

    empty = [flavor for flavor, names in kept.items() if not names]
    if empty:
        fail(f"no cell kept in {', '.join(empty)}: the kit's views are incomplete")

    # Write the list and the dont-use list
    generated = "# Generated by scripts/cell_list.py from the ASAP7 platform's NLDM Liberty and cell LEF. Do not edit."
    total = sum(len(names) for names in kept.values())
    with open(args.out, "w") as out:
        out.write(generated + "\n")
        out.write(f"# {total} logic cells kept, {len(physical)} physical-only, {len(removed)} removed.\n")
        for flavor, names in kept.items():
            out.write(f"\n[{flavor}]\n")
            out.writelines(f"{name}\n" for name in names)
        out.write("\n[physical]\n")
        out.writelines(f"{name:40s} {reason}\n" for name, reason in physical)
    with open(args.dont_use, "w") as out:
        out.write(generated + "\n")
        out.write("# Kit cells that the yield-approved list removes, with the reason.\n")
        out.writelines(f"{name:40s} {reason}\n" for name, reason in removed)

    for flavor, names in kept.items():
        print(f"cell_list: {flavor}: {len(names)} cells kept")
    print(f"cell_list: PASS {total} logic cells and {len(physical)} physical-only cells in {args.out}, "
          f"{len(removed)} removed in {args.dont_use}")


if __name__ == "__main__":
    main()
