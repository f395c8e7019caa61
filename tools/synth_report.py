#!/usr/bin/env python3
"""Count cells and area of synthesized netlists by unit."""

import argparse
import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)", re.M)
FLIP_FLOP = re.compile(r"^\s*ff\s*\(", re.M)


def read_libraries(paths, macro_paths):
    cells = {}
    for path in paths + macro_paths:
        with open(path) as source:
            text = source.read()
        starts = list(CELL.finditer(text))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            area = AREA.search(body)
            name = start.group(1)
            if name in cells:
                continue
            if path in macro_paths:
                kind = "macro"
            elif name.startswith("sg13g2_buf_"):
                kind = "buffer"
            elif name.startswith("sg13g2_tie"):
                kind = "tie"
            elif FLIP_FLOP.search(body):
                kind = "register"
            else:
                kind = "logic"
            cells[name] = (kind, float(area.group(1)) if area else 0.0)
    return cells


def instances(path, cells):
    with open(path) as source:
        text = source.read()
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in cells:
            yield master, name.lstrip("\\")


def tally(path, cells, depth):
    units = defaultdict(lambda: defaultdict(float))
    for master, name in instances(path, cells):
        path = name.split("/")[:-1]
        unit = "/".join(path[:depth]) or "(top)"
        kind, area = cells[master]
        units[unit][kind + "_count"] += 1
        units[unit][kind + "_area"] += area
    return units


def summed(units):
    total = defaultdict(float)
    for figures in units.values():
        for key, value in figures.items():
            total[key] += value
    return total


def row(name, figures):
    counted = figures["logic_count"] + figures["register_count"]
    area = figures["logic_area"] + figures["register_area"]
    return (f"{name:<28} {counted:>8.0f} {figures['register_count']:>9.0f} {area:>12.1f}"
            f" {figures['buffer_count']:>8.0f} {figures['macro_count']:>7.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file of cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="a Liberty file of macros")
    parser.add_argument("--flat", required=True, help="the flat netlist")
    parser.add_argument("--units", help="the netlist whose cell names begin with their module path")
    parser.add_argument("--depth", type=int, default=1, help="levels of the module path that name a unit")
    args = parser.parse_args()
    cells = read_libraries(args.lib, args.macro_lib)

    heading = f"{'unit':<28} {'cells':>8} {'registers':>9} {'area_um2':>12} {'buffers':>8} {'macros':>7}"
    print("Cells exclude buffers, tie cells and macros; area is theirs alone.")
    print()
    if args.units:
        units = tally(args.units, cells, args.depth)
        print(heading)
        print("-" * len(heading))
        for name in sorted(units, key=lambda unit: (unit == "(top)", unit)):
            print(row(name, units[name]))
        print("-" * len(heading))
        print(row("total by unit", summed(units)))
    flat = summed(tally(args.flat, cells, args.depth))
    print(row("flat netlist", flat))
    print()
    all_cells = sum(value for key, value in flat.items() if key.endswith("_count"))
    print(f"flat netlist: {all_cells:.0f} cells in all, {flat['buffer_count']:.0f} buffers, "
          f"{flat['tie_count']:.0f} tie cells, {flat['macro_count']:.0f} macros of "
          f"{flat['macro_area']:.0f} um2, cell area {flat['logic_area'] + flat['register_area'] + flat['buffer_area'] + flat['tie_area']:.0f} um2")


if __name__ == "__main__":
    main()
