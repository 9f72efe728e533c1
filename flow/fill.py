"""Metal and Activ fill of a routed level's GDS"""

import argparse
import multiprocessing
import multiprocessing.connection
import os
import re
import sys
import time

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24

# Layer: GDS number, keep-out from drawn shapes (um), gap between fill
# shapes (um), and the fill shapes (width, height in um), largest first;
# each later shape fills what the ones before it left. The kit's filler
# rules: Metal1..Metal5 fill at least 1.0 wide and 0.42 apart, TopMetal
# fill at least 5.0 wide and 3.0 apart, Activ fill 1.0 to 5.0 wide and
# 0.42 apart. Metal2 and Metal3, the busiest routing layers, need the
# kit's least distance of 0.42 to reach 35% at the top; Metal4 and Metal5
# keep 0.5. Metal5 takes wider gaps, 1.5 um, so as to stay well under its
# 60% maximum; at 2 um, with the top's signal wires and the tiles' supply
# straps to keep clear of, it reached only 34.6%. The narrow shapes run along each layer's routing
# direction (Metal1, Metal3 and Metal5 across, Metal2 and Metal4 upright),
# so that they fit between wires. TopMetal fill keeps 5 um from the
# supply straps, the distance that wide TopMetal2 lines keep.
LAYERS = {
    "Activ": (1, 1.1, 0.6, [(4.0, 4.0), (1.0, 1.0)]),
    "Metal1": (8, 0.42, 0.6, [(2.0, 2.0), (4.0, 1.0), (1.0, 1.0)]),
    "Metal2": (10, 0.42, 0.42, [(3.0, 3.0), (1.0, 4.0), (1.0, 1.0)]),
    "Metal3": (30, 0.42, 0.42, [(3.0, 3.0), (4.0, 1.0), (1.0, 1.0)]),
    "Metal4": (50, 0.5, 0.5, [(3.0, 3.0), (1.0, 4.0), (1.0, 1.0)]),
    "Metal5": (67, 0.5, 1.5, [(3.0, 3.0), (4.0, 1.0)]),
    "TopMetal1": (126, 5.0, 3.0, [(6.0, 6.0), (5.0, 5.0)]),
    "TopMetal2": (134, 5.0, 3.0, [(6.0, 6.0), (5.0, 5.0)]),
}

# The kit's largest fill shape (um), on either side of its bounding box:
# Activ fill (AFil.a) and Metal1 to Metal5 fill (M1Fil.a2 to M5Fil.a2).
# TopMetal fill has no largest size. The check holds each shape as placed,
# after merging, since the kit's deck reads the layer merged.
FILL_MAX = {"Activ": 5.0, "Metal1": 5.0, "Metal2": 5.0, "Metal3": 5.0, "Metal4": 5.0, "Metal5": 5.0}

# Layers that each level fills
# The tile fills Metal1 alone. Its fill enters its abstract as
# obstructions, and the top routes signals over the tiles on Metal2 to
# Metal5, so the top fills those layers over the tiles, clear of the tiles'
# drawn shapes and of its own wires. A tile's fill on them would either
# block the top's routes or, left out of the abstract, collide with them.
# The top fills Metal1 outside the tiles and SRAMs, Metal2 to Metal4
# outside the SRAMs, Metal5, TopMetal1 and TopMetal2 over the whole die,
# and Activ outside every cell, tile and SRAM. The metal fill also goes
# into the routed database as a list of boxes, which the final stage adds
# before it extracts parasitics; Activ is no layer of the database.
LEVEL_LAYERS = {
    "tile": ["Metal1"],
    "top": ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
}

# Distance of fill from the level's outline (um): the top's wires reach a
# tile's pins at its edge
EDGE = {"tile": 1.5, "top": 2.0}

# Layers that the top fills over the tiles, and over the SRAMs
OVER_TILES = ("Metal2", "Metal3", "Metal4", "Metal5")
OVER_SRAMS = ("Metal5", "TopMetal1", "TopMetal2")

# Other layers that keep Activ fill away (GDS number, distance in um), after
# the kit's Activ filler rules: gate poly and contacts 1.1, well edges 1.0,
# PWell block edges 1.5
ACTIV_KEEPOUTS = [(5, 1.1), (6, 1.1)]
ACTIV_EDGE_KEEPOUTS = [(31, 1.0), (46, 1.5)]
NO_METAL_FILL = (160, 0)
# The kit's drawing grid (um)
GRID = 0.005
TILE = "lmm_tile"
SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TRANS = (26, 0)


