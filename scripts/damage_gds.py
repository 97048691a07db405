#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

from eco_drc_windows import CheckError, Grid, changed_boxes, read_def, read_lef


def gds_layer(tech_file, layer):
    found = re.search(rf"'{re.escape(layer)} : (\d+)/(\d+)'", open(tech_file).read())
    if not found:
        sys.exit(f"{tech_file}: no GDS layer for {layer}")
    return int(found.group(1)), int(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for the layer map")
    parser.add_argument("--gds", required=True, help="the ECO GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M2")
    parser.add_argument("--gap", type=int, default=12, help="nm from the ECO wire")
    parser.add_argument("--length", type=int, default=100, help="nm along the wire")
    parser.add_argument("--height", type=int, default=40, help="nm across the wire")
    parser.add_argument("--window", type=float, default=10.0, help="window side, um")
    args = parser.parse_args()

    # ECO WIRES
    nets = [line.strip() for line in open(args.nets) if line.strip()]
    try:
        start = read_def(args.start_def, set(nets), set())
        eco = read_def(args.eco_def, set(nets), set())
        widths, routing, vias, sizes = read_lef(args.lef, eco["dbu"])
        changes = changed_boxes(start, eco, nets, widths, routing, vias)
    except CheckError as error:
        sys.exit(f"damage: {error}")
    dbu = eco["dbu"]
    grid = Grid(eco["die"], round(args.window * dbu))
    wires = sorted((net, box) for net, boxes in changes.items() for side, box, item in boxes
                   if side == "added" and item[0] == "wire" and item[1] == args.layer
                   and item[3] == item[5] and box.width() >= 3 * args.length)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.layer(*gds_layer(args.tech, args.layer))

    # PLACE THE SHAPE
    # The shape goes above or below the middle of a new horizontal wire, at
    # the gap, where no other shape of the layer is within 40 nm of it.
    # Both its sides must be longer than 36 nm, because the deck's M2 and M3
    # spacing rules drop a marker that touches a shorter edge.
    for net, wire in wires:
        middle = wire.center().x
        for bottom in (wire.top + args.gap, wire.bottom - args.gap - args.height):
            shape = db.Box(middle - args.length // 2, bottom, middle + args.length // 2, bottom + args.height)
            if len(grid.windows(shape.enlarged(500, 500))) != 1:
                continue
            search = shape.enlarged(40, 40).to_dtype(1.0 / dbu)
            near = db.Region(top.begin_shapes_rec_touching(layer, search))
            if not near.not_interacting(db.Region(wire.to_dtype(1.0 / dbu).to_itype(layout.dbu))).is_empty():
                continue
            top.shapes(layer).insert(shape.to_dtype(1.0 / dbu))
            layout.write(args.out)
            column, row = grid.windows(shape).pop()
            print(f"damage: {args.layer} shape ({shape.left / dbu:.3f},{shape.bottom / dbu:.3f};"
                  f"{shape.right / dbu:.3f},{shape.top / dbu:.3f}) um, {args.gap} nm beside net {net}, "
                  f"in window {column},{row}")
            return
    sys.exit(f"damage: no free place beside a new {args.layer} wire")


if __name__ == "__main__":
    main()
