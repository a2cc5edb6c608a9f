#!/usr/bin/env python3
"""A kit inverter with a long Metal1 wire on its input, for the strict antenna deck's bad case."""

import argparse

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_LABEL = (8, 25)

parser = argparse.ArgumentParser()
parser.add_argument("--kit-gds", required=True)
parser.add_argument("--top", default="antenna_case")
parser.add_argument("--wire-um", type=float, default=500.0)
parser.add_argument("--diode", action="store_true", help="an sg13g2_antennanp on the far end of the wire")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

kit = kdb.Layout()
kit.read(args.kit_gds)
layout = kdb.Layout()
layout.dbu = kit.dbu


def kit_cell(name):
    source = kit.cell(name)
    if source is None:
        raise SystemExit(f"{name} is not in {args.kit_gds}")
    cell = layout.create_cell(name)
    cell.copy_tree(source)
    return cell


def pin_box(cell, pin):
    labels = [kdb.Point(shape.text.x, shape.text.y)
              for shape in cell.shapes(layout.layer(*METAL1_LABEL)).each()
              if shape.is_text() and shape.text.string == pin]
    boxes = [shape.bbox() for shape in cell.shapes(layout.layer(*METAL1_PIN)).each()
             if any(shape.bbox().contains(point) for point in labels)]
    if len(boxes) != 1:
        raise SystemExit(f"{cell.name}: {len(boxes)} Metal1 pin shapes under label {pin}, expected 1")
    return boxes[0]


top = layout.create_cell(args.top)
inverter = kit_cell("sg13g2_inv_1")
top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans()))

# Wire westwards from pin A, on the pin's own track
pin = pin_box(inverter, "A")
west = pin.left - round(args.wire_um / layout.dbu)
wire = kdb.Box(west, pin.bottom, pin.right, pin.top)
top.shapes(layout.layer(*METAL1)).insert(wire)

# Diode pin A under the west end
if args.diode:
    diode = kit_cell("sg13g2_antennanp")
    diode_pin = pin_box(diode, "A")
    if diode_pin.bottom > wire.bottom or diode_pin.top < wire.top:
        raise SystemExit("sg13g2_antennanp pin A does not span the wire's track")
    top.insert(kdb.CellInstArray(diode.cell_index(), kdb.Trans(west - diode_pin.left, 0)))

gate = kdb.Region(inverter.begin_shapes_rec(layout.layer(*GATPOLY)))
gate &= kdb.Region(inverter.begin_shapes_rec(layout.layer(*ACTIV)))
gate_um2 = gate.area() * layout.dbu ** 2
metal_um2 = wire.area() * layout.dbu ** 2
print(f"{args.output}: Metal1 {metal_um2:.1f} um2 on a gate of {gate_um2:.4f} um2, "
      f"ratio {metal_um2 / gate_um2:.0f}, {'with' if args.diode else 'no'} diode")
layout.write(args.output)