def die_area(def_path):
    """The die's corners in microns, from the DEF's DIEAREA."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise SystemExit("fill: DIEAREA before UNITS in " + def_path)
                x0, y0, x1, y1 = (int(v) / units for v in match.groups())
                return x0, y0, x1, y1
    raise SystemExit("fill: no DIEAREA in " + def_path)


def region_of(layout, top, number, datatype, skip=()):
    """Every shape of one layer and datatype, flat and merged, leaving out
    the insides of the named cells."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    present = [name for name in skip if layout.has_cell(name)]
    if present:
        shapes.unselect_cells([layout.cell(name).cell_index() for name in present])
    region = db.Region(shapes)
    region.merge()
    return region


def merged_area(layout, region):
    """Area (um2) of a region, overlaps counted once."""
    return region.merged().area() * layout.dbu * layout.dbu


def block_areas(layout, top, number, skip):
    """Area (um2) of a layer's drawn and fill shapes in each skipped block,
    times its instances (blocks do not overlap)."""
    areas = []
    for name in skip:
        if layout.has_cell(name):
            cell = layout.cell(name)
            count = sum(inst.size() for inst in top.each_inst() if inst.cell.name == name)
            region = db.Region()
            for datatype in (0, 2, FILLER):
                region += region_of(layout, cell, number, datatype)
            areas.append(count * merged_area(layout, region))
    return areas


def layer_area(top_area, blocks):
    """Area (um2) of a layer's drawn and fill shapes: the top's own, and
    each skipped block's."""
    total = top_area
    for area in blocks:
        total += area
    return total


def sized(region, layout, microns):
    return region.sized(int(round(microns / layout.dbu)))


def block_outlines(layout, top, names):
    """Outlines of the instances of the named cells (tiles, SRAMs)."""
    region = db.Region()
    for inst in top.each_inst():
        if inst.cell.name in names:
            region.insert(inst.bbox())
    region.merge()
    return region


def cell_outlines(layout, top):
    """Outlines of every instance in the top cell."""
    region = db.Region()
    for inst in top.each_inst():
        region.insert(inst.bbox())
    region.merge()
    return region


def fill_cell(layout, name, number, width, height, gap):
    """A cell with one fill shape, and its footprint with half the gap round it."""
    cell = layout.create_cell(name)
    w = int(round(width / layout.dbu))
    h = int(round(height / layout.dbu))
    half_gap = int(round(gap / 2 / layout.dbu))
    cell.shapes(layout.layer(number, FILLER)).insert(db.Box(0, 0, w, h))
    return cell, db.Box(-half_gap, -half_gap, w + half_gap, h + half_gap)


def fill(layout, top, free, name, number, gap, shapes):
    """Each shape in turn, in what the shapes before it left free. Returns
    the count and the fill cells that hold them, with their shapes' sizes."""
    placed = 0
    cells = []
    remaining = free.dup()
    for step, (width, height) in enumerate(shapes):
        cell, footprint = fill_cell(layout, "fill_%s_%gx%g" % (name, width, height), number, width, height, gap)
        # Keep what is left free for the next shape, if there is one
        left = db.Region() if step + 1 < len(shapes) else None
        # No origin: the pattern is aligned to each free polygon on its own
        top.fill_region(remaining, cell.cell_index(), footprint, None, left, db.Vector(0, 0), None)
        count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if count == 0:
            layout.delete_cell(cell.cell_index())
        else:
            cells.append((cell.cell_index(), width, height))
        placed += count
        remaining = left
    return placed, cells


def fill_boxes(layout, top, cells):
    """Each placed fill shape as a box, from the fill cells' instances."""
    indices = {index for index, width, height in cells}
    for inst in top.each_inst():
        if inst.cell_index not in indices:
            continue
        box = inst.cell.bbox()
        for trans in inst.cell_inst.each_cplx_trans():
            yield box.transformed(trans)


def layer_skip(level, name, skip):
    """Blocks whose insides a layer leaves out: where the top fills over
    the tiles, it reads their shapes."""
    return (SRAM,) if level == "top" and name in OVER_TILES else skip


