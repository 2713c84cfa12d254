#!/usr/bin/env python3
# Approved-cell and SLVT check

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_CAP_PERCENT = 28.0
PROJECT_MACROS = ("fakeregfile_128x64", "fakeregfile_32x46")
PROJECT_BLOCKS = ("ctp_port",)

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "integer", "always", "initial",
    "specify", "endspecify", "function", "endfunction", "task", "endtask", "generate", "endgenerate",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(str(error))


# Read the list: cell name to flavor, physical-only cells under "physical"
def read_list(path):
    flavors = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.startswith("[") and line.endswith("]"):
                section = line[1:-1]
                continue
            if section is None:
                raise Unreadable(f"{path}: cell before the first section")
            flavors[line.split()[0]] = section
    if not any(flavor == "SLVT" for flavor in flavors.values()):
        raise Unreadable(f"{path}: no SLVT section")
    return flavors


# Count leaf instances of a structural Verilog netlist, flattened from its top
def verilog_masters(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if text.count("module") and text.count("endmodule") == 0:
        raise Unreadable("module without endmodule")
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        counts = Counter()
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    leftover = MODULE.sub(" ", text)
    if not modules or re.search(r"\bmodule\b", leftover):
        raise Unreadable("no complete module")
    if top is None:
        children = {name for counts in modules.values() for name in counts}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise Unreadable(f"cannot tell the top among {', '.join(tops) or 'no module'}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")

    flat = Counter()

    def walk(name, times, depth):
        if depth > 64:
            raise Unreadable(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, times * count, depth + 1)
            else:
                flat[master] += times * count

    walk(top, 1, 0)
    print(f"check_cells: {path}: top {top}, {len(modules)} modules, {sum(flat.values())} leaf instances")
    return flat, modules[top], top


# Count the cells of each unit of a flat netlist by the module path in their names
def unit_counts(path, top, flavors, allowed):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = next((m.group(2) for m in MODULE.finditer(text) if m.group(1) == top), "")
    units = Counter()
    inner = Counter()
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS or found.group(1) in allowed:
            continue
        if flavors.get(found.group(1)) == "physical":
            continue
        scopes = found.group(2).lstrip("\\").split(".")[:-1]
        instances = [index for index, scope in enumerate(scopes) if scope.startswith("u_")]
        if not instances:
            units["(top)"] += 1
            continue
        unit = ".".join(scopes[:instances[0] + 1])
        units[unit] += 1
        if len(instances) > 1:
            inner[unit, ".".join(scopes[instances[0] + 1:instances[-1] + 1])] += 1

    # Fold repeated instances into one line with the count of each
    def fold(counts):
        totals = Counter()
        members = Counter()
        for name, count in counts.items():
            key = re.sub(r"\[\d+\]", "[*]", name) if isinstance(name, str) else \
                (re.sub(r"\[\d+\]", "[*]", name[0]), re.sub(r"\[\d+\]", "[*]", name[1]))
            totals[key] += count
            members[key] += 1
        return totals, members

    def line(label, count, members, indent):
        text = f"{indent}{label:{44 - len(indent)}s} {count:8d}"
        if members > 1:
            text += f" in {members} instances, {count // members} each"
        return text

    unit_totals, unit_members = fold(units)
    inner_totals, inner_members = fold(inner)
    print(f"check_cells: {path}: cells by unit")
    for unit, count in sorted(unit_totals.items(), key=lambda item: -item[1]):
        print(line(unit, count, unit_members[unit], "  "))
        parts = [(key[1], value) for key, value in inner_totals.items() if key[0] == unit]
        for part, value in sorted(parts, key=lambda item: -item[1]):
            print(line(part, value, inner_members[unit, part] // max(unit_members[unit], 1), "    "))


# Count the components of a DEF
def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    flat = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(flat.values()) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS says {section.group(1)} but holds {sum(flat.values())}")
    print(f"check_cells: {path}: {sum(flat.values())} components")
    return flat


def check(path, flavors, allowed, top, cap, by_unit):
    try:
        if re.search(r"\.def(\.gz)?$", path):
            masters = def_masters(path)
        else:
            masters, _, found_top = verilog_masters(path, top)
            if by_unit:
                unit_counts(path, found_top, flavors, allowed)
    except Unreadable as error:
        print(f"check_cells: FAIL {path}: unreadable ({error})")
        return False

    # Sort instances into listed cells, project macros and blocks, and misses
    unlisted = Counter()
    by_flavor = Counter()
    for master, count in masters.items():
        if master in allowed:
            continue
        flavor = flavors.get(master)
        if flavor is None:
            unlisted[master] += count
        elif flavor != "physical":
            by_flavor[flavor] += count
    cells = sum(by_flavor.values())
    share = 100.0 * by_flavor["SLVT"] / cells if cells else 0.0
    mix = ", ".join(f"{flavor} {count}" for flavor, count in sorted(by_flavor.items())) or "none"
    print(f"check_cells: {path}: {cells} logic cells ({mix}), SLVT {share:.1f}%")

    problems = []
    if unlisted:
        worst = ", ".join(f"{name} x{count}" for name, count in unlisted.most_common(5))
        problems.append(f"{sum(unlisted.values())} instances of {len(unlisted)} unlisted cells ({worst})")
    if share >= cap:
        problems.append(f"SLVT share {share:.1f}% is not under {cap:g}%")
    if problems:
        print(f"check_cells: FAIL {path}: " + "; ".join(problems))
        return False
    print(f"check_cells: PASS {path}: {cells} cells, all listed, SLVT {share:.1f}% under {cap:g}%")
    return True


def main():
    parser = argparse.ArgumentParser(description="Check that netlists hold only approved cells and meet the SLVT cap.")
    parser.add_argument("netlists", nargs="+", help="structural Verilog (.v) or DEF (.def, .def.gz)")
    parser.add_argument("--list", default="cells/approved_cells.txt")
    parser.add_argument("--top", help="top module of a Verilog netlist; found if unique")
    parser.add_argument("--allow", action="append", default=[], help="another allowed master (macro or block)")
    parser.add_argument("--slvt-cap", type=float, default=SLVT_CAP_PERCENT)
    parser.add_argument("--units", action="store_true", help="also count the cells of each unit")
    args = parser.parse_args()

    try:
        flavors = read_list(args.list)
    except (OSError, Unreadable) as error:
        print(f"check_cells: FAIL cannot read the cell list: {error}")
        return 1
    print(f"check_cells: {args.list}: {len(flavors)} listed cells")
    allowed = set(PROJECT_MACROS) | set(PROJECT_BLOCKS) | set(args.allow)

    results = [check(path, flavors, allowed, args.top, args.slvt_cap, args.units) for path in args.netlists]
    failed = results.count(False)
    print(f"check_cells: {'PASS' if not failed else 'FAIL'} {len(results) - failed} of {len(results)} netlists pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
