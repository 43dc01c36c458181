#!/usr/bin/env python3
"""Cell count of the synthesized netlist, from the Yosys stat report."""

import re
import sys

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d[0-9.]*(?:[Ee][+-]?\d+)?)\s+(\S+)\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB", "INV")):
        return "buffers and inverters"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    counts = {}
    areas = {}
    flavours = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    with open(sys.argv[1]) as stream:
        lines = stream.read().splitlines()

    # A netlist with kept submodules has a section per module and a design
    # hierarchy section with the totals; only the totals are counted.
    modules = {line.strip("= ") for line in lines if line.startswith("=== ")}
    if "design hierarchy" in modules:
        lines = lines[lines.index("=== design hierarchy ===") + 1:]
    elif len(modules) > 1:
        sys.exit(f"cell_count.py: {len(modules)} modules and no design hierarchy section in {sys.argv[1]}")

    for line in lines:
        match = CELL_LINE.match(line)
        if not match:
            continue
        count, area, cell = int(match[1]), float(match[2]), match[3]
        if cell == "cells" or cell in modules:
            continue
        if cell.startswith("$"):
            unknown.append(cell)
            continue
        kind = kind_of(cell)
        counts[kind] = counts.get(kind, 0) + count
        areas[kind] = areas.get(kind, 0.0) + area
        flavour = FLAVOUR.search(cell)
        if flavour:
            flavours[flavour[1]] += count
    if not counts:
        sys.exit(f"cell_count.py: no cells found in {sys.argv[1]}")
    if unknown:
        sys.exit(f"cell_count.py: unmapped cells {' '.join(sorted(set(unknown)))}")

    order = ["logic", "buffers and inverters", "flops", "clock gates", "tie cells", "macros"]
    print(f"{'kind':<24}{'cells':>8}{'area um2':>12}")
    for kind in order:
        print(f"{kind:<24}{counts.get(kind, 0):>8}{areas.get(kind, 0.0):>12.1f}")
    instances = sum(counts.values())
    cells = instances - counts.get("macros", 0)
    print(f"{'instances':<24}{instances:>8}{sum(areas.values()):>12.1f}")
    print(f"{'standard cells':<24}{cells:>8}"
          f"{sum(areas.values()) - areas.get('macros', 0.0):>12.1f}")
    print()
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<6}{flavours[flavour]:>8}{100.0 * flavours[flavour] / instances:>8.1f} %"
              " of instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