def verify_layer(layout, top, level, name, skip, tiles, srams, inner, regions=None):
    """Check one layer's fill as placed: each fill shape keeps its layer's
    distance from every drawn shape of the layer (and Activ fill from gate
    poly and contacts), is no larger than the kit's largest fill shape,
    lies on the kit's grid and inside the fill area, and at the top keeps
    clear of the tiles and SRAMs whose layers it must not enter. Takes the regions of (layer, datatype) that the caller has read
    already. Returns the failures, one line each."""
    dbu = layout.dbu
    failures = []
    number, keepout, gap, shapes = LAYERS[name]
    skip_here = layer_skip(level, name, skip)
    regions = regions or {}

    def read(number, datatype):
        if (number, datatype) in regions:
            return regions[(number, datatype)]
        return region_of(layout, top, number, datatype, skip_here)

    filler = read(number, FILLER)
    if filler.is_empty():
        return ["fill: FAIL %s: no fill shape" % name]
    near = [(name, number, keepout)]
    if name == "Activ":
        near += [("GatPoly", 5, 1.1), ("Cont", 6, 1.1)]
    for other, other_number, distance in near:
        drawn = read(other_number, 0) + read(other_number, 2)
        close = filler.interacting(sized(drawn, layout, distance - dbu))
        if not close.is_empty():
            box = close.bbox().to_dtype(dbu)
            failures.append("fill: FAIL %s: %d fill shapes closer than %.2f um to drawn %s, within %s"
                            % (name, close.count(), distance, other, box))
    if name in FILL_MAX:
        largest = int(round(FILL_MAX[name] / dbu))
        large = [polygon.bbox() for polygon in filler.each()
                 if polygon.bbox().width() > largest or polygon.bbox().height() > largest]
        if large:
            failures.append("fill: FAIL %s: %d fill shapes larger than %.1f um on a side, the first at %s"
                            % (name, len(large), FILL_MAX[name], large[0].to_dtype(dbu)))
    step = int(round(GRID / dbu))
    off_grid = [polygon for polygon in filler.each()
                if any(point.x % step or point.y % step for point in polygon.each_point_hull())]
    if off_grid:
        failures.append("fill: FAIL %s: %d fill shapes off the %g um grid, the first at %s"
                        % (name, len(off_grid), GRID, off_grid[0].bbox().to_dtype(dbu)))
    outside = filler - inner
    if not outside.is_empty():
        failures.append("fill: FAIL %s: fill outside the fill area, within %s" % (name, outside.bbox().to_dtype(dbu)))
    if level == "top" and name not in OVER_SRAMS:
        inside = filler.interacting(srams if name in OVER_TILES else tiles + srams)
        if not inside.is_empty():
            failures.append("fill: FAIL %s: %d fill shapes on a tile or SRAM" % (name, inside.count()))
    return failures


# The level as read, set before the workers start; each worker holds its
# own copy and fills or checks one layer in it
LEVEL = {}


def verify_task(name):
    """Check one layer's fill in a worker."""
    level = LEVEL
    return verify_layer(level["layout"], level["top"], level["level"], name, level["skip"],
                        level["tiles"], level["srams"], level["inner"])


