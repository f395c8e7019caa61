#!/usr/bin/env python3
# Floorplan and scan check of a placed DEF

import argparse
import json
import os
import re
import sys

KIT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_LEF = os.path.join(KIT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
CELL_LEF = os.path.join(FLOW, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_LIMIT = 0.42
STRIP_UTILIZATION_LIMIT = 0.48
ROW_HEIGHT = 3.78
STAGE_TOLERANCE = 0.05
COLUMN_TOLERANCE = 0.95
SPARE_PREFIX = "spare_"

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        check(f"read {what}", False, f"missing file {path}")
        return None
    with open(path) as handle:
        return handle.read()


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        if text is None:
            continue
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(value) for value in rect))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return None, []
    statements = [part.strip() for part in match.group(2).split(";")]
    return int(match.group(1)), [part for part in statements if part.startswith("-")]


def parse_def(text):
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        check("parse DEF", False, "no UNITS or DIEAREA")
        return None
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    count, statements = section(text, "COMPONENTS")
    components = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components.append({"name": match.group(1), "master": match.group(2),
                           "status": place.group(1) if place else "UNPLACED",
                           "x": int(place.group(2)) / scale if place else None,
                           "y": int(place.group(3)) / scale if place else None,
                           "orient": place.group(4) if place else None})
    if count is None or count != len(components):
        check("parse DEF", False, f"COMPONENTS declares {count}, {len(components)} read")
        return None
    design["components"] = components

    count, statements = section(text, "PINS")
    pins = []
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins.append({"name": name, "layer": layer.group(1) if layer else None,
                     "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
                     "x": int(place.group(2)) / scale if place else None,
                     "y": int(place.group(3)) / scale if place else None})
    if count is None or count != len(pins):
        check("parse DEF", False, f"PINS declares {count}, {len(pins)} read")
        return None
    design["pins"] = pins

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not special:
        check("parse DEF", False, "no SPECIALNETS section (no power grid)")
        return None
    design["special"] = special.group(1)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    design["nets"] = nets.group(1) if nets else ""
    return design


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(cell, orient):
    height = cell["size"][1]
    centre = sum((rect[1] + rect[3]) / 2 for rect in cell["pins"]) / max(len(cell["pins"]), 1)
    bottom = centre < height / 2
    if orient in ("FS", "S"):
        bottom = not bottom
    return "south" if bottom else "north"


def read_used(path):
    # read a change's used spares with the net of each signal pin
    text = read_text(path, "used-spare list")
    if text is None:
        return None
    used = {}
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        name, pins = fields[0], {}
        for field in fields[1:]:
            pin, sign, net = field.partition("=")
            if not sign or not re.fullmatch(r"[A-Za-z_]\w*", pin) or not net or pin in pins:
                pins = None
                break
            pins[pin] = net
        if not pins or "=" in name or name in used:
            faults.append(f"line {number}: {line.strip()[:60]}")
            continue
        used[name] = pins
    check("read used-spare list", bool(used) and not faults,
          f"{len(used)} spares with {sum(len(pins) for pins in used.values())} pins in {path}"
          + (f"; {len(faults)} lines not understood, {'; '.join(faults[:3])}" if faults else ""))
    return used if used and not faults else None


