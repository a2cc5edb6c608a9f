#!/usr/bin/env python3
"""Area of a synthesized level's own standard cells, each flop counted at its scan twin's
area, from the netlist and the cells' LEF. Instances of masters that the LEF does not hold
(partitions) are counted apart and left out. The compact partition's floorplan sizes the
top's spine from this figure."""

import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            start = MACRO.match(line)
            if start:
                name = start.group(1)
                continue
            size = SIZE.match(line)
            if size and name:
                sizes[name] = float(size.group(1)) * float(size.group(2))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--twins", nargs="*", default=[], help="flop and scan twin, in pairs")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters left out as blocks")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if len(args.twins) % 2:
        parser.error("--twins takes pairs")
    twins = dict(zip(args.twins[0::2], args.twins[1::2]))
    sizes = lef_sizes(args.lef)
    if not sizes:
        sys.exit("cell_area: no cell sizes in the LEF files")
    area = 0.0
    cells = 0
    blocks = 0
    inside = False
    unknown = set()
    for line in Path(args.netlist).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == args.top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        instance = INSTANCE.match(line)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        master = instance.group(1)
        if master in args.blocks:
            blocks += 1
            continue
        master = twins.get(master, master)
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master]
        cells += 1
    if unknown:
        sys.exit(f"cell_area: no LEF size for {', '.join(sorted(unknown))}")
    if cells == 0:
        sys.exit(f"cell_area: module {args.top} holds no cells in {args.netlist}")
    Path(args.output).write_text(f"{area:.3f}\n")
    print(f"{args.top}: {cells} cells, {area:.0f} um2 with scan flops, {blocks} blocks left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
