"""Block layouts merged into a level's GDS"""

import argparse
import collections
import struct
import sys
import time

import klayout.db as db

# GDSII record types read by the structure name and date checks
BGNLIB = 0x0102
BGNSTR = 0x0502
STRNAME = 0x0606

# A library's and each structure's dates, modified and accessed, as six
# 2-byte fields each; every writer of the flow leaves them zero, so that one
# layout gives one file
DATE_LENGTH = 28
NO_DATE = bytes(24)


def structure_names(path):
    """Every structure name of a GDSII file, in file order, read from its
    records, so that a name written twice is seen as such."""
    names = []
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    expect_name = False
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise SystemExit("merge: record of length %d at byte %d of %s" % (length, offset, path))
        if record == BGNSTR:
            expect_name = True
        elif record == STRNAME:
            if not expect_name:
                raise SystemExit("merge: structure name outside a structure at byte %d of %s" % (offset, path))
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
            expect_name = False
        offset += length
    if not names:
        raise SystemExit("merge: no structure in " + path)
    return names


def date_records(data, path):
    """Offsets of the library's and the structures' date records."""
    offsets = []
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise SystemExit("merge: record of length %d at byte %d of %s" % (length, offset, path))
        if record in (BGNLIB, BGNSTR):
            if length != DATE_LENGTH:
                raise SystemExit("merge: date record of length %d at byte %d of %s" % (length, offset, path))
            offsets.append(offset)
        offset += length
    if not offsets:
        raise SystemExit("merge: no date record in " + path)
    return offsets


def without_dates(data, path):
    """The file's bytes with every date record set to zero."""
    fixed = bytearray(data)
    for offset in date_records(data, path):
        fixed[offset + 4:offset + DATE_LENGTH] = NO_DATE
    return bytes(fixed)


def check_dates(path):
    """Fail on a library or structure date that is not zero, which would
    make two builds of one layout differ."""
    with open(path, "rb") as handle:
        data = handle.read()
    offsets = date_records(data, path)
    dated = [offset for offset in offsets if data[offset + 4:offset + DATE_LENGTH] != NO_DATE]
    if dated:
        first = struct.unpack_from(">6h", data, dated[0] + 4)
        print("merge: FAIL %s: %d of %d library and structure records carry a date, the first %04d-%02d-%02d %02d:%02d:%02d"
              " at byte %d, where every date must be zero" % ((path, len(dated), len(offsets)) + first + (dated[0],)))
        return False
    print("merge: %s has %d library and structure records, each without a date" % (path, len(offsets)))
    return True


def check_names(path):
    """Fail on a structure name that the file defines more than once."""
    names = structure_names(path)
    repeated = sorted(name for name, count in collections.Counter(names).items() if count > 1)
    for name in repeated:
        print("merge: FAIL %s: structure %s is defined %d times" % (path, name, names.count(name)))
    if repeated:
        return False
    print("merge: %s defines %d structures, each once" % (path, len(names)))
    return True


