#!/usr/bin/env python3
# Masks that a metal-only change re-spins

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_PROPERTIES = os.path.join(KIT, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
METAL_ONLY = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
THREADS = 4
TIME_LIMIT = 1200

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    failed = results.count(False)
    print(f"mask_list: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def read_names(path):
    # name each layer number by the kit, every datatype alike
    print(f"mask_list: reading the layer names of {path}", flush=True)
    if not os.path.isfile(path):
        check("read layer properties", False, f"missing file {path}")
        return None
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        check("read layer properties", False, f"not XML: {error}")
        return None
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and found:
            names.setdefault(int(found.group(1)), set()).add(name.split(".")[0])
    check("read layer properties", bool(names), f"{len(names)} layer numbers named")
    return names or None


def read_layout(path, label):
    print(f"mask_list: reading the {label} GDS {path}", flush=True)
    if not os.path.isfile(path):
        check(f"read {label} GDS", False, f"missing file {path}")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(f"read {label} GDS", False, f"unreadable: {str(error).splitlines()[0]}")
        return None
    tops = list(layout.top_cells())
    check(f"read {label} GDS", len(tops) == 1, f"{layout.cells()} cells, top {' '.join(cell.name for cell in tops) or 'none'}, "
          f"database unit {layout.dbu} um")
    return layout if len(tops) == 1 else None


def shapes(layout, layer, store):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between a layout and its change")
    parser.add_argument("first", help="GDS of the start")
    parser.add_argument("second", help="GDS of the change")
    parser.add_argument("--out", help="write the layers that differ here, one a line")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT, help="seconds after which the comparison stops")
    args = parser.parse_args()
    start = time.monotonic()

    # read the names and both layouts
    names = read_names(args.layers)
    first = read_layout(args.first, "first")
    second = read_layout(args.second, "second")
    if names is None or first is None or second is None:
        return finish()
    same_unit = abs(first.dbu - second.dbu) < 1e-9
    check("database units", same_unit, f"{first.dbu} and {second.dbu} um")
    if not same_unit:
        return finish()

    # name every layer of either file
    layers = sorted({(info.layer, info.datatype) for layout in (first, second)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if len(names.get(layer, ())) != 1]
    check("layers named", not unnamed, f"{len(layers)} layers and datatypes in the two files"
          + (f"; without one kit name: {' '.join(unnamed[:8])}" if unnamed else ""))

    # XOR each layer and datatype, flat over the top cell
    store = db.DeepShapeStore()
    store.threads = THREADS
    print(f"mask_list: XOR of the top cells {first.top_cell().name} and {second.top_cell().name} in deep mode "
          f"with {THREADS} threads, leaving out texts, dates, library names and properties", flush=True)
    rows = {}
    for done, layer in enumerate(layers):
        begun = time.monotonic()
        if begun - start > args.time_limit:
            check("time limit", False, f"stopped after {begun - start:.0f} s, limit {args.time_limit:.0f} s, "
                  f"{len(layers) - done} layers and datatypes left")
            return finish()
        name = "/".join(sorted(names.get(layer[0], ()))) or "unnamed"
        regions = [shapes(first, layer, store), shapes(second, layer, store)]
        counts = [region.count() if region is not None else 0 for region in regions]
        if None in regions:
            difference = max(counts)
        else:
            difference = (regions[0] ^ regions[1]).count()
        print(f"mask_list: {layer[0]}/{layer[1]} {name}: {counts[0]} and {counts[1]} shapes, XOR {difference} "
              f"({time.monotonic() - begun:.1f} s)", flush=True)
        row = rows.setdefault(name, {"datatypes": [], "counts": [0, 0, 0]})
        row["datatypes"].append(f"{layer[0]}/{layer[1]}")
        for position, value in enumerate(counts + [difference]):
            row["counts"][position] += value

    # print the layers and those that differ
    width = max([len(name) for name in rows] + [5])
    kinds = max([len(" ".join(row["datatypes"])) for row in rows.values()] + [9])
    print("mask_list: shapes by layer", flush=True)
    print(f"  {'layer'.ljust(width)}  {'datatypes'.ljust(kinds)}  {'first':>10}  {'second':>10}  {'xor':>10}", flush=True)
    for name, row in rows.items():
        print(f"  {name.ljust(width)}  {' '.join(row['datatypes']).ljust(kinds)}  "
              + "  ".join(f"{value:>10}" for value in row["counts"]), flush=True)
    changed = [name for name, row in rows.items() if row["counts"][2]]
    outside = [name for name in changed if name not in METAL_ONLY]
    if changed:
        print(f"mask_list: {len(changed)} layers differ: {' '.join(changed)}", flush=True)
    else:
        print("mask_list: no layer differs, so no mask is re-spun", flush=True)
    check("metal-only change", not outside, f"{len(changed)} layers differ, "
          f"{len(outside)} of them outside {METAL_ONLY[0]} to {METAL_ONLY[4]} and {METAL_ONLY[5]} to {METAL_ONLY[8]}"
          + (f": {' '.join(outside)}" if outside else ""))

    # write the list
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(f"# Layers of {args.second} that differ from {args.first}, by a flat XOR of the top cell\n")
                handle.write("".join(f"{name}\n" for name in changed))
        except OSError as error:
            check("write mask list", False, f"cannot write {args.out}: {error.strerror}")
        else:
            print(f"mask_list: wrote {len(changed)} layers to {args.out}", flush=True)
    print(f"mask_list: {len(layers)} layers and datatypes compared in {time.monotonic() - start:.0f} s", flush=True)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
