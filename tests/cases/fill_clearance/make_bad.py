"""Tile GDS with a Metal1 fill square over a drawn Metal1 shape"""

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

    # Find the longest Metal1 shape of the block's own layout, a supply rail
    longest = None
    for shape in top.shapes(wires).each():
        box = shape.bbox()
        if longest is None or max(box.width(), box.height()) > max(longest.width(), longest.height()):
            longest = box
    if longest is None:
        raise SystemExit("make_bad: no Metal1 shape in " + top.name)

    # Lay a 1 um fill square on its centre
    centre = longest.center()
    half = int(round(0.5 / layout.dbu))
    cell = layout.create_cell("fill_bad_Metal1")
    cell.shapes(layout.layer(8, 22)).insert(db.Box(-half, -half, half, half))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(centre.x, centre.y)))
    layout.write(target)
    print("make_bad: a Metal1 fill square over the shape at %s" % longest.to_dtype(layout.dbu))


if __name__ == "__main__":
    main()
