#!/usr/bin/env python3
# ==========================================================================
# well_taps.py  n-well regions of a GDS that reach no tap
# ==========================================================================

# Usage: $PYTHON_EXE scripts/well_taps.py LAYOUT.gds [TOP_CELL]
import sys
import time

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_"
EXAMPLES = 10


def fail(message, status=1):
    print(f"well_taps FAIL: {message}")
    sys.exit(status)


if len(sys.argv) not in (2, 3):
    fail("usage: well_taps.py LAYOUT.gds [TOP_CELL]", 2)
start = time.time()

# --------------------------------------------------------------------------
# Layout and top cell
# --------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {str(error).splitlines()[0]}")

if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        fail(f"no cell {sys.argv[2]} in {sys.argv[1]}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {sys.argv[1]}, name one")
    top = tops[0]

nwell = layout.find_layer(*NWELL)
if nwell is None:
    fail(f"no NWELL layer {NWELL[0]}/{NWELL[1]} in {sys.argv[1]}")

# --------------------------------------------------------------------------
# Tap cells under the top
# --------------------------------------------------------------------------
called = set(top.called_cells())
taps = [cell.cell_index() for cell in layout.each_cell()
        if cell.name.startswith(TAP_PREFIX) and cell.cell_index() in called]
if not taps:
    fail(f"no {TAP_PREFIX}* cell is placed under {top.name}")

placements = top.begin_instances_rec()
placements.targets = taps
tap_count = sum(1 for _ in placements.each())

# --------------------------------------------------------------------------
# Merged n-wells and tap wells, flat
# --------------------------------------------------------------------------
wells = db.Region(top.begin_shapes_rec(nwell))
if wells.is_empty():
    fail(f"no NWELL shapes under {top.name}")
wells.merge()

# Only the tap cells and their children are selected, so the region holds
# the n-well of each placed tap and nothing else.
tap_shapes = top.begin_shapes_rec(nwell)
tap_shapes.unselect_all_cells()
tap_shapes.select_cells(taps)
tap_wells = db.Region(tap_shapes)
if tap_wells.is_empty():
    fail(f"the {tap_count} placed tap cells hold no NWELL shapes")

untied = wells.not_interacting(tap_wells)

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
region_count = wells.count()
untied_count = untied.count()
tap_word = "tap" if tap_count == 1 else "taps"
print(f"well_taps: {region_count} n-well regions, {untied_count} without a tap "
      f"({tap_count} {tap_word} under {top.name}, {time.time() - start:.1f} s)")

for index, polygon in enumerate(untied.each()):
    if index == EXAMPLES:
        break
    centre = polygon.bbox().center().to_dtype(layout.dbu)
    print(f"well_taps:   untied n-well at ({centre.x:.3f}, {centre.y:.3f}) um")

if untied_count:
    fail(f"{untied_count} of {region_count} n-well regions touch no {TAP_PREFIX}* n-well")
print("well_taps PASS")
