#!/usr/bin/env python3
# Write a GDS with two wide TopMetal2 lines 4 um apart

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="layout to copy")
parser.add_argument("--output", required=True)
parser.add_argument("--at", nargs=2, type=float, default=(20.0, 20.0), metavar=("X", "Y"),
                    help="lower left corner of the pair, in um")
parser.add_argument("--layer", default="134/0")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("tm2_close_lines: %s has %d top cells" % (args.gds, len(tops)))
number, datatype = (int(value) for value in args.layer.split("/"))
layer = layout.layer(number, datatype)

# two 10 um lines, 4 um apart, side by side over 60 um
x, y = args.at
pair = db.Region()
pair.insert(db.DBox(x, y, x + 10.0, y + 60.0).to_itype(layout.dbu))
pair.insert(db.DBox(x + 14.0, y, x + 24.0, y + 60.0).to_itype(layout.dbu))
existing = db.Region(tops[0].begin_shapes_rec(layer))
if not (existing & pair.sized(int(round(10.0 / layout.dbu)))).is_empty():
    sys.exit("tm2_close_lines: TopMetal2 already lies within 10 um of (%.1f %.1f), choose another place" % (x, y))
tops[0].shapes(layer).insert(pair)

layout.write(args.output)
print("tm2_close_lines: wrote %s with two 10 um TopMetal2 lines 4 um apart over 60 um at (%.1f %.1f)" %
      (args.output, x, y))