def fill_task(name):
    """Fill one layer in a worker, and check it there. Returns the report
    line, each fill cell's shape size and instances, the boxes of the fill
    and the check's failures."""
    start = time.time()
    level = LEVEL
    layout, top = level["layout"], level["top"]
    skip, tiles, srams, inner = level["skip"], level["tiles"], level["srams"], level["inner"]
    number, keepout, gap, shapes = LAYERS[name]

    def clear_of(region, distance):
        """Where no footprint may lie so that its shape keeps the distance
        from the region: a footprint holds half the gap round its shape,
        and a band of one grid step stops one from straddling. Every
        size is a multiple of the grid, so that the free area, and the
        fill that is aligned to it, stay on the grid."""
        return sized(region, layout, max(distance - gap / 2, GRID))

    # Free area of the layer; the layer's shapes are read once, for the
    # free area, the density before and after, and the check
    skip_here = layer_skip(level["level"], name, skip)
    regions = {(number, datatype): region_of(layout, top, number, datatype, skip_here) for datatype in (0, 2, FILLER)}
    blocks = block_areas(layout, top, number, skip_here)
    top_area = merged_area(layout, regions[(number, 0)] + regions[(number, 2)] + regions[(number, FILLER)])
    drawn_pct = 100.0 * layer_area(top_area, blocks) / level["die_um2"]
    drawn = regions[(number, 0)] + regions[(number, 2)]
    drawn.merge()
    blocked = clear_of(drawn, keepout)
    blocked += region_of(layout, top, number, NOFILL, skip_here) + region_of(layout, top, number, SLIT, skip_here)
    if name == "Activ":
        for other, distance in ACTIV_KEEPOUTS:
            blocked += clear_of(region_of(layout, top, other, 0, skip), distance)
        for other, distance in ACTIV_EDGE_KEEPOUTS:
            well = region_of(layout, top, other, 0 if other == 31 else 21, skip)
            band = max(distance - gap / 2, GRID)
            blocked += sized(well, layout, band) - sized(well, layout, -band)
        blocked += clear_of(cell_outlines(layout, top), 1.1)
    else:
        blocked += level["no_metal_fill"] + level["trans"]
        if level["level"] == "top" and name not in OVER_TILES and name not in OVER_SRAMS:
            blocked += clear_of(tiles, 1.0)
        if level["level"] == "top" and name not in OVER_SRAMS:
            blocked += clear_of(srams, 1.0)
    free = inner - blocked

    # Fill, and check what was placed
    squares, cells = fill(layout, top, free, name, number, gap, shapes)
    regions[(number, FILLER)] = region_of(layout, top, number, FILLER, skip_here)
    top_area = merged_area(layout, drawn + regions[(number, FILLER)])
    filled_pct = 100.0 * layer_area(top_area, blocks) / level["die_um2"]
    failures = verify_layer(layout, top, level["level"], name, skip, tiles, srams, inner, regions)

    # Hand back each fill cell's instances, and the fill as boxes
    placed = []
    for index, width, height in cells:
        instances = [instance_fields(inst.cell_inst) for inst in top.each_inst() if inst.cell_index == index]
        placed.append((width, height, instances))
    boxes = [(box.left, box.bottom, box.right, box.top) for box in fill_boxes(layout, top, cells)]
    return {"name": name, "line": "%s %d %.2f %.2f" % (name, squares, drawn_pct, filled_pct), "cells": placed,
            "boxes": boxes, "failures": failures, "seconds": time.time() - start}


def instance_fields(array):
    """A fill instance or array as plain numbers."""
    trans = array.trans
    fields = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        fields += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return fields


def instance_array(index, fields):
    """The fill instance or array that instance_fields describes."""
    trans = db.Trans(fields[0], fields[1], fields[2], fields[3])
    if len(fields) == 4:
        return db.CellInstArray(index, trans)
    return db.CellInstArray(index, trans, db.Vector(fields[4], fields[5]), db.Vector(fields[6], fields[7]),
                            fields[8], fields[9])


def run_task(task, name, sender):
    """Run a task in a worker and send its result."""
    sender.send(task(name))
    sender.close()


