"""Tile GDS with one Metal2 fill square laid over a drawn Metal2 wire.

The fill step's own check must refuse it (make fill-bad). Run with the
klayout module on the Python path:

    python3 make_bad.py final.gds bad.gds
"""

import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    wires = layout.find_layer(10, 0)
    if wires is None:
        raise SystemExit("make_bad: no Metal2 in " + source)
    # The longest Metal2 shape of the block's own routing
    longest = None
    for shape in top.shapes(wires).each():
        box = shape.bbox()
        if longest is None or box.height() > longest.height():
            longest = box
    if longest is None:
        raise SystemExit("make_bad: no Metal2 wire in " + top.name)
    centre = longest.center()
    half = int(round(0.5 / layout.dbu))
    cell = layout.create_cell("fill_bad_Metal2")
    cell.shapes(layout.layer(10, 22)).insert(db.Box(-half, -half, half, half))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(centre.x, centre.y)))
    layout.write(target)
    print("make_bad: a Metal2 fill square over the wire at %s" % longest.to_dtype(layout.dbu))


if __name__ == "__main__":
    main()
