#!/usr/bin/env python3
"""A copy of a GDS with one instance of a cell taken out, for the read-back's failing case."""

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
victim = next(inst for inst in top.each_inst() if inst.cell.name == args.cell)
print(f"removed {args.cell} at {victim.trans}")
victim.delete()
layout.write(args.output)
