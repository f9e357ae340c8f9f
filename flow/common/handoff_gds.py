#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py    Top cell and macro placements of a hand-off GDS
# ==============================================================================

import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT",
                    help="placements of CELL anywhere below the top")
arguments = parser.parse_args()


def fail(message):
    print(f"handoff_gds: FAIL {message}")
    sys.exit(1)


def placements(layout, cell_index, memo):
    """Placements of every cell below cell_index, counted through the hierarchy."""
    if cell_index in memo:
        return memo[cell_index]
    counts = {}
    for instance in layout.cell(cell_index).each_inst():
        child = instance.cell_index
        copies = instance.size()
        counts[child] = counts.get(child, 0) + copies
        for grandchild, count in placements(layout, child, memo).items():
            counts[grandchild] = counts.get(grandchild, 0) + copies * count
    memo[cell_index] = counts
    return counts


if not os.path.isfile(arguments.gds):
    fail(f"missing file {arguments.gds}")
layout = kdb.Layout()
layout.read(arguments.gds)

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"{arguments.gds} has top cells {tops}, not {arguments.top} alone")
top = layout.cell(arguments.top)
if top.bbox().empty():
    fail(f"{arguments.top} is empty")
counts = placements(layout, top.cell_index(), {})

# Macros
for entry in arguments.expect:
    name, _, wanted = entry.partition("=")
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {arguments.gds}")
    if cell.bbox().empty():
        fail(f"cell {name} holds no shapes")
    found = counts.get(cell.cell_index(), 0)
    if found != int(wanted):
        fail(f"{found} placements of {name} below {arguments.top}, expected {wanted}")
    print(f"handoff_gds: {name} placed {found} times, {cell.bbox().width() * layout.dbu:.2f} x "
          f"{cell.bbox().height() * layout.dbu:.2f} um")

box = top.bbox()
print(f"handoff_gds: {arguments.top} {box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um, "
      f"{len(counts)} cells below it")
print("PASS")
