#!/usr/bin/env python3
# TopMetal2 spacing of wide lines (TM2.bR)

import argparse
import os
import sys

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    failed = results.count(False)
    print(f"check_tm2: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Spacing of TopMetal2 lines wider than 5 um in a GDS")
    parser.add_argument("gds", help="GDS of the block")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    args = parser.parse_args()
    layer, datatype = (int(part) for part in args.layer.split("/"))

    # read the layout
    print(f"check_tm2: reading {args.gds}", flush=True)
    if not os.path.isfile(args.gds):
        check("read GDS", False, f"missing file {args.gds}")
        return finish()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check("read GDS", False, f"unreadable: {str(error).splitlines()[0]}")
        return finish()
    tops = list(layout.top_cells())
    check("read GDS", len(tops) > 0, f"{layout.cells()} cells, top {' '.join(cell.name for cell in tops) or 'none'}, "
          f"database unit {layout.dbu} um")
    if not tops:
        return finish()

    # collect the TopMetal2 shapes of every top cell, flattened
    region = db.Region()
    shapes = 0
    index = layout.find_layer(layer, datatype)
    if index is not None:
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            region.insert(iterator)
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
    merged = region.merged()
    print(f"check_tm2: {shapes} shapes were found on {args.layer} (TopMetal2), {merged.count()} after merging", flush=True)

    # keep the parts of lines wider than WIDE: an opening by half the width removes the rest
    half = int(round(WIDE / 2 / layout.dbu))
    wide = merged.sized(-half).sized(half) & merged
    wide_edges = wide.edges()
    print(f"check_tm2: {wide.count()} polygons wider than {WIDE:g} um", flush=True)

    # find gaps under SPACE next to a wide part, measured square to the edges
    pairs = merged.space_check(int(round(SPACE / layout.dbu)), False, db.Region.Projection)
    gaps = db.Region()
    for pair in pairs.each():
        next_to_wide = any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second))
        if next_to_wide:
            gaps.insert(pair.polygon(0))
    gaps.merge()

    # report every merged gap longer than RUN
    faults = []
    for gap in gaps.each():
        box = gap.bbox()
        run = max(box.width(), box.height()) * layout.dbu
        space = min(box.width(), box.height()) * layout.dbu
        if run > RUN:
            faults.append(f"{space:.3f} um over {run:.2f} um at ({box.left * layout.dbu:.2f}, "
                          f"{box.bottom * layout.dbu:.2f}) to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    check("TM2.bR", not faults,
          f"{len(faults)} violations (a line wider than {WIDE:g} um beside another, closer than {SPACE:g} um "
          f"over more than {RUN:g} um)" + (f": {'; '.join(faults[:6])}" if faults else ""))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
