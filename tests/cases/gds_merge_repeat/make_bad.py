"""Merged GDS with a structure written twice or dated, and a tile with a changed kit cell"""

import argparse
import os
import struct
import time

import klayout.db as db

BGNSTR = 0x0502
BGNSTR_LENGTH = 28
STRNAME = 0x0606
ENDSTR = 0x0700


def structure_bytes(data, name):
    """The bytes of one structure, from its BGNSTR to its ENDSTR."""
    offset = 0
    start = None
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if record == BGNSTR:
            start = offset
        elif record == STRNAME and data[offset + 4:offset + length].rstrip(b"\0").decode() != name:
            start = None
        elif record == ENDSTR and start is not None:
            return start, offset + length
        offset += length
    raise SystemExit("make_bad: no structure %s" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="a merged GDS")
    parser.add_argument("--block", required=True, help="a block's GDS")
    parser.add_argument("--cell", required=True, help="a kit cell that both hold")
    parser.add_argument("--out", required=True, help="folder of the bad inputs")
    args = parser.parse_args()

    # Write the cell's structure a second time, right after the first
    with open(args.level, "rb") as handle:
        data = handle.read()
    start, end = structure_bytes(data, args.cell)
    with open(os.path.join(args.out, "repeated.gds"), "wb") as handle:
        handle.write(data[:end] + data[start:end] + data[end:])
    print("make_bad: structure %s written twice in repeated.gds" % args.cell)

    # Date the cell's structure with the time of this run, as a writer with
    # dates would
    now = time.localtime()[:6]
    if struct.unpack_from(">HH", data, start) != (BGNSTR_LENGTH, BGNSTR):
        raise SystemExit("make_bad: structure %s does not start with a date record" % args.cell)
    dated = bytearray(data)
    struct.pack_into(">12h", dated, start + 4, *(now + now))
    with open(os.path.join(args.out, "dated.gds"), "wb") as handle:
        handle.write(dated)
    print("make_bad: structure %s dated %04d-%02d-%02d %02d:%02d:%02d in dated.gds" % ((args.cell,) + now))

    # Move one shape of the block's copy of the cell by one grid step
    layout = db.Layout()
    layout.read(args.block)
    cell = layout.cell(args.cell)
    if cell is None:
        raise SystemExit("make_bad: no cell %s in %s" % (args.cell, args.block))
    metal1 = layout.find_layer(8, 0)
    shapes = list(cell.shapes(metal1).each()) if metal1 is not None else []
    if not shapes:
        raise SystemExit("make_bad: no Metal1 shape in %s" % args.cell)
    shapes[0].transform(db.Trans(0, 5))
    print("make_bad: a Metal1 shape of %s moved up by 5 nm in %s" % (args.cell, os.path.basename(args.block)))
    layout.write(os.path.join(args.out, os.path.basename(args.block)))


if __name__ == "__main__":
    main()
