#!/usr/bin/env python3
# Planted drawing fault in a built GDS

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("x", type=float, help="lower left corner in um")
parser.add_argument("y", type=float)
arguments = parser.parse_args()

# Add a met1 sliver 0.10 um wide, under the 0.14 um minimum width, to the top cell
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    print(f"damage: FAIL, {len(layout.top_cells())} top cells in {arguments.gds}", flush=True)
    sys.exit(1)
top = layout.top_cell()
top.shapes(layout.layer(68, 20)).insert(db.DBox(arguments.x, arguments.y, arguments.x + 0.10, arguments.y + 2.0))
layout.write(arguments.gds)
print(f"damage: met1 sliver 0.10 x 2.00 um at {arguments.x:.2f} {arguments.y:.2f} um in {arguments.gds}", flush=True)
