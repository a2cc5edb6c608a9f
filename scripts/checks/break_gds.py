"""A copy of a chip GDS with one shape of one layer moved, as a failure case of the mask comparison."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, e.g. 67/0")
    parser.add_argument("--shift", type=float, default=0.2, help="move in x, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    match = re.fullmatch(r"(\d+)/(\d+)", args.layer)
    if not match:
        print(f"layer {args.layer} is not LAYER/DATATYPE")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    index = layout.find_layer(int(match.group(1)), int(match.group(2)))
    if top is None or index is None or top.bbox(index).empty():
        print(f"{args.gds}: no shape on {args.layer} under {args.top}")
        return 1
    move = db.Trans(int(round(args.shift / layout.dbu)), 0)

    # A shape of the top cell itself, or else one of a child cell placed once, so that exactly one
    # placed shape moves
    if not top.shapes(index).is_empty():
        shape = next(iter(top.shapes(index).each()))
        where = f"{args.top} at {shape.bbox().center().to_dtype(layout.dbu)}"
        shape.transform(move)
    else:
        instances = [instance for instance in top.each_inst()
                     if not layout.cell(instance.cell_index).bbox(index).empty()]
        holding = [instance for instance in instances
                   if not layout.cell(instance.cell_index).shapes(index).is_empty()]
        instance = (holding or instances)[0]
        master = layout.cell(instance.cell_index)
        variant = layout.create_cell(f"{master.name}_moved_{args.layer.replace('/', '_')}")
        variant.copy_tree(master)
        shapes = variant.begin_shapes_rec(index)
        shapes.shape().transform(move)
        del shapes
        instance.cell_index = variant.cell_index()
        where = f"{master.name} placed at {instance.dcplx_trans.disp}"
    layout.write(args.output)
    print(f"moved one {args.layer} shape of {where} by {args.shift} um in x; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
