#!/usr/bin/env python3
# ==========================================================================
# well_taps_cases.py  tied and untied n-well layouts for well_taps.py
# ==========================================================================

# Usage: $PYTHON_EXE tests/checks/well_taps_cases.py WORK_DIR
import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: well_taps_cases.py WORK_DIR")
os.makedirs(sys.argv[1], exist_ok=True)

# Sizes in database units of 0.25 nm, as in the kit's GDS
DBU = 0.00025
ROW_HEIGHT = 1080
STRIP_LENGTH = 40 * 432
TAP_WIDTH = 432
STRIP_BOTTOMS = (540, 4 * ROW_HEIGHT + 540)


def write_case(name, tapped_strips):
    layout = db.Layout()
    layout.dbu = DBU
    nwell = layout.layer(1, 0)

    # Stand-in tap cell, n-well over its upper half
    tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
    tap.shapes(nwell).insert(db.Box(0, 540, TAP_WIDTH, ROW_HEIGHT))

    # Two strips three rows apart, so they never merge
    top = layout.create_cell("well_taps_" + name)
    for index, bottom in enumerate(STRIP_BOTTOMS):
        top.shapes(nwell).insert(db.Box(0, bottom, STRIP_LENGTH, bottom + 540))
        if index in tapped_strips:
            offset = db.Trans(STRIP_LENGTH // 2, bottom - 540)
            top.insert(db.CellInstArray(tap.cell_index(), offset))

    path = os.path.join(sys.argv[1], f"well_taps_{name}.gds")
    layout.write(path)
    print(f"well_taps_cases: wrote {path}")


write_case("untied", {0})
write_case("tied", {0, 1})
