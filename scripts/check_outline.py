#!/usr/bin/env python3
# Outline check of the base and strip revisions

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import check, read_text  # noqa: E402

PIN_CLEARANCE = 50.0
NORTH_END_TOLERANCE = 1.0
SHAPE_TOLERANCE = 0.005
SUPPLY_LAYER = "TopMetal1"
KEPT_SIDES = ("north", "west", "east")
EDGES = ("north", "west", "east", "south")


def read_site(paths, name="CoreSite"):
    for path in paths:
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            found = re.search(rf"^SITE\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S | re.M)
        if found:
            return float(found.group(1)), float(found.group(2))
    return None


def read_rows(text, scale, site):
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        return None
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        across, up = int(across), int(up)
        width = (across - 1) * int(step_x) / scale + site[0]
        height = (up - 1) * int(step_y) / scale + site[1]
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_pin_shapes(text, scale):
    pins = {}
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not match:
        return pins
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        x0, y0, x1, y1 = {
            "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
            "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0), "FE": (-y1, -x1, -y0, -x0), "FW": (y0, x0, y1, x1),
        }[orient]
        pins[name] = {"layer": layer.group(1), "x": x, "y": y,
                      "box": ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)}
    return pins


def read_supply_shapes(text, scale):
    shapes = []
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not match:
        return shapes
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-") or not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        name = re.match(r"-\s+(\S+)", statement).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place or not rects or place.group(3) != "N":
            shapes.append({"name": name, "layer": None})
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in rects:
            shapes.append({"name": name, "layer": layer,
                           "box": tuple(round(value / scale, 3) for value in
                                        (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))})
    return shapes


def read_design(path, label, cells, site):
    print(f"check_outline: reading the {label} revision from {path}", flush=True)
    text = read_text(path, f"{label} DEF")
    if text is None:
        return None
    design = floorplan.parse_def(text)
    if design is None:
        return None
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["core"] = read_rows(text, scale, site)
    design["shapes"] = read_pin_shapes(text, scale)
    design["supply_shapes"] = read_supply_shapes(text, scale)
    if design["core"] is None:
        check(f"parse {label} DEF", False, "no ROW statements")
        return None
    check(f"parse {label} DEF", True, f"{len(design['components'])} components, {len(design['pins'])} pins, "
          f"core {design['core'][0]:.2f} {design['core'][1]:.2f} {design['core'][2]:.2f} {design['core'][3]:.2f}")
    return design


def utilization(label, design, cells, limit=None):
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design["components"]:
        cell = cells.get(component["master"])
        if cell is None or cell["size"] is None:
            unknown.add(component["master"])
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cell_area + macro_area) / core_area
    check(f"{label} masters known", not unknown,
          f"{len(unknown)} masters without a LEF" + (f": {' '.join(sorted(unknown)[:5])}" if unknown else ""))
    if limit is None:
        return share
    check(f"{label} utilization", share <= limit,
          f"{100 * share:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2), limit {100 * limit:.0f}%")
    return share


def side_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def edge_pins(design, label, faults):
    pins = {}
    for pin in design["pins"]:
        if pin["supply"]:
            continue
        if pin["x"] is None:
            faults.append(f"{pin['name']} unplaced in the {label}")
            pins[pin["name"]] = None
            continue
        pins[pin["name"]] = {"edge": side_of(pin, design["die"]), "layer": pin["layer"], "x": pin["x"], "y": pin["y"]}
    return pins


def edge_order(pins):
    order = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin is not None:
            order[pin["edge"]].append(name)
    for edge, names in order.items():
        axis = "x" if edge in ("north", "south") else "y"
        names.sort(key=lambda name: (pins[name][axis], name))
    return order


def order_faults(base_pins, other_pins, matched, faults):
    base_order = edge_order(base_pins)
    other_order = edge_order(other_pins)
    for edge in EDGES:
        first = [name for name in base_order[edge] if name in matched]
        second = [name for name in other_order[edge] if name in matched]
        moved = [name for name, other in zip(first, second) if name != other]
        if moved:
            faults.append(f"{len(moved)} of {len(first)} {edge} pins out of order, first {' '.join(moved[:4])}")


