#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import sys

import klayout.db as db

# The kit's TM2.bR: lines wider than 5 um that run side by side for more than 50 um keep 5 um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SHOWN = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell", help="top cell, the only one by default")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing in the kit's layer map")
    parser.add_argument("--no-topmetal2", action="store_true",
                        help="the level must have no TopMetal2 at all, as a partition")
    args = parser.parse_args()

    # Load the layout and its TopMetal2
    print("check_tm2_spacing: reading %s" % args.gds, flush=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print("FAIL %s: %s" % (args.level, error))
        return 1
    if args.cell:
        top = layout.cell(args.cell)
        if top is None:
            print("FAIL %s: no cell %s in %s" % (args.level, args.cell, args.gds))
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print("FAIL %s: %d top cells in %s, name one with --cell" % (args.level, len(tops), args.gds))
            return 1
        top = tops[0]
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    shapes = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    count = shapes.count()
    print("check_tm2_spacing: %s cell %s, %d TopMetal2 shapes on %s" % (args.level, top.name, count, args.layer),
          flush=True)

    # A level without TopMetal2 passes only when it has none
    if args.no_topmetal2:
        if count:
            box = shapes.bbox()
            print("FAIL %s: %d TopMetal2 shapes where the level must have none, within (%.2f %.2f) (%.2f %.2f)" %
                  (args.level, count, box.left * layout.dbu, box.bottom * layout.dbu,
                   box.right * layout.dbu, box.top * layout.dbu))
            return 1
        print("PASS %s: no TopMetal2, as the level must have" % args.level)
        return 0
    if count == 0:
        print("FAIL %s: no TopMetal2 on %s in %s" % (args.level, args.layer, args.gds))
        return 1

    # Keep the parts wider than 5 um, then measure every facing edge against them
    merged = shapes.merged()
    half = int(round(WIDE / 2.0 / layout.dbu))
    wide = merged.sized(-half).sized(half)
    print("check_tm2_spacing: %d merged polygons, %d of them with parts wider than %.1f um" %
          (merged.count(), wide.count(), WIDE), flush=True)

    # Shielding stays off, because a wide line that is its own neighbour's shield would hide the
    # pair. Nothing fits between two lines 5 um apart, so no pair is seen through a third line.
    # Each pair comes back once from either side and is kept once.
    violations = merged.separation_check(wide, int(round(SPACE / layout.dbu)), False, db.Region.Projection,
                                         None, int(round(RUN / layout.dbu)) + 1, None, False)
    found = {}
    for pair in violations.each():
        box = pair.bbox()
        found.setdefault((box.left, box.bottom, box.right, box.top), pair)
    found = [found[key] for key in sorted(found)]
    for pair in found[:SHOWN]:
        box = pair.bbox()
        print("  %.3f um apart over %.2f um, (%.2f %.2f) to (%.2f %.2f)" %
              (pair.distance() * layout.dbu, min(pair.first.length(), pair.second.length()) * layout.dbu,
               box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    if len(found) > SHOWN:
        print("  and %d more" % (len(found) - SHOWN))

    verdict = "PASS" if not found else "FAIL"
    print("%s %s: %d TopMetal2 shapes, %d places closer than %.1f um to a line wider than %.1f um over more than "
          "%.0f um" % (verdict, args.level, count, len(found), SPACE, WIDE, RUN))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
