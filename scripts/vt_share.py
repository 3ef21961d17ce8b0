#!/usr/bin/env python3
"""Threshold-voltage share of a netlist's cells."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?[^\s(]+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)", re.I)


def count(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    flavours = Counter()
    for match in CELL.finditer(text):
        if PHYSICAL.match(match.group(1)):
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    status = 0
    for path in args.netlist:
        print(f"vt_share: reading {path}")
        flavours = count(path)
        total = sum(flavours.values())
        if total == 0:
            print(f"vt_share: FAIL {path}: no ASAP7 standard cells found")
            status = 1
            continue
        for name in ("LVT", "RVT", "SLVT", "SRAM"):
            print(f"vt_share: {name:5s} {flavours[name]:7d} {100.0 * flavours[name] / total:6.2f}%")
        share = 100.0 * flavours["SLVT"] / total
        verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
        print(f"vt_share: {verdict} {path}: SLVT {share:.2f}% of {total} cells (limit {args.max_slvt_pct}%)")
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