def write_positions(path, base_pins, derivative_pins):
    base_order = edge_order(base_pins)
    derivative_order = edge_order(derivative_pins)
    rank = {}
    for order in (derivative_order, base_order):
        for edge, names in order.items():
            for index, name in enumerate(names):
                rank[name] = (EDGES.index(edge), index)
    names = sorted(set(base_pins) | set(derivative_pins), key=lambda name: (rank.get(name, (len(EDGES), 0)), name))

    # write one line per signal pin, base values first
    rows = [("pin", "edge", "layer", "base_x", "base_y", "derivative_x", "derivative_y")]
    for name in names:
        base = base_pins.get(name)
        derivative = derivative_pins.get(name)
        edges = []
        layers = []
        for pin in (base, derivative):
            if pin is not None:
                edges.append(pin["edge"])
                layers.append(pin["layer"] or "-")
        rows.append((name, "/".join(dict.fromkeys(edges)) or "-", "/".join(dict.fromkeys(layers)) or "-",
                     *(f"{pin[axis]:.3f}" if pin else "-" for pin in (base, derivative) for axis in ("x", "y"))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    try:
        with open(path, "w") as handle:
            handle.write("# signal pins of the base and the derivative, positions in um\n")
            for row in rows:
                cells = [value.ljust(width) if column < 3 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))]
                handle.write("  ".join(cells).rstrip() + "\n")
    except OSError as error:
        check("pin positions", False, f"cannot write {path}: {error.strerror}")
        return
    print(f"check_outline: wrote {len(names)} pin positions to {path}", flush=True)


