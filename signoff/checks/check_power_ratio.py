#!/usr/bin/env python3
# =====================================================================
# check_power_ratio.py: idle against full-load standard-cell power
# =====================================================================

import argparse
import re
import sys

RATIO_LIMIT = 15.0                # idle as percent of full load
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

# A report holds one report_power table in watts. Standard-cell power is
# the total of the sequential, combinational and clock groups, so the
# SRAMs and the slice views, which fall under Macro, are left out.
# The sign-off's report.json of a power run: its group figures in mW
def read_signoff_figures(path):
    import json
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    names = [f"{group.lower()}_power_mw" for group in CELL_GROUPS]
    missing = [name for name in names + ["power_mw"] if name not in figures]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    cells = sum(figures[name] for name in names)
    if min(figures[name] for name in names) < 0 or cells > figures["power_mw"] * 1.001:
        raise CheckError(f"{path}: the cell groups do not fit the total")
    return cells * 1e-3


def read_report(path):
    if path.endswith(".json"):
        return read_signoff_figures(path)
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    headers = len(re.findall(r"^\s*Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$", text, re.M))
    if headers != 1:
        raise CheckError(f"{path} holds {headers} power tables, not one")
    if not re.search(r"Power \(Watts\)", text):
        raise CheckError(f"{path}: the table is not in watts")
    totals = {}
    for group in ALL_GROUPS + ("Total",):
        match = re.search(rf"^\s*{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if not match:
            raise CheckError(f"{path}: no {group} row")
        internal, switching, leakage, total = (float(value) for value in match.groups())
        if min(internal, switching, leakage, total) < 0:
            raise CheckError(f"{path}: negative power in the {group} row")
        totals[group] = total
    parts = sum(totals[group] for group in ALL_GROUPS)
    if abs(parts - totals["Total"]) > 0.02 * max(totals["Total"], 1e-12):
        raise CheckError(f"{path}: the groups add to {parts:.3e} W, the Total row says {totals['Total']:.3e} W")
    return sum(totals[group] for group in CELL_GROUPS)


# FILE or FILE@N, for a report that stands for N copies
def window_power(entries):
    power = 0.0
    for entry in entries:
        path, _, copies = entry.partition("@")
        if copies and not copies.isdigit():
            raise CheckError(f"{entry}: copies cannot be parsed")
        power += read_report(path) * int(copies or 1)
    return power


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of full load.")
    parser.add_argument("--full", action="append", required=True,
                        help="report_power over the full-load window, FILE or FILE@COPIES")
    parser.add_argument("--idle", action="append", required=True,
                        help="report_power over the idle window, FILE or FILE@COPIES")
    parser.add_argument("--limit", type=float, default=RATIO_LIMIT, help="percent")
    arguments = parser.parse_args()

    try:
        if len(arguments.full) != len(arguments.idle):
            raise CheckError("the two windows name different numbers of reports")
        full = window_power(arguments.full)
        idle = window_power(arguments.idle)
        if full <= 0:
            raise CheckError("full-load power is zero")
    except CheckError as error:
        print(f"FAIL check-power-ratio: {error}")
        return 1

    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"{verdict} check-power-ratio: idle {idle * 1e3:.3f} mW is {ratio:.1f}% of full load "
          f"{full * 1e3:.3f} mW (at most {arguments.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
