#!/usr/bin/env python3
# =====================================================================
# scan_flush_break.py: netlist copy with one SI pin left open
# =====================================================================

"""Copy a netlist and leave open the SI pin of one scan flop inside a
chain, as a bad input for the scan flush check."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"\bSDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
SI_PIN = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--index", type=int, default=100, help="which scan flop, in file order")
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    text = Path(args.good).read_text()
    count = 0
    for flop in SCAN_FLOP.finditer(text):
        link = SI_PIN.search(flop.group(2))
        if link is None or "scan_in" in link.group(1):
            continue
        if count == args.index:
            start = flop.start(2) + link.start()
            end = flop.start(2) + link.end()
            Path(args.bad).write_text(text[:start] + ".SI()" + text[end:])
            print(f"opened SI of {flop.group(1)} (was {link.group(1).strip()})")
            return 0
        count += 1
    print(f"FAIL scan_flush_break: {args.good} has only {count} linked scan flops")
    return 1


if __name__ == "__main__":
    sys.exit(main())
