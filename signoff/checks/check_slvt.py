#!/usr/bin/env python3
# =====================================================================
# check_slvt.py: SLVT share of the standard cells
# =====================================================================

import argparse
import collections
import re
import sys

SLVT_LIMIT = 28.0                 # percent of standard cells
SLICE_COPIES = 4

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_CELL = re.compile(r".*_ASAP7_75t_SL$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = re.compile(r"^(fakeram_\w+|ha_slice)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "logic"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

# Instances of each module, by master
def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", "escaped", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\w+)", statement.strip())
            if not current:
                raise CheckError(f"{path}: module line cannot be parsed")
            current = current.group(1)
            modules[current] = collections.Counter()
            continue
        if words[0] == "endmodule":
            current = None
            if len(words) > 1 and words[1] == "module":
                current = words[2].split("(")[0]
                modules[current] = collections.Counter()
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\w+)\s*(#\s*\(.*?\)\s*)?[\w$]+\s*\(", statement, re.S)
        if not match:
            raise CheckError(f"{path}: statement cannot be parsed: {' '.join(words)[:80]}")
        modules[current][match.group(1)] += 1
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def flatten(modules, name, depth=0):
    if depth > 64:
        raise CheckError(f"module {name} instantiates itself")
    counts = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master, depth + 1).items():
                counts[leaf] += count * leaf_count
        else:
            counts[master] += count
    return counts


def level_counts(path, top):
    modules = read_modules(path)
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    counts = flatten(modules, top)
    unknown = sorted(m for m in counts if not STANDARD_CELL.match(m) and not MACROS.match(m))
    if unknown:
        raise CheckError(f"{path}: masters that are neither cells nor macros: {' '.join(unknown[:5])}")
    cells = sum(c for m, c in counts.items() if STANDARD_CELL.match(m) and not m.startswith(PHYSICAL_ONLY))
    slvt = sum(c for m, c in counts.items() if SLVT_CELL.match(m) and not m.startswith(PHYSICAL_ONLY))
    if cells == 0:
        raise CheckError(f"{path}: no standard cells")
    return cells, slvt, counts.get("ha_slice", 0)


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells, per level and for the block.")
    parser.add_argument("--slice", required=True, help="ha_slice netlist")
    parser.add_argument("--top", required=True, help="creuse_ha netlist, slices as black boxes")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="percent")
    arguments = parser.parse_args()

    try:
        slice_cells, slice_slvt, _ = level_counts(arguments.slice, "ha_slice")
        top_cells, top_slvt, copies = level_counts(arguments.top, "creuse_ha")
        if copies != SLICE_COPIES:
            raise CheckError(f"{arguments.top} holds {copies} ha_slice instances, not {SLICE_COPIES}")
    except CheckError as error:
        print(f"FAIL check-slvt: {error}")
        return 1

    cells = top_cells + SLICE_COPIES * slice_cells
    slvt = top_slvt + SLICE_COPIES * slice_slvt
    share = 100.0 * slvt / cells
    print(f"ha_slice   {100.0 * slice_slvt / slice_cells:5.1f}% SLVT  {slice_slvt:7d} of {slice_cells:7d} cells")
    print(f"creuse_ha  {100.0 * top_slvt / top_cells:5.1f}% SLVT  {top_slvt:7d} of {top_cells:7d} cells, top only")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} check-slvt: {share:.1f}% SLVT over the block ({slvt} of {cells} cells, "
          f"each slice {SLICE_COPIES} times; at most {arguments.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