def signature(layout, cell):
    """Shapes and references of one cell, independent of the layout that
    holds it: each shape with its layer and properties, and each reference
    with its cell's name, placement, array and properties."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    references = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        placement = str(array.cplx_trans)
        if array.is_regular_array():
            placement += " array %s %s %d %d" % (array.a, array.b, array.na, array.nb)
        properties = tuple(sorted(instance.properties().items())) if instance.has_prop_id() else ()
        references[(instance.cell.name, placement, str(properties))] += 1
    return shapes, references


def difference(first, second, names):
    """The first few items that two counters hold a different number of times."""
    lines = []
    for key in sorted(set(first) | set(second), key=str):
        if first[key] != second[key]:
            lines.append("%s: %d in %s, %d in %s"
                         % (" ".join(str(part) for part in key), first[key], names[0], second[key], names[1]))
            if len(lines) == 3:
                break
    return lines


def block_cells(layout, top):
    """The cells of a block below its top cell, children first."""
    cells = [layout.cell(index) for index in top.each_child_cell()]
    order = []
    seen = set()

    def visit(cell):
        if cell.cell_index() in seen:
            return
        seen.add(cell.cell_index())
        for index in cell.each_child_cell():
            visit(layout.cell(index))
        order.append(cell)

    for cell in cells:
        visit(cell)
    return order


def copy_cell(level, target, source, indices):
    """Copy a block cell's shapes and references into an empty cell of the
    level; its children are already in the level under their names."""
    target.copy_shapes(source)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = indices[instance.cell.name]
        if instance.has_prop_id():
            target.insert(array, level.properties_id(instance.properties()))
        else:
            target.insert(array)


def compare(first, first_cell, second, second_cell, names):
    """Fail, with the cell's name and the first differences, where two
    copies of a cell differ in shapes or references."""
    lines = []
    for kind, mine, theirs in zip(("shape", "reference"), signature(first, first_cell), signature(second, second_cell)):
        lines += ["merge:   %s %s" % (kind, line) for line in difference(mine, theirs, names)]
    if lines:
        print("merge: FAIL cell %s differs between %s and %s" % (first_cell.name, names[0], names[1]))
        print("\n".join(lines))
        raise SystemExit(1)


def merge(level, path, libraries):
    """Add one block's layout to the level. A cell that both hold is kept
    once, after its two copies are found equal; the others are copied, and
    those that a cell library holds are first compared with its copy."""
    block = db.Layout()
    block.read(path)
    if block.dbu != level.dbu:
        raise SystemExit("merge: FAIL %s: database unit %g um against the level's %g um" % (path, block.dbu, level.dbu))
    tops = block.top_cells()
    if len(tops) != 1:
        raise SystemExit("merge: FAIL %s: %d top cells" % (path, len(tops)))
    top = tops[0]
    slot = level.cell(top.name)
    if slot is None:
        raise SystemExit("merge: FAIL %s: the level has no cell %s to take it" % (path, top.name))
    if not slot.is_empty():
        raise SystemExit("merge: FAIL %s: the level's cell %s is not empty" % (path, top.name))

    # Compare each cell that both hold, and copy the block's own ones
    indices = {}
    shared = []
    added = []
    checked = 0
    for cell in block_cells(block, top):
        twin = level.cell(cell.name)
        if twin is not None:
            compare(block, cell, level, twin, (path, "the level"))
            shared.append(cell.name)
        else:
            for library in libraries:
                original = library.cell(cell.name)
                if original is not None:
                    compare(block, cell, library, original, (path, "its cell library"))
                    checked += 1
                    break
            twin = level.create_cell(cell.name)
            copy_cell(level, twin, cell, indices)
            added.append(cell.name)
        indices[cell.name] = twin.cell_index()
    copy_cell(level, slot, top, indices)
    print("merge: %s: %d cells equal to the level's and written once, %d cells added (%d equal to a library's),"
          " top cell %s" % (path, len(shared), len(added), checked, top.name))

    # See that each block cell now holds exactly the block's shapes and
    # references, once
    for cell in block_cells(block, top) + [top]:
        if signature(block, cell) != signature(level, level.cell(cell.name)):
            raise SystemExit("merge: FAIL cell %s differs from %s after the merge" % (cell.name, path))
    print("merge: every cell of %s holds its shapes and references once" % top.name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", help="the level's GDS with each block's cell left empty")
    parser.add_argument("--block", action="append", default=[], help="a block's GDS, whose top cell fills the empty one")
    parser.add_argument("--library", action="append", default=[], help="a cell library's GDS that the blocks took cells from")
    parser.add_argument("--out")
    parser.add_argument("--check", help="only check a GDS for structure names defined more than once, and for dates")
    args = parser.parse_args()
    start = time.time()
    if args.check:
        names = check_names(args.check)
        dates = check_dates(args.check)
        return 0 if names and dates else 1
    if not (args.source and args.out):
        parser.error("--in and --out are needed unless --check is given")

    # Copy a level without blocks as written, so that its GDS stays the
    # layout writer's own to the byte but for dates, which are set to zero
    if not check_names(args.source):
        return 1
    if not args.block:
        with open(args.source, "rb") as handle:
            data = handle.read()
        fixed = without_dates(data, args.source)
        with open(args.out, "wb") as handle:
            handle.write(fixed)
        changed = sum(first != second for first, second in zip(data, fixed))
        print("merge: no block to add, %s copied with %d bytes of dates set to zero" % (args.source, changed))
        return 0 if check_dates(args.out) else 1

    level = db.Layout()
    level.read(args.source)
    tops = level.top_cells()
    if len(tops) != 1:
        raise SystemExit("merge: FAIL %s: %d top cells" % (args.source, len(tops)))
    libraries = []
    for path in args.library:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    for path in args.block:
        merge(level, path, libraries)

    # Write without dates, so that the same inputs give the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = level.meta_info_value("libname") or tops[0].name
    level.write(args.out, options)
    if not (check_names(args.out) and check_dates(args.out)):
        return 1
    print("merge: wrote %s in %.0f s" % (args.out, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
