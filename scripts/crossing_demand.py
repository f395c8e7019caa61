#!/usr/bin/env python3
# Nets across the logic band's south edge

import argparse
import collections
import json
import re
import sys

TRACK_PITCH = 0.48
VERTICAL_LAYERS = ("Metal2", "Metal4")


def fail(message):
    print(f"crossing_demand: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count the nets between the logic band and the macro field")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the compact outline")
    parser.add_argument("--top", type=int, default=12, help="net groups to list")
    args = parser.parse_args()

    print(f"crossing_demand: reading {args.def_file}", flush=True)
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        with open(args.floorplan) as handle:
            plan = json.load(handle)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    if plan.get("layout") != "compact":
        fail("the floorplan is not the compact outline's")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        fail("no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))

    # band edge at each column and gap: a column's top, or the higher top beside a gap
    width = plan["column_width"]
    columns = [(x, round(x + width, 4)) for x in plan["columns"]]
    tops = {}
    for macro in plan["macros"]:
        for index, (left, right) in enumerate(columns):
            if abs(macro["x"] - left) < 0.01:
                tops[index] = max(tops.get(index, 0.0), macro["box"][3])
    if len(tops) != 3:
        fail("the floorplan does not place macros in three columns")
    gaps = plan["gaps"]

    def band_edge(x):
        for index, (left, right) in enumerate(columns):
            if left <= x < right:
                return tops[index]
        beside = [tops[index] for index, (left, right) in enumerate(columns)
                  if abs(x - left) < 200 or abs(x - right) < 200]
        return max(beside) if beside else max(tops.values())

    # place every component on a side of the edge
    side = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components.group(1), re.M):
        x, y = int(x) / scale, int(y) / scale
        if master.startswith("RM_IHPSG13"):
            side[name] = "field"
        else:
            side[name] = "band" if y >= band_edge(x) else "field"
    if not side:
        fail("no placed component")

    # count the nets with pins on both sides
    crossing = collections.Counter()
    total = 0
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        sides = set()
        for component, _ in re.findall(r"\( (\S+) (\S+) \)", statement):
            if component == "PIN":
                sides.add("band")
            elif component in side:
                sides.add(side[component])
        total += 1
        if len(sides) == 2:
            group = re.sub(r"\\\[\d+\\\]", "[]", name)
            group = re.sub(r"^(net|_)\d+_?$", "repair and synthesis nets", group)
            crossing[group] += 1
    count = sum(crossing.values())
    tracks = sum(int((right - left) / TRACK_PITCH) for left, right in gaps) * len(VERTICAL_LAYERS)
    print(f"crossing_demand: {total} nets, {count} cross the band's south edge", flush=True)
    print(f"crossing_demand: gaps {' '.join(f'{right - left:.2f}' for left, right in gaps)} um, "
          f"{tracks} tracks on {' and '.join(VERTICAL_LAYERS)} at {TRACK_PITCH} um, "
          f"demand {100 * count / tracks:.1f}% of them", flush=True)
    for group, number in crossing.most_common(args.top):
        print(f"  {number:6d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
