"""Tile GDS with one Metal1 fill shape of 6 x 1 um, wider than the kit's
largest Metal1 fill shape of 5.0 um, laid along a Metal1 supply rail"""

import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    wires = layout.find_layer(8, 0)
    if wires is None:
        raise SystemExit("make_bad: no Metal1 in " + source)

    # The longest Metal1 shape of the block's own layout, a supply rail; the
    # other fill keeps its distance from the rail, so the new shape touches
    # no other fill shape and stays one shape when the layer is merged
    longest = None
    for shape in top.shapes(wires).each():
        box = shape.bbox()
        if longest is None or max(box.width(), box.height()) > max(longest.width(), longest.height()):
            longest = box
    if longest is None:
        raise SystemExit("make_bad: no Metal1 shape in " + top.name)

    # A 6 x 1 um fill shape on its centre, along it
    centre = longest.center()
    step = int(round(0.005 / layout.dbu))
    centre = db.Point(centre.x // step * step, centre.y // step * step)
    width, height = int(round(6.0 / layout.dbu)), int(round(1.0 / layout.dbu))
    if longest.height() > longest.width():
        width, height = height, width
    cell = layout.create_cell("fill_bad_Metal1_6x1")
    cell.shapes(layout.layer(8, 22)).insert(db.Box(-width // 2, -height // 2, width // 2, height // 2))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(centre.x, centre.y)))
    layout.write(target)
    print("make_bad: a 6 x 1 um Metal1 fill shape on the shape at %s" % longest.to_dtype(layout.dbu))


if __name__ == "__main__":
    main()