def run_layers(task, names, workers):
    """Run a task on each layer, each in a worker forked from the level as
    read, at most the given number at a time, and return the results in the
    order of the names. The layers do not depend on each other, so the
    worker count changes only the time. A worker that stops without a
    result, for want of memory say, stops the step."""
    context = multiprocessing.get_context("fork")
    waiting = list(names)
    running = {}
    results = {}
    while waiting or running:
        # Start workers up to the count
        while waiting and len(running) < workers:
            name = waiting.pop(0)
            receiver, sender = context.Pipe(duplex=False)
            process = context.Process(target=run_task, args=(task, name, sender))
            process.start()
            sender.close()
            running[receiver] = (name, process)

        # Collect each result as it comes
        for receiver in multiprocessing.connection.wait(list(running)):
            name, process = running.pop(receiver)
            try:
                results[name] = receiver.recv()
            except EOFError:
                results[name] = None
            process.join()
            if results[name] is None or process.exitcode != 0:
                raise SystemExit("fill: the worker of %s stopped with exit code %s" % (name, process.exitcode))
            print("fill: %s done, %d of %d layers" % (name, len(results), len(names)), flush=True)
    return [results[name] for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVEL_LAYERS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--shapes", help="also write the metal fill as boxes, for the routed database")
    parser.add_argument("--verify-only", action="store_true",
                        help="check the fill already in --in, and write nothing")
    parser.add_argument("--workers", type=int, default=int(os.environ.get("FILL_WORKERS", "8")),
                        help="processes, one layer each at a time (FILL_WORKERS, else 8)")
    args = parser.parse_args()
    if not args.verify_only and not (args.out and args.report and args.shapes):
        parser.error("--out, --report and --shapes are needed unless --verify-only is given")
    if args.workers < 1:
        parser.error("--workers must be at least 1")

    layout = db.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("fill: %d top cells in %s" % (len(tops), args.source))
    top = tops[0]
    dbu = layout.dbu
    x0, y0, x1, y1 = die_area(args.def_path)
    die = db.Region(db.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu))))
    inner = sized(die, layout, -EDGE[args.level])

    tiles = block_outlines(layout, top, {TILE})
    srams = block_outlines(layout, top, {SRAM})
    # The blocks' insides are never filled at the top, and their outlines
    # keep fill out of their layers, so their shapes are not read there
    skip = (TILE, SRAM) if args.level == "top" else ()
    if args.level == "top" and (tiles.count() != 4 or srams.count() != 10):
        raise SystemExit("fill: expected 4 tiles and 10 SRAMs, found %d and %d" % (tiles.count(), srams.count()))
    LEVEL.update(layout=layout, top=top, level=args.level, skip=skip, tiles=tiles, srams=srams, inner=inner,
                 die_um2=die.area() * dbu * dbu)
    names = LEVEL_LAYERS[args.level]
    print("fill: %d layers of %s on %d workers" % (len(names), top.name, min(args.workers, len(names))), flush=True)
    if args.verify_only:
        failures = [line for lines in run_layers(verify_task, names, args.workers) for line in lines]
        print("\n".join(failures) if failures else "fill: every fill shape keeps its distances")
        return 1 if failures else 0

    # Shapes that keep fill off every metal layer
    LEVEL.update(no_metal_fill=region_of(layout, top, *NO_METAL_FILL, skip),
                 trans=sized(region_of(layout, top, *TRANS, skip), layout, 1.0))

    # Fill and check each layer in its own worker
    results = run_layers(fill_task, names, args.workers)
    lines = ["# Fill of %s (%s level), by flow/fill.py" % (top.name, args.level),
             "# layer shapes before_pct after_pct"]
    for result in results:
        lines.append(result["line"])
        print("%s (%.0f s)" % (result["line"], result["seconds"]), flush=True)
    failures = [line for result in results for line in result["failures"]]
    if failures:
        print("\n".join(failures))
        return 1
    print("fill: every fill shape keeps its distances")

    # Place the workers' fill cells in the level, and see that the level
    # then holds each worker's boxes, no more and no fewer
    placed = {}
    for name, result in zip(names, results):
        number, keepout, gap, shapes = LAYERS[name]
        placed[name] = []
        for width, height, instances in result["cells"]:
            cell = fill_cell(layout, "fill_%s_%gx%g" % (name, width, height), number, width, height, gap)[0]
            for fields in instances:
                top.insert(instance_array(cell.cell_index(), fields))
            placed[name].append((cell.cell_index(), width, height))
        boxes = [(box.left, box.bottom, box.right, box.top) for box in fill_boxes(layout, top, placed[name])]
        if sorted(boxes) != sorted(result["boxes"]):
            raise SystemExit("fill: FAIL %s: the placed fill (%d shapes) differs from the worker's (%d shapes)"
                             % (name, len(boxes), len(result["boxes"])))
        result["boxes"] = boxes

    # Write without dates, as the merge does, so that one layout gives one
    # file; the library keeps the merged GDS's name
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or top.name
    layout.write(args.out, options)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the metal fill for the routed database, in database units of
    # 1 nm; Activ is no layer of the database and stays in the GDS alone
    if layout.dbu != 0.001:
        raise SystemExit("fill: the GDS's unit is %g um, not 0.001" % layout.dbu)
    count = 0
    with open(args.shapes, "w") as handle:
        handle.write("# Metal fill of %s, by flow/fill.py: layer x1 y1 x2 y2 in nm\n" % top.name)
        for name, result in zip(names, results):
            if name == "Activ":
                continue
            for box in result["boxes"]:
                handle.write("%s %d %d %d %d\n" % ((name,) + box))
                count += 1
    print("fill: %d metal fill shapes written for the database" % count)

if __name__ == "__main__":
    sys.exit(main())
