#!/usr/bin/env python3
# =====================================================================
# scan_flush_cells.py: LVT and SLVT cell shims for netlist simulation
# =====================================================================

"""Write modules for the LVT and SLVT cells that instantiate the kit's
RVT model of the same cell. The kit ships behavioural models for RVT
only, and the three thresholds share one function."""

import argparse
import re
import sys
from pathlib import Path

RVT_SUFFIX = "_ASAP7_75t_R"
OTHER_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

MODULE_PATTERN = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;", re.MULTILINE)
DIRECTION_PATTERN = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def read_cells(model_files):
    """Name, ports and directions of every RVT cell with ports."""
    cells = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in MODULE_PATTERN.finditer(text):
            name = match.group(1)
            if not name.endswith(RVT_SUFFIX):
                continue
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            body_end = text.find("endmodule", match.end())
            body = text[match.end():body_end]
            directions = {}
            for declaration in DIRECTION_PATTERN.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                raise ValueError(f"{path}: {name} has no direction for {', '.join(missing)}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def shim(base, suffix, ports):
    name = base + suffix
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base}{RVT_SUFFIX} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    try:
        cells = read_cells(args.models)
    except (OSError, ValueError) as error:
        print(f"FAIL cell shims: {error}")
        return 1
    if not cells:
        print(f"FAIL cell shims: no RVT cell in {' '.join(args.models)}")
        return 1

    blocks = ["`timescale 1ns/10ps"]
    for name in sorted(cells):
        base = name[: -len(RVT_SUFFIX)]
        for suffix in OTHER_SUFFIXES:
            blocks.append(shim(base, suffix, cells[name]))
    Path(args.out).write_text("\n\n".join(blocks) + "\n")
    print(f"cell shims: {len(cells)} cells, {len(cells) * len(OTHER_SUFFIXES)} shims in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
