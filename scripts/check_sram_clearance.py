#!/usr/bin/env python3
# SRAM pin-edge clearance

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import check, read_text  # noqa: E402
from check_outline import read_rows, read_site  # noqa: E402

CLEARANCE = 80.0
EDGE_BAND = 1.0
SRAMS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
EDGES = ("south", "north", "west", "east")
FLIPS = {"N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
         "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"}}

# Turn a box so that the given edge faces south
TURNS = {"south": lambda box: box,
         "north": lambda box: (box[0], -box[3], box[2], -box[1]),
         "west": lambda box: (box[1], box[0], box[3], box[2]),
         "east": lambda box: (box[1], -box[2], box[3], -box[0])}


def read_signal_pins(paths, masters):
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if name not in masters:
                continue
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            faults = []
            blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            declared = len(re.findall(r"^\s*PIN\s", body, re.M))
            if len(blocks) != declared:
                faults.append(f"{declared} PIN statements, {len(blocks)} read")
            for pin, pin_body in blocks:
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                points = []
                unread = len(faults)
                for statement in pin_body.split(";"):
                    words = statement.split()
                    if not words or words[0] not in ("RECT", "POLYGON", "PATH", "VIA"):
                        continue
                    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    try:
                        values = [float(value) for value in numbers]
                    except ValueError:
                        values = []
                    if words[0] in ("PATH", "VIA") or len(values) < 4 or len(values) % 2:
                        faults.append(f"{pin} has a shape not read: {' '.join(words)[:60]}")
                        continue
                    points += list(zip(values[0::2], values[1::2]))
                if len(faults) > unread:
                    continue
                if not points:
                    faults.append(f"{pin} has no shape")
                    continue
                xs = [point[0] + shift[0] for point in points]
                ys = [point[1] + shift[1] for point in points]
                pins[pin] = (min(xs), min(ys), max(xs), max(ys))
            found[name] = {"pins": pins, "faults": faults}
    return found


def pin_edge(size, pins):
    # find the one macro edge that holds every signal pin
    width, height = size
    near = {"south": lambda box: box[3] <= EDGE_BAND, "north": lambda box: box[1] >= height - EDGE_BAND,
            "west": lambda box: box[2] <= EDGE_BAND, "east": lambda box: box[0] >= width - EDGE_BAND}
    held = {edge: [pin for pin, box in pins.items() if near[edge](box)] for edge in EDGES}
    full = [edge for edge in EDGES if len(held[edge]) == len(pins)]
    if len(full) == 1:
        return full[0], None
    if full:
        return None, f"all {len(pins)} signal pins lie within {EDGE_BAND} um of both the {' and '.join(full)} edges"
    best = max(EDGES, key=lambda edge: len(held[edge]))
    stray = sorted(set(pins) - set(held[best]))
    return None, (f"signal pins on no single edge, {len(held[best])} of {len(pins)} within {EDGE_BAND} um "
                  f"of the {best} edge, not {' '.join(stray[:3])}")


def clear_depth(box, edge, others, core):
    # measure from the pin edge outward, turned to face south
    turn = TURNS[edge]
    front = turn(box)
    frame = turn(core)
    line = front[1]
    depth, bound = line - frame[1], f"the core {edge} edge"
    for name, other in others:
        other = turn(other)
        if other[0] < front[2] - 1e-6 and front[0] < other[2] - 1e-6 and other[1] < line - 1e-6:
            distance = max(0.0, line - other[3])
            if distance < depth:
                depth, bound = distance, f"macro {name}"
    return depth, bound


def main():
    parser = argparse.ArgumentParser(description="Measure the free depth in front of every SRAM's pin edge")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", default=[floorplan.CELL_LEF] + [
        os.path.join(floorplan.SRAM_LEF, name + ".lef") for name in SRAMS])
    parser.add_argument("--clearance", type=float, default=CLEARANCE, help="least free depth in um")
    args = parser.parse_args()

    def finish(count=0, measured=0, short=0):
        failed = floorplan.results.count(False)
        print(f"check_sram_clearance: {count} macros, {measured} measured, {short} under {args.clearance:.2f} um; "
              f"{len(floorplan.results) - failed} passed, {failed} failed", flush=True)
        return 1 if failed or not count else 0

    # read the libraries
    print(f"check_sram_clearance: reading {args.def_file}", flush=True)
    cells = floorplan.read_lef(args.lef)
    site = read_site(args.lef)
    check("read LEF", bool(cells) and site is not None,
          f"{len(cells)} masters, site " + (f"{site[0]} x {site[1]} um" if site else "CoreSite missing"))
    text = read_text(args.def_file, "DEF")
    if not cells or site is None or text is None:
        return finish()

    # read the placement and the core
    design = floorplan.parse_def(text)
    if design is None:
        return finish()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    core = read_rows(text, scale, site)
    if core is None:
        check("parse DEF", False, "no ROW statements, so the core is not known")
        return finish()
    check("parse DEF", True, f"{len(design['components'])} components, core "
          f"{' '.join(f'{value:.2f}' for value in core)}")
    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in cells})
    check("masters known", not unknown,
          f"{len(unknown)} masters without a LEF" + (f": {' '.join(unknown[:5])}" if unknown else ""))

    macros = [component for component in design["components"] if cells.get(component["master"], {}).get("class") == "BLOCK"]
    check("macros found", bool(macros), f"{len(macros)} BLOCK macros")
    if not macros:
        return finish()
    masters = {component["master"] for component in macros}
    geometry = read_signal_pins(args.lef, masters)
    for master in sorted(masters):
        entry = geometry.get(master)
        faults = entry["faults"] if entry else ["no MACRO read"]
        if faults:
            check(f"pins of {master}", False, "; ".join(faults[:4]))

    # place every macro and find its pin edge
    boxes = {}
    edges = {}
    for component in macros:
        name, master, orient = component["name"], component["master"], component["orient"]
        size = cells[master]["size"]
        entry = geometry.get(master)
        if component["x"] is None or size is None:
            check(f"clearance {name}", False, f"{master} is {component['status']}" if size else f"{master} has no SIZE")
            continue
        boxes[name] = floorplan.placed_box(component, size)
        if orient not in FLIPS:
            check(f"clearance {name}", False, f"{master} in orientation {orient}, only {' '.join(FLIPS)} are read")
            continue
        if entry is None or entry["faults"]:
            check(f"clearance {name}", False, f"{master} {orient}, pin geometry not read")
            continue
        if not entry["pins"]:
            check(f"clearance {name}", False, f"{master} {orient}, no signal pins in the LEF")
            continue
        edge, fault = pin_edge(size, entry["pins"])
        if fault:
            check(f"clearance {name}", False, f"{master} {orient}, {fault}")
            continue
        edges[name] = (master, orient, FLIPS[orient].get(edge, edge))

    # measure the free depth in front of each pin edge
    short = 0
    for name, (master, orient, edge) in edges.items():
        others = [(other, box) for other, box in boxes.items() if other != name]
        depth, bound = clear_depth(boxes[name], edge, others, core)
        if depth < args.clearance - 1e-6:
            short += 1
        check(f"clearance {name}", depth >= args.clearance - 1e-6,
              f"{master} {orient}, pins {edge}, {depth:.2f} um clear to {bound}")
    return finish(len(macros), len(edges), short)


if __name__ == "__main__":
    sys.exit(main())
