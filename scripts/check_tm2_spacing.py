#!/usr/bin/env python3
# TopMetal2 spacing next to wide lines (TM2.bR) in a GDS
import argparse
import os
import sys

import klayout.db as db

# Layers from the kit's layer map
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
INDUCTOR = (27, 0)

# TM2.bR limits in um
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

SHOWN = 20


def fail(top, text):
    print("TM2 SPACING FAIL %s: %s" % (top, text))
    return 1


def layer_region(layout, cell, layer):
    index = layout.find_layer(db.LayerInfo(*layer))
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def side_by_side(first, second):
    dx = first.dx() / first.length()
    dy = first.dy() / first.length()
    along = [point.x * dx + point.y * dy for point in (first.p1, first.p2, second.p1, second.p2)]
    return min(max(along[0:2]), max(along[2:4])) - max(min(along[0:2]), min(along[2:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="rgs")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        return fail(args.top, "no file %s" % args.gds)

    # Read only the layers the rule needs
    options = db.LoadLayoutOptions()
    for layer in (TOPMETAL2, TOPMETAL2_FILL, INDUCTOR):
        options.layer_map.map("%d/%d" % layer)
    options.create_other_layers = False

    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except Exception as error:
        return fail(args.top, "cannot read %s (%s)" % (args.gds, str(error).splitlines()[0]))

    cell = layout.cell(args.top)
    if cell is None:
        return fail(args.top, "no cell %s in %s" % (args.top, args.gds))

    dbu = layout.dbu
    # The kit's deck checks drawn shapes only, but fill is metal on the same mask, so we add it
    metal = layer_region(layout, cell, TOPMETAL2) + layer_region(layout, cell, TOPMETAL2_FILL)
    shapes = metal.count()
    metal.merge()
    area = metal.area() * dbu * dbu
    if metal.is_empty():
        extent = "no bounding box"
    else:
        box = metal.bbox().to_dtype(dbu)
        extent = "bounding box (%.3f, %.3f) (%.3f, %.3f) um" % (box.left, box.bottom, box.right, box.top)
    summary = "%d TopMetal2 shapes, %.3f um2, %s" % (shapes, area, extent)

    # Wide parts of lines, as the kit's deck derives them
    # A line exactly WIDTH wide vanishes in the undersize, so only wider lines count as wide.
    half_width = round(WIDTH / 2 / dbu)
    wide = (metal - layer_region(layout, cell, INDUCTOR)).sized(-half_width).sized(half_width)

    # The run must exceed RUN, so the least projection is one database unit more.
    # Shielding stays off. With it, the edges of the wide region shield the metal edges they lie
    # on, which hides every gap between two wide lines (the kit's deck misses those).
    pairs = metal.separation_check(wide, round(SPACE / dbu), False, db.Metrics.Euclidian, None,
                                   round(RUN / dbu) + 1, None, False)

    # Both lines of a wide pair flag the same gap, so count merged markers
    # Markers are grown by one database unit to keep zero-distance pairs.
    markers = pairs.polygons(1).merged()
    for marker in list(markers.each())[:SHOWN]:
        members = list(pairs.interacting(db.Region(marker)).each())
        gap = min(pair.distance() for pair in members) * dbu
        run = max(side_by_side(pair.first, pair.second) for pair in members) * dbu
        box = db.Box()
        for pair in members:
            box += pair.bbox()
        box = box.to_dtype(dbu)
        print("TM2.bR space %.3f um over %.3f um at (%.3f, %.3f) (%.3f, %.3f)"
              % (gap, run, box.left, box.bottom, box.right, box.top))
    if markers.count() > SHOWN:
        print("%d more not shown" % (markers.count() - SHOWN))

    if not markers.is_empty():
        return fail(args.top, "%d TM2.bR violations, %s" % (markers.count(), summary))
    print("TM2 SPACING PASS %s: no TM2.bR violation, %s" % (args.top, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
