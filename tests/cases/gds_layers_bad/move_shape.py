#!/usr/bin/env python3
"""Copy of a GDS in which one shape is moved, either in one placed cell or in the top cell's own wiring."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, for example 1/0")
    parser.add_argument("--cell", help="placed cell whose first instance gets the moved shape; "
                                       "without it a shape of the top cell itself is moved")
    parser.add_argument("--shift", type=float, default=0.5, help="um in x")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}")
        return 1
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"FAIL: {args.gds} has no layer {args.layer}")
        return 1
    shift = db.Trans(round(args.shift / layout.dbu), 0)

    # first shape of the top cell's own wiring
    if not args.cell:
        shapes = [shape for shape in top.shapes(index).each(db.Shapes.SRegions)]
        if not shapes:
            print(f"FAIL: {args.top} itself has no shape on {args.layer}")
            return 1
        shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
        before = shape.dbbox()
        shape.transform(shift)
        layout.write(args.out)
        print(f"{args.top}: shape {before} on {args.layer} moved to {shape.dbbox()}, written to {args.out}")
        return 0

    # first placed instance of the cell, by position
    placed = sorted((instance for instance in top.each_inst()
                     if instance.cell.name == args.cell and instance.size() == 1),
                    key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    if not placed:
        print(f"FAIL: {args.top} places no single instance of {args.cell}")
        return 1
    instance = placed[0]
    original = instance.cell
    if original.shapes(index).is_empty():
        print(f"FAIL: {args.cell} has no shape of its own on {args.layer}")
        return 1

    # Only this instance gets the changed copy, so the other instances of the cell stay as they are.
    copy = layout.cell(layout.add_cell(f"{original.name}_moved"))
    copy.copy_tree(original)
    # A shape on the edge of the cell's extent, such as the row's shared tap strip, can lie under the
    # same shape of a neighbour after the move, so the first shape inside that extent is taken.
    extent = copy.bbox_per_layer(index)
    inside = [item for item in copy.shapes(index).each(db.Shapes.SRegions)
              if extent.left < item.bbox().left and item.bbox().right < extent.right
              and extent.bottom < item.bbox().bottom and item.bbox().top < extent.top]
    if not inside:
        print(f"FAIL: every shape of {args.cell} on {args.layer} reaches the edge of the cell")
        return 1
    shape = min(inside, key=lambda item: (item.bbox().left, item.bbox().bottom))
    before = shape.dbbox()
    shape.transform(shift)
    instance.cell_index = copy.cell_index()

    layout.write(args.out)
    print(f"{original.name} placed with {instance.dcplx_trans}: shape {before} on {args.layer} "
          f"moved to {shape.dbbox()}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
