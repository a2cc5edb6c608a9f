#!/usr/bin/env python3
"""The top's GDS as a layout viewer opens it: its top cell, and each partition where the DEF places it."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

ORIENTATIONS = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0", "W": "r90", "E": "r270", "FW": "m45", "FE": "m135"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, top):
    if not Path(path).exists():
        fail(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} does not open: {error}")
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        fail(f"{path}: top cells {names}, expected {top} alone")
    return layout, layout.top_cells()[0]


def placements(def_path, master):
    """{instance: (x, y, orientation)} of the DEF's components of one master, in database units."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    pattern = rf"^\s*-\s+(\S+)\s+{master}\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orientation in re.findall(pattern, text, re.M | re.S):
        found[name.replace("\\", "")] = (int(x), int(y), orientation, units)
    return found


def contents(layout, cell):
    """Shapes by layer and child instances by cell, of the cell itself."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for inst in cell.each_inst():
        children[inst.cell.name] = children.get(inst.cell.name, 0) + 1
    return shapes, children


def macro_count(cell, name):
    return sum(1 for inst in cell.each_inst() if inst.cell.name == name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros in one partition")
    args = parser.parse_args()

    partition_layout, partition_cell = read(args.partition_gds, args.partition)
    if macro_count(partition_cell, args.macro) != args.macros:
        fail(f"{args.partition_gds}: {macro_count(partition_cell, args.macro)} {args.macro}, expected {args.macros}")

    layout, top = read(args.gds, args.top)
    placed = placements(args.def_path, args.partition)
    if not placed:
        fail(f"{args.def_path} places no {args.partition}")
    instances = [inst for inst in top.each_inst() if inst.cell.name == args.partition]
    if len(instances) != len(placed):
        fail(f"{args.gds}: {len(instances)} instances of {args.partition}, the DEF places {len(placed)}")
    inside = layout.cell(args.partition)
    if contents(layout, inside) != contents(partition_layout, partition_cell) or inside.bbox() != partition_cell.bbox():
        fail(f"{args.gds}: its {args.partition} differs from {args.partition_gds}")

    scale = layout.dbu
    lower_left = {(inst.bbox().left, inst.bbox().bottom): inst for inst in instances}
    for name, (x, y, orientation, units) in sorted(placed.items()):
        corner = (round(x / units / scale), round(y / units / scale))
        inst = lower_left.get(corner)
        if inst is None:
            fail(f"{args.gds}: no {args.partition} with its lower left corner where the DEF places {name}")
        if str(inst.trans).split()[0] != ORIENTATIONS[orientation]:
            fail(f"{args.gds}: {name} is turned {inst.trans}, the DEF has {orientation}")
        print(f"ok   {name}: {args.partition} at ({x / units:.2f}, {y / units:.2f}) um, {orientation}")
    print(f"ok   {Path(args.gds).name}: top cell {args.top} with {len(instances)} routed {args.partition}, "
          f"each as in {Path(args.partition_gds).name} with {args.macros} {args.macro}")


if __name__ == "__main__":
    main()
