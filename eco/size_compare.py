#!/usr/bin/env python3
"""Compare the cells of two Yosys statistics reports."""

import re
import sys

NUMBER = r"([\d.]+(?:E[+-]\d+)?)"
CELL = re.compile(r"^\s+(\d+)\s+" + NUMBER + r"\s+(\S+_ASAP7_75t_\S+)\s*$")
TOTAL = re.compile(r"^\s+(\d+)\s+" + NUMBER + r"\s+cells\s*$")
AREA = re.compile(r"^\s*Chip area for module .*: ([\d.]+)\s*$")
FLOPS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")


def read(path):
    counts = {}
    cells = None
    area = None
    with open(path) as report:
        for line in report:
            cell = CELL.match(line)
            if cell:
                counts[cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
                continue
            summary = TOTAL.match(line)
            if summary:
                cells = int(summary.group(1))
            chip = AREA.match(line)
            if chip:
                area = float(chip.group(1))
    if cells is None or area is None or not counts:
        sys.exit(f"size_compare: no cell list in {path}")
    return counts, (cells, area)


def flops(counts):
    return sum(number for name, (number, _) in counts.items() if name.startswith(FLOPS))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: size_compare.py FROZEN_STAT PATCHED_STAT")
    frozen, frozen_total = read(sys.argv[1])
    patched, patched_total = read(sys.argv[2])

    # Totals
    print(f"{'':24}{'frozen':>10}{'patched':>10}{'added':>10}")
    print(f"{'cells':24}{frozen_total[0]:>10}{patched_total[0]:>10}{patched_total[0] - frozen_total[0]:>10}")
    print(f"{'flops':24}{flops(frozen):>10}{flops(patched):>10}{flops(patched) - flops(frozen):>10}")
    print(f"{'area (um2)':24}{frozen_total[1]:>10.1f}{patched_total[1]:>10.1f}"
          f"{patched_total[1] - frozen_total[1]:>10.1f}")

    # Cell types that changed
    for name in sorted(set(frozen) | set(patched)):
        before = frozen.get(name, (0, 0.0))[0]
        after = patched.get(name, (0, 0.0))[0]
        if before != after:
            short = name.replace("_ASAP7_75t_L", "")
            print(f"  {short:22}{before:>10}{after:>10}{after - before:>+10}")


if __name__ == "__main__":
    main()
