#!/usr/bin/env python3
# =====================================================================
# strip_sram_power.py: SRAM Liberty copy without power groups
# =====================================================================
"""Writes a copy of an SRAM Liberty file with its internal_power groups
removed and its cell leakage set to zero.

The SRAM models' power figures are placeholders. Power and IR runs count
each SRAM at the figure of the specification instead, so the copy must
carry no power of its own, or the SRAM would be counted twice.
"""

import sys


def strip(text):
    out = []
    depth_skip = 0
    removed = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if depth_skip:
            depth_skip += stripped.count("{") - stripped.count("}")
            continue
        if stripped.startswith("internal_power"):
            depth_skip = stripped.count("{") - stripped.count("}")
            removed += 1
            continue
        if stripped.startswith("cell_leakage_power"):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}cell_leakage_power : 0;\n")
            removed += 1
            continue
        out.append(line)
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_sram_power.py SOURCE.lib COPY.lib")
    source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    result, removed = strip(text)
    if removed == 0 or "internal_power" in result:
        sys.exit(f"strip_sram_power: no power group removed from {source}")
    if result.count("{") != result.count("}"):
        sys.exit(f"strip_sram_power: unbalanced groups in the copy of {source}")
    with open(copy, "w") as handle:
        handle.write(result)
    print(f"{copy}: {removed} power groups and attributes removed")


if __name__ == "__main__":
    main()
