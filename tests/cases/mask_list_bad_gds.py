#!/usr/bin/env python3
# Bad copies of a base GDS for the mask list

import argparse
import sys

import klayout.db as db

LAYERS = {"active": (11, 0), "v0": (18, 0), "m3": (30, 0), "unnamed": (150, 0)}
SIDE = 0.2
STEP = 5.0
MOVE = 1.08


# Find a square on the layer that no shape of the flattened top cell touches
def free_spot(layout, top, layer):
    index = layout.find_layer(*layer)
    bounds = top.dbbox()
    centre = bounds.center()
    columns = int(bounds.width() / STEP / 2)
    rows = int(bounds.height() / STEP / 2)
    spots = [(column, row) for column in range(-columns, columns + 1) for row in range(-rows, rows + 1)]
    spots.sort(key=lambda spot: (abs(spot[0]) + abs(spot[1]), spot))
    for column, row in spots:
        left = centre.x + column * STEP
        bottom = centre.y + row * STEP
        box = db.DBox(left, bottom, left + SIDE, bottom + SIDE)
        if index is None or top.begin_shapes_rec_touching(index, box).at_end():
            return box
    sys.exit(f"no free spot on layer {layer[0]}/{layer[1]} of {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(LAYERS) + ["moved", "renamed", "unreadable"])
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    # Keep only the start of the file, so that the reader runs out of records
    if arguments.case == "unreadable":
        with open(arguments.base, "rb") as base, open(arguments.out, "wb") as out:
            out.write(base.read(4096))
        print(f"wrote the first 4096 bytes of {arguments.base} to {arguments.out}")
        return

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.base} has no cell {arguments.top}")

    if arguments.case == "renamed":
        top.name = f"{arguments.top}_renamed"
        print(f"renamed {arguments.top} to {top.name}")
    elif arguments.case == "moved":
        instance = next((instance for instance in top.each_inst()
                         if layout.cell_name(instance.cell_index).startswith("DFF")), None)
        if instance is None:
            sys.exit(f"{arguments.top} places no flip-flop")
        instance.transform(db.Trans(db.Vector(round(MOVE / layout.dbu), 0)))
        print(f"moved {layout.cell_name(instance.cell_index)} in {arguments.top} by {MOVE} um to {instance.dcplx_trans}")
    else:
        layer = LAYERS[arguments.case]
        box = free_spot(layout, top, layer)
        top.shapes(layout.layer(*layer)).insert(box)
        print(f"added box {box} um on {layer[0]}/{layer[1]} in {arguments.top}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