def compare_derivative(base, derivative, cells, positions):
    # hold only the base to its limit
    utilization("base", base, cells, floorplan.UTILIZATION_LIMIT)
    utilization("derivative", derivative, cells)
    print("check_outline: the derivative's utilization is held to its own floorplan's limit elsewhere, "
          "not to the strip limit here", flush=True)

    # match names, edges and layers
    faults = []
    base_pins = edge_pins(base, "base", faults)
    derivative_pins = edge_pins(derivative, "derivative", faults)
    for name in sorted(set(base_pins) - set(derivative_pins)):
        faults.append(f"{name} missing in the derivative")
    for name in sorted(set(derivative_pins) - set(base_pins)):
        faults.append(f"{name} only in the derivative")
    matched = {}
    for name in sorted(set(base_pins) & set(derivative_pins)):
        first, second = base_pins[name], derivative_pins[name]
        if first is None or second is None:
            continue
        if second["edge"] != first["edge"]:
            faults.append(f"{name} on the {second['edge']} edge, base {first['edge']}")
        elif second["layer"] != first["layer"]:
            faults.append(f"{name} on {second['layer']}, base {first['layer']}")
        else:
            matched[name] = first

    # compare the order along each edge
    order_faults(base_pins, derivative_pins, matched, faults)

    counts = {edge: sum(1 for pin in matched.values() if pin["edge"] == edge) for edge in EDGES}
    supplies = sum(1 for pin in base["pins"] if pin["supply"])
    check("pins kept", bool(matched) and not faults,
          f"{len(base_pins)} base and {len(derivative_pins)} derivative signal pins, {len(matched)} on the same edge "
          "and layer (" + ", ".join(f"{count} {edge}" for edge, count in counts.items())
          + f"), order along each edge compared, {supplies} supply pins left out"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    if positions:
        write_positions(positions, base_pins, derivative_pins)
    failed = floorplan.results.count(False)
    print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def edge_offset(pin, die):
    return pin["y"] - die[1] if pin["edge"] in ("west", "east") else pin["x"] - die[0]


def offset_table(base, new, base_pins, new_pins):
    rank = {}
    for order in (edge_order(new_pins), edge_order(base_pins)):
        for edge, names in order.items():
            for index, name in enumerate(names):
                rank[name] = (EDGES.index(edge), index)
    names = sorted(set(base_pins) | set(new_pins), key=lambda name: (rank.get(name, (len(EDGES), 0)), name))
    rows = [("pin", "edge", "layer", "base_offset", "new_offset")]
    for name in names:
        pins = [(base_pins.get(name), base["die"]), (new_pins.get(name), new["die"])]
        edges = "/".join(dict.fromkeys(pin["edge"] for pin, _ in pins if pin)) or "-"
        layers = "/".join(dict.fromkeys(pin["layer"] or "-" for pin, _ in pins if pin)) or "-"
        rows.append((name, edges, layers, *(f"{edge_offset(pin, die):.3f}" if pin else "-" for pin, die in pins)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                      for column, (value, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def compare_new_outline(base, new, cells, positions):
    # hold only the base to its limit
    utilization("base", base, cells, floorplan.UTILIZATION_LIMIT)
    share = utilization("new outline", new, cells)
    print(f"check_outline: the new outline fills {100 * share:.1f}% of its core, which its own floorplan check "
          "holds to its limit, not the base's limit here", flush=True)

    # match names, edges, layers and shapes
    faults = []
    base_pins = edge_pins(base, "base", faults)
    new_pins = edge_pins(new, "new outline", faults)
    for name in sorted(set(base_pins) - set(new_pins)):
        faults.append(f"{name} missing in the new outline")
    for name in sorted(set(new_pins) - set(base_pins)):
        faults.append(f"{name} only in the new outline")
    matched = {}
    for name in sorted(set(base_pins) & set(new_pins)):
        first, second = base_pins[name], new_pins[name]
        if first is None or second is None:
            continue
        if second["edge"] != first["edge"]:
            faults.append(f"{name} on the {second['edge']} edge, base {first['edge']}")
            continue
        if second["layer"] != first["layer"]:
            faults.append(f"{name} on {second['layer']}, base {first['layer']}")
            continue
        matched[name] = first
        shapes = [design["shapes"].get(name) for design in (base, new)]
        if None in shapes:
            faults.append(f"{name} has no placed shape")
            continue
        sizes = [(shape["box"][2] - shape["box"][0], shape["box"][3] - shape["box"][1]) for shape in shapes]
        if any(abs(old - now) > SHAPE_TOLERANCE + 1e-9 for old, now in zip(*sizes)):
            faults.append(f"{name} is {sizes[1][0]:.3f} x {sizes[1][1]:.3f} um, base {sizes[0][0]:.3f} x {sizes[0][1]:.3f} um")

    # compare the order along each edge
    order_faults(base_pins, new_pins, matched, faults)
    counts = {edge: sum(1 for pin in matched.values() if pin["edge"] == edge) for edge in EDGES}
    check("signal pins", bool(matched) and not faults,
          f"{len(base_pins)} base and {len(new_pins)} new outline signal pins, {len(matched)} on the same edge "
          "and layer (" + ", ".join(f"{count} {edge}" for edge, count in counts.items())
          + f"), shapes compared to {SHAPE_TOLERANCE} um, order along each edge compared"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # list the offsets along each edge
    table = offset_table(base, new, base_pins, new_pins)
    dies = [f"{label} die {design['die'][2] - design['die'][0]:.3f} x {design['die'][3] - design['die'][1]:.3f} um"
            for label, design in (("base", base), ("new", new))]
    print(f"check_outline: signal pin offsets along each edge in um, west and east pins from the die's south edge, "
          f"north and south pins from its west edge; {dies[0]}, {dies[1]}", flush=True)
    for line in table:
        print(f"  {line}", flush=True)
    if positions:
        try:
            with open(positions, "w") as handle:
                handle.write("# written by scripts/check_outline.py --new-outline; do not edit\n")
                handle.write("# signal pin offsets along each edge in um, west and east pins from the die's south edge, "
                             "north and south pins from its west edge\n")
                handle.write("".join(f"# {die}\n" for die in dies))
                handle.write("".join(line + "\n" for line in table))
        except OSError as error:
            check("pin positions", False, f"cannot write {positions}: {error.strerror}")
        else:
            print(f"check_outline: wrote {len(table) - 1} pin offsets to {positions}", flush=True)

    # report the supply straps
    faults = []
    straps = {}
    for shape in new["supply_shapes"]:
        if shape["layer"] is None:
            faults.append(f"{shape['name']} has no placed shape")
            continue
        box = shape["box"]
        key = (shape["name"], shape["layer"], round(min(box[2] - box[0], box[3] - box[1]), 3))
        straps[key] = straps.get(key, 0) + 1
        if shape["layer"] != SUPPLY_LAYER:
            faults.append(f"{shape['name']} strap on {shape['layer']}")
    base_supplies = sorted(pin["name"] for pin in base["pins"] if pin["supply"])
    new_supplies = sorted(pin["name"] for pin in new["pins"] if pin["supply"])
    if new_supplies != base_supplies:
        faults.append(f"supply pins {' '.join(new_supplies) or 'none'}, base {' '.join(base_supplies) or 'none'}")
    check("supply pins", bool(straps) and not faults,
          ", ".join(f"{name} {count} straps on {layer} {width:.3f} um wide" for (name, layer, width), count in sorted(straps.items()))
          + (", " if straps else "no straps, ") + "positions not compared with the base"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))
    failed = floorplan.results.count(False)
    print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def compare_same_die(start, changed):
    # compare the die and the core
    check("outline kept", start["die"] == changed["die"] and start["core"] == changed["core"],
          f"die {' '.join(f'{value:.3f}' for value in changed['die'])}, core "
          f"{' '.join(f'{value:.3f}' for value in changed['core'])} against the start's "
          f"{' '.join(f'{value:.3f}' for value in start['die'])} and {' '.join(f'{value:.3f}' for value in start['core'])}")

    # compare every signal pin's layer and shape
    faults = []
    start_pins = {pin["name"] for pin in start["pins"] if not pin["supply"]}
    changed_pins = {pin["name"] for pin in changed["pins"] if not pin["supply"]}
    for name in sorted(start_pins - changed_pins):
        faults.append(f"{name} missing in the changed layout")
    for name in sorted(changed_pins - start_pins):
        faults.append(f"{name} only in the changed layout")
    compared = 0
    for name in sorted(start_pins & changed_pins):
        first, second = start["shapes"].get(name), changed["shapes"].get(name)
        if first is None or second is None:
            faults.append(f"{name} has no placed shape")
            continue
        compared += 1
        if first["layer"] != second["layer"] or first["box"] != second["box"]:
            faults.append(f"{name} is {second['layer']} {' '.join(f'{value:.3f}' for value in second['box'])}, "
                          f"was {first['layer']} {' '.join(f'{value:.3f}' for value in first['box'])}")
    supplies = sum(1 for pin in start["pins"] if pin["supply"])
    check("pins kept", compared > 0 and not faults,
          f"{compared} signal pins compared in layer, shape and position, {supplies} supply pins left out"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))
    failed = floorplan.results.count(False)
    print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def compare_south_edge(base, changed, row_height):
    # compare the die: the north, west and east edges kept, the south edge moved north by whole rows
    south = changed["die"][1]
    rows = south / row_height
    check("south edge", all(abs(a - b) < 1e-3 for a, b in zip(
              (base["die"][0], base["die"][2], base["die"][3]), (changed["die"][0], changed["die"][2], changed["die"][3])))
          and south > 0 and abs(rows - round(rows)) < 1e-6,
          f"die {' '.join(f'{value:.3f}' for value in changed['die'])} against the base's "
          f"{' '.join(f'{value:.3f}' for value in base['die'])}, south edge S = {south:.3f} um ({rows:.2f} rows)")

    # compare every signal pin's layer and shape
    faults = []
    base_pins = {pin["name"] for pin in base["pins"] if not pin["supply"]}
    changed_pins = {pin["name"] for pin in changed["pins"] if not pin["supply"]}
    for name in sorted(base_pins - changed_pins):
        faults.append(f"{name} missing")
    for name in sorted(changed_pins - base_pins):
        faults.append(f"{name} not in the base")
    compared = 0
    for name in sorted(base_pins & changed_pins):
        first, second = base["shapes"].get(name), changed["shapes"].get(name)
        if first is None or second is None:
            faults.append(f"{name} has no placed shape")
            continue
        compared += 1
        if first["layer"] != second["layer"] or first["box"] != second["box"]:
            faults.append(f"{name} is {second['layer']} {' '.join(f'{value:.3f}' for value in second['box'])}, "
                          f"base {first['layer']} {' '.join(f'{value:.3f}' for value in first['box'])}")
    check("signal pins", compared > 0 and not faults,
          f"{compared} signal pins compared in layer, shape and position with release 1.0's base"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # compare the supply straps by x, width and layer, each ending at the new south edge
    faults = []
    unread = [shape["name"] for shape in base["supply_shapes"] + changed["supply_shapes"] if shape["layer"] is None]
    if unread:
        faults.append(f"supply pins without a placed shape: {' '.join(sorted(set(unread)))}")

    def straps(design):
        return {(shape["name"], shape["layer"], shape["box"][0], shape["box"][2]): shape["box"]
                for shape in design["supply_shapes"] if shape["layer"] is not None}

    # The grid builder may end a strap a fraction of a micron short of the north edge, so the
    # north end is held within NORTH_END_TOLERANCE of the base's.
    first, second = straps(base), straps(changed)
    north_shift = 0.0
    for key in sorted(set(first) - set(second)):
        faults.append(f"{key[0]} {key[1]} strap at x {key[2]:.3f} to {key[3]:.3f} missing")
    for key in sorted(set(second) - set(first)):
        faults.append(f"{key[0]} {key[1]} strap at x {key[2]:.3f} to {key[3]:.3f} not in the base")
    for key in sorted(set(first) & set(second)):
        old, new = first[key], second[key]
        north_shift = max(north_shift, abs(new[3] - old[3]))
        if abs(new[3] - old[3]) > NORTH_END_TOLERANCE or new[3] > changed["die"][3] \
                or abs((new[1] - south) - (old[1] - base["die"][1])) > 1e-3:
            faults.append(f"{key[0]} strap at x {key[2]:.3f} runs {new[1]:.3f} to {new[3]:.3f}, "
                          f"base {old[1]:.3f} to {old[3]:.3f}")
    check("supply pins", bool(first) and not faults,
          f"{len(first)} base and {len(second)} changed supply straps compared by x, width and layer, "
          f"ending at the south edge {south:.3f} um, north ends within {north_shift:.3f} um of the base's"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))
    failed = floorplan.results.count(False)
    print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the base and strip revisions of the placed block")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--strip", "--other", dest="strip", required=True,
                        help="DEF of the strip revision, or of the derivative with --derivative")
    parser.add_argument("--same-outline", action="store_true",
                        help="the second DEF is a change of the base that keeps its outline and utilization limit")
    parser.add_argument("--derivative", action="store_true",
                        help="the second DEF is a derivative on its own die: compare pin names, edges, layers and order")
    parser.add_argument("--same-die", action="store_true",
                        help="the second DEF is a metal-only change of the first: compare die, core and every pin's shape")
    parser.add_argument("--south-edge", action="store_true",
                        help="the second DEF keeps the base's frame with its south edge moved north: compare its "
                             "signal pins in layer, shape and position and its supply pins by x, width and layer")
    parser.add_argument("--new-outline", action="store_true",
                        help="the second DEF lays the base's netlist out in a new outline: compare signal pin names, "
                             "edges, layers, shapes and order, and list their offsets along each edge")
    parser.add_argument("--positions", help="with --derivative, write the signal pin positions of both DEFs here; "
                                            "with --new-outline, the offsets along each edge")
    parser.add_argument("--lef", nargs="+", default=[floorplan.CELL_LEF] + [
        os.path.join(floorplan.SRAM_LEF, name + ".lef")
        for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                     "RM_IHPSG13_1P_1024x64_c2_bm_bist")])
    args = parser.parse_args()
    if sum([args.derivative, args.same_outline, args.same_die, args.south_edge, args.new_outline]) > 1:
        parser.error("--derivative, --same-outline, --same-die, --south-edge and --new-outline exclude each other")
    if args.positions and not (args.derivative or args.new_outline):
        parser.error("--positions needs --derivative or --new-outline")
    label = "derivative" if args.derivative else "new outline" if args.new_outline \
        else "changed" if args.same_outline or args.same_die or args.south_edge else "strip"

    cells = floorplan.read_lef(args.lef)
    site = read_site(args.lef)
    check("read LEF", bool(cells) and site is not None,
          f"{len(cells)} masters, site " + (f"{site[0]} x {site[1]} um" if site else "CoreSite missing"))
    base = strip = None
    if cells and site:
        base = read_design(args.base, "base", cells, site)
        strip = read_design(args.strip, label, cells, site)
    if base is None or strip is None:
        failed = floorplan.results.count(False)
        print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
        return 1
    if args.derivative:
        return compare_derivative(base, strip, cells, args.positions)
    if args.new_outline:
        return compare_new_outline(base, strip, cells, args.positions)
    if args.same_die:
        return compare_same_die(base, strip)
    if args.south_edge:
        return compare_south_edge(base, strip, site[1])

    # compare the outlines; the north edge stays put and the strip is whole rows
    die = base["die"]
    strip_die = strip["die"]
    strip_line = strip_die[1]
    rows = (strip_line - die[1]) / site[1]
    moved = strip_line == die[1] if args.same_outline else strip_line > die[1]
    check("outlines", strip_die[0] == die[0] and strip_die[2] == die[2] and strip_die[3] == die[3]
          and moved and abs(rows - round(rows)) < 1e-6,
          f"base {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{'changed' if args.same_outline else 'strip'} revision "
          f"{strip_die[2] - strip_die[0]:.2f} x {strip_die[3] - strip_die[1]:.2f} um, "
          f"strip {strip_line - die[1]:.2f} um ({rows:.2f} rows)")

    # measure the utilization of each core
    utilization("base", base, cells, floorplan.UTILIZATION_LIMIT)
    utilization("changed" if args.same_outline else "strip", strip, cells,
                floorplan.UTILIZATION_LIMIT if args.same_outline else floorplan.STRIP_UTILIZATION_LIMIT)

    # check the side, strip and clearance of the base's signal pins
    faults = []
    kept = {}
    sides = {"north": 0, "south": 0, "east": 0, "west": 0}
    lowest = float("inf")
    for pin in base["pins"]:
        name = pin["name"]
        if pin["supply"]:
            continue
        shape = base["shapes"].get(name)
        if shape is None:
            faults.append(f"{name} has no placed shape")
            continue
        side = side_of(pin, die)
        sides[side] += 1
        if side not in KEPT_SIDES:
            faults.append(f"{name} on the {side} edge")
        else:
            kept[name] = shape
        if shape["box"][1] < strip_line:
            faults.append(f"{name} reaches {shape['box'][1]:.2f} um, in the strip")
        elif side in ("west", "east"):
            height = shape["box"][1] - strip_line
            lowest = min(lowest, height)
            if height < PIN_CLEARANCE:
                faults.append(f"{name} at {shape['box'][1]:.2f} um, {height:.2f} um above the strip line")
    supply = sum(1 for pin in base["pins"] if pin["supply"])
    check("base pins", bool(kept) and not faults,
          ", ".join(f"{count} {side}" for side, count in sides.items())
          + f", {supply} supply pins left out; lowest west or east pin {lowest:.2f} um above the strip line "
          f"at {strip_line:.2f} um, limit {PIN_CLEARANCE:.0f} um" + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # compare them with the strip revision's pins
    faults = []
    strip_signals = {pin["name"] for pin in strip["pins"] if not pin["supply"]}
    base_signals = {pin["name"] for pin in base["pins"] if not pin["supply"]}
    for name in sorted(strip_signals - base_signals):
        faults.append(f"{name} only in the {'changed' if args.same_outline else 'strip'} revision")
    for name, shape in sorted(kept.items()):
        other = strip["shapes"].get(name)
        if name not in strip_signals or other is None:
            faults.append(f"{name} missing")
        elif other["layer"] != shape["layer"]:
            faults.append(f"{name} on {other['layer']}, base {shape['layer']}")
        elif other["box"] != shape["box"]:
            faults.append(f"{name} at {other['box'][0]:.3f} {other['box'][1]:.3f}, "
                          f"base {shape['box'][0]:.3f} {shape['box'][1]:.3f}")
    check("pins kept", not faults, f"{len(kept)} north, west and east pins compared in position, shape and layer"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    failed = floorplan.results.count(False)
    print(f"check_outline: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