def config_value(text, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--placed", action="store_true",
                        help="a placed DEF, before the tree and repair: hold a utilization window to its high end only")
    parser.add_argument("--lef", nargs="*", default=[CELL_LEF] + [
        os.path.join(SRAM_LEF, name + ".lef")
        for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                     "RM_IHPSG13_1P_1024x64_c2_bm_bist")])
    parser.add_argument("--used", help="used-spare list of a change, whose spare flops count as scan flops")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    plan_text = read_text(args.floorplan, "floorplan")
    config = read_text(args.config, "config")
    text = read_text(args.def_file, "DEF")
    cells = read_lef(args.lef)
    if plan_text is None or config is None or text is None or not cells:
        return 1
    plan = json.loads(plan_text)
    design = parse_def(text)
    if design is None:
        return 1
    check("parse DEF", True, f"{len(design['components'])} components, {len(design['pins'])} pins")

    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in cells})
    check("masters known", not unknown, f"{len(unknown)} masters without a LEF" + (f": {' '.join(unknown[:5])}" if unknown else ""))

    # outline
    die = design["die"]
    # A derivative's plan has no strip, and its utilization has a window with both ends checked.
    has_strip = plan.get("strip") is not None
    check("outline", all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"]) ) or
          (has_strip and all(abs(a - b) < 0.01 for a, b in zip(die, plan["strip_die"]))),
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    strip_revision = has_strip and abs(die[1] - plan["strip"]) < 0.01
    core = plan["strip_core"] if strip_revision else plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for component in design["components"]:
        cell = cells.get(component["master"])
        if component["status"] == "UNPLACED":
            unplaced += 1
        if cell is None or cell["size"] is None:
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    check("all placed", unplaced == 0, f"{unplaced} components unplaced")
    limit = STRIP_UTILIZATION_LIMIT if strip_revision else UTILIZATION_LIMIT
    utilization = (cell_area + macro_area) / core_area
    if "utilization_window" in plan and not strip_revision:
        floor, ceiling = plan["utilization_window"]
        if args.placed:
            print(f"check_floorplan: placed design, so the window's low end of {100 * floor:.1f}% "
                  "is left to the routed layout", flush=True)
            floor = 0.0
        check("utilization", floor <= utilization <= ceiling,
              f"{100 * utilization:.2f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
              f"window {100 * floor:.1f}% to {100 * ceiling:.1f}%, "
              f"{cell_area - (floor * core_area - macro_area):.0f} um2 of cells over the low end and "
              f"{ceiling * core_area - macro_area - cell_area:.0f} um2 under the high end")
    else:
        check("utilization", utilization <= limit,
              f"{100 * utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), limit {100 * limit:.0f}%")
    # The power revision's strip is the largest whole-row strip under the limit, so one row
    # more must break it.
    if strip_revision and plan.get("layout") == "lp":
        next_row = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1] - ROW_HEIGHT))
        if args.placed:
            print(f"check_floorplan: placed design, so the strip's size is left to the routed layout "
                  f"({100 * next_row:.2f}% with one row more)", flush=True)
        else:
            check("largest strip", next_row > STRIP_UTILIZATION_LIMIT,
                  f"{100 * next_row:.2f}% with one row more off the south, over {100 * STRIP_UTILIZATION_LIMIT:.0f}%")
    if has_strip and not strip_revision and plan.get("layout") == "lp":
        print("check_floorplan: the strip revision has a layout and a cell area of its own, "
              "so its utilization is judged on that layout", flush=True)
    elif has_strip and not strip_revision:
        strip_core = plan["strip_core"]
        strip_utilization = (cell_area + macro_area) / ((strip_core[2] - strip_core[0]) * (strip_core[3] - strip_core[1]))
        check("strip utilization", strip_utilization <= STRIP_UTILIZATION_LIMIT,
              f"{100 * strip_utilization:.1f}% after the strip, limit {100 * STRIP_UTILIZATION_LIMIT:.0f}%")

    # macros: slots, orientation, keep-outs and channels
    macros = [component for component in design["components"] if cells.get(component["master"], {}).get("class") == "BLOCK"]
    boxes = {}
    wrong = []
    for component in macros:
        cell = cells[component["master"]]
        box = placed_box(component, cell["size"])
        boxes[component["name"]] = box
        slot = None
        for entry in plan["macros"]:
            found = re.search(entry["pattern"], component["name"] + ".")
            if entry["master"] == component["master"] and found and int(found.group(1)) == entry["index"]:
                slot = entry
        if slot is None:
            wrong.append(f"{component['name']} has no slot")
        elif abs(slot["x"] - component["x"]) > 0.01 or abs(slot["y"] - component["y"]) > 0.01:
            wrong.append(f"{component['name']} at {component['x']} {component['y']}, slot {slot['x']} {slot['y']}")
        if component["status"] != "FIXED":
            wrong.append(f"{component['name']} is {component['status']}")
    check("macro slots", len(macros) == len(plan["macros"]) and not wrong,
          f"{len(macros)} macros for {len(plan['macros'])} slots" + (f"; {'; '.join(wrong[:4])}" if wrong else ""))

    faults = []
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
        if has_strip and box[1] < plan["strip"] + 1e-6:
            faults.append(f"{name} in the strip")
        if "macro_halo" in plan and box[1] < plan["strip_core"][1] + plan["macro_halo"] - 1e-6:
            faults.append(f"{name} within its halo of {plan['macro_halo']} um of the strip core's south edge")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    check("macro keep-outs", not faults, "inside the core, above the strip, apart" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    faults = []
    for component in macros:
        name = component["name"]
        box = boxes[name]
        if component["orient"] not in ("N", "FS"):
            faults.append(f"{name} is {component['orient']}")
            continue
        side = pin_side(cells[component["master"]], component["orient"])
        depth = plan["pin_channel"]
        if side == "south":
            channel = (box[0], box[1] - depth, box[2], box[1])
        else:
            channel = (box[0], box[3], box[2], box[3] + depth)
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(channel, other_box)]
        if blocked or channel[1] < core[1] - 1e-6 or channel[3] > core[3] + 1e-6:
            faults.append(f"{name} pins face {side} into {' '.join(blocked) or 'the core edge'}")
    check("macro orientation", not faults,
          f"every pin edge faces {plan['pin_channel']:.0f} um of free channel" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    gaps = []
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other_box[0] >= box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                gaps.append(other_box[0] - box[2])
    narrowest = min(gaps) if gaps else float("inf")
    check("column channels", narrowest >= COLUMN_TOLERANCE * plan["column_channel"],
          f"narrowest {narrowest:.2f} um, planned {plan['column_channel']:.2f} um")

    # pins: sides and heights
    strip_line = plan["strip"] if has_strip else die[1]
    clearance = plan["strip_pin_clearance"] if has_strip else 0.0
    expected = {}
    for group in plan["pin_groups"]:
        for port in group["ports"]:
            expected[port] = group["edge"]
    faults = []
    sides = {"north": 0, "south": 0, "east": 0, "west": 0}
    supply = [pin for pin in design["pins"] if pin["supply"]]
    for pin in supply:
        if pin["layer"] != "TopMetal1":
            faults.append(f"supply pin {pin['name']} on {pin['layer']}")
    for pin in design["pins"]:
        name = pin["name"]
        if pin["supply"]:
            continue
        if pin["x"] is None:
            faults.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        sides[side] += 1
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        if side == "south":
            faults.append(f"{name} on the south edge")
        if side in ("west", "east") and pin["y"] < strip_line + clearance:
            faults.append(f"{name} at {pin['y']:.2f} um, under the strip line + {clearance:.0f} um")
        if base in expected and expected[base] != side:
            faults.append(f"{name} on the {side} edge, planned {expected[base]}")
        if base not in expected:
            faults.append(f"{name} is in no pin group")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"{name} on {pin['layer']}")
    check("pin sides", not faults,
          ", ".join(f"{count} {side}" for side, count in sides.items()) + f", {len(supply)} supply pins"
          + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # routing layers
    top = config_value(config, "MAX_ROUTING_LAYER")
    check("top routing layer", top == "Metal5", f"MAX_ROUTING_LAYER = {top}")
    drawn = re.findall(r"\bTopMetal2\b", design["special"] + design["nets"])
    check("TopMetal2 free", not drawn, f"{len(drawn)} shapes on TopMetal2")
    high = re.findall(r"\b(TopMetal1|TopMetal2)\b", design["nets"])
    check("signals on Metal1 to Metal5", not high, f"{len(high)} signal shapes above Metal5")

    # Count the functional flops only: spare flops join no chain, since their scan inputs are
    # tied until a change takes one into use. The flops that a change uses are in chains and count.
    used = {}
    if args.used:
        print(f"check_floorplan: reading the used-spare list {args.used}", flush=True)
        used = read_used(args.used) or {}
    spares = [component for component in design["components"]
              if component["name"].startswith(SPARE_PREFIX) and re.match(r"sg13g2_s?df", component["master"])]
    taken = [component for component in spares if component["name"] in used]
    spares = [component for component in spares if component["name"] not in used]
    if args.used:
        names = {component["name"] for component in design["components"]}
        strange = sorted(name for name in used if name not in names or not name.startswith(SPARE_PREFIX))
        check("used spare flops", bool(used) and not strange,
              f"{len(used)} used spares listed, {len(taken)} of them flops counted as scan flops"
              + (f" ({' '.join(component['name'] for component in taken[:4])})" if taken else "")
              + (f"; not a spare of this DEF: {' '.join(strange[:4])}" if strange else ""))
        print(f"check_floorplan: {len(spares)} other spare flops ({SPARE_PREFIX}*) left out of the scan count, "
              "since their scan inputs stay tied and they join no chain", flush=True)
    elif spares:
        print(f"check_floorplan: {len(spares)} spare flops ({SPARE_PREFIX}*) left out of the scan count", flush=True)
    flops = taken + [component for component in design["components"]
                     if re.match(r"sg13g2_s?df", component["master"]) and not component["name"].startswith(SPARE_PREFIX)]
    plain = [component for component in flops if not component["master"].startswith("sg13g2_sdf")]
    check("scan flops", bool(flops) and not plain,
          f"{len(flops) - len(plain)} scan flops, {len(plain)} plain" + (f", such as {plain[0]['name']} ({plain[0]['master']})" if plain else ""))

    # through-bus stages
    width = die[2] - die[0]
    for stage, share in plan["through_stages"].items():
        members = [component for component in flops if "u_thru" in component["name"] and stage in component["name"]]
        if not members:
            check(f"through bus {stage}", False, "no register found")
            continue
        mean = sum(component["x"] for component in members) / len(members) - die[0]
        check(f"through bus {stage}", abs(mean / width - share) <= STAGE_TOLERANCE,
              f"{len(members)} registers at {mean / width:.3f} W on average, planned {share} W")

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
