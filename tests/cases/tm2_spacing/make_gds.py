#!/usr/bin/env python3
# Layouts at and just past each TM2.bR limit, written as tm2_good.gds and tm2_bad.gds
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write_case(path, gap, run, width):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(*TOPMETAL2)
    top = layout.create_cell("tm2_case")

    # Wide strap, 10 x 200 um
    strap = layout.create_cell("strap")
    strap.shapes(metal).insert(db.DBox(0, 0, 10, 200))

    # Two wide straps side by side, gap at the limit
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(0, 0))))
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(10 + gap, 0))))

    # A narrow line 3 um from a wide strap, run at the limit
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(100, 0))))
    top.shapes(metal).insert(db.DBox(113, 0, 115, run))

    # Two lines 3 um apart, width at the limit, in a turned subcell
    pair = layout.create_cell("line_pair")
    pair.shapes(metal).insert(db.DBox(0, 0, width, 200))
    pair.shapes(metal).insert(db.DBox(width + 3, 0, 2 * width + 3, 200))
    top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(500, 0))))

    layout.write(path)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    write_case(os.path.join(folder, "tm2_good.gds"), gap=5.0, run=50.0, width=5.0)
    write_case(os.path.join(folder, "tm2_bad.gds"), gap=4.99, run=50.01, width=5.01)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
