#!/usr/bin/env python3
# Spare-cell check of a placed DEF

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import check, read_text  # noqa: E402

GATES = {"sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_a21oi_1": "a21oi",
         "sg13g2_mux2_1": "mux2", "sg13g2_buf_1": "buf", "sg13g2_buf_2": "buf", "sg13g2_sdfrbpq_1": "sdfrbpq"}
TIES = {"sg13g2_tielo": "tielo", "sg13g2_tiehi": "tiehi"}
KINDS = ("inv", "nand2", "nor2", "a21oi", "mux2", "buf", "sdfrbpq")
FLOP = "sg13g2_sdfrbpq_1"
CLOCK_PIN = "CLK"
CLOCK_PORT = "core_clk"
HIGH_PIN = "RESET_B"
COLUMNS = ("west column", "centre column", "east column")
REGIONS = ("logic band", "west side", "west column", "channel west-centre", "centre column",
           "channel centre-east", "east column", "east side")


def finish():
    failed = floorplan.results.count(False)
    print(f"check_spares: {len(floorplan.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else None
            directions[name] = pins
    return directions


def read_nets(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        check("parse DEF", False, f"no {name} section")
        return None
    nets = {}
    unparsed = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            unparsed.append(statement.splitlines()[0][:60])
            continue
        # Cut at the first option so that routing points are not read as connections.
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0][head.end():]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        nets[head.group(1)] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections),
                               "use": use.group(1) if use else "SIGNAL", "special": name == "SPECIALNETS"}
    if unparsed or len(nets) != int(match.group(1)):
        check("parse DEF", False, f"{name} declares {match.group(1)}, {len(nets)} read"
              + (f"; unparsed: {unparsed[0]}" if unparsed else ""))
        return None
    return nets


def read_regions(plan):
    try:
        core = [float(value) for value in plan["core"]]
        columns = sorted(float(value) for value in plan["columns"])
        boxes = [macro["box"] for macro in plan.get("macros", [])]
        width = float(plan["column_width"]) if "column_width" in plan else float(boxes[0][2] - boxes[0][0])
        top = float(plan["field_top"]) if "field_top" in plan else max(float(box[3]) for box in boxes)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        check("floorplan regions", False, f"cannot read core, columns, column width or field top ({error!r})")
        return None
    if len(core) != 4 or len(columns) != 3 or any(left + width > right for left, right in zip(columns, columns[1:])):
        check("floorplan regions", False, f"core {core}, columns {columns}, width {width}: not three separate columns")
        return None
    check("floorplan regions", True, f"logic band from y {top:.2f} um, columns at "
          + " ".join(f"{left:.2f}" for left in columns) + f" um, {width:.2f} um wide")
    return {"core": core, "columns": columns, "width": width, "top": top}


def region_of(x, y, regions):
    columns, width = regions["columns"], regions["width"]
    if y >= regions["top"]:
        return "logic band"
    if x < columns[0]:
        return "west side"
    if x >= columns[2] + width:
        return "east side"
    for left, name in zip(columns, COLUMNS):
        if left <= x < left + width:
            return name
    return "channel west-centre" if x < columns[1] else "channel centre-east"


def describe(connection, components):
    instance, pin = connection
    if instance == "PIN":
        return f"port {pin}"
    return f"{instance} {pin} ({components[instance]['master'] if instance in components else 'no such instance'})"


def clock_path(net_name, every, components, instance_pins, direction):
    # Walk from a clock net up the tree to its port, through each cell's one clock input.
    cells = []
    while len(cells) < 100:
        drivers = [connection for connection in every[net_name]["pins"]
                   if direction(connection) in ("OUTPUT", "INOUT", "PORT", None)]
        if len(drivers) != 1:
            return None, cells, f"{net_name} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, cells, None
        cells.append(instance)
        inputs = [net for input_pin, net in instance_pins.get(instance, {}).items()
                  if direction((instance, input_pin)) == "INPUT" and every[net]["use"] == "CLOCK"]
        if len(inputs) != 1:
            return None, cells, f"{describe(drivers[0], components)} has {len(inputs)} inputs on clock nets"
        net_name = inputs[0]
    return None, cells, f"no port after {len(cells)} cells"


def check_used(used, components, spare_names, island_pattern, directions, net_of, direction, every):
    instance_pins = {}
    for net_name, net in every.items():
        for instance, pin in net["pins"]:
            if instance not in ("PIN", "*"):
                instance_pins.setdefault(instance, {})[pin] = net_name

    # know each listed spare
    strange = []
    for name in used:
        component = components.get(name)
        if component is None:
            strange.append(f"{name} is not in the DEF")
        elif name not in spare_names or not island_pattern.match(name):
            strange.append(f"{name} is no spare of an island")
        elif component["master"] in TIES:
            strange.append(f"{name} is a tie cell")
        elif component["master"] not in GATES:
            strange.append(f"{name} is a {component['master']}, no spare type")
    check("used spares known", not strange, f"{len(used)} used spares listed: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(
              GATES.get(components[name]["master"]) or TIES.get(components[name]["master"]) or components[name]["master"]
              for name in used if name in components).items()))
          + (f"; {'; '.join(strange[:4])}" if strange else ""))

    # compare every signal pin with the list
    faults = []
    outputs = []
    flops = []
    tied = 0
    for name, listed in used.items():
        component = components.get(name)
        if component is None or component["master"] not in GATES:
            continue
        found = island_pattern.match(name)
        island = found.group(1) if found else None
        pins = directions.get(component["master"], {})
        for pin in listed:
            if pin not in pins:
                faults.append(f"{name} has no signal pin {pin}")
        for pin, kind in pins.items():
            net_name = net_of(name, pin)
            if pin not in listed:
                faults.append(f"{name} {pin} on {net_name or 'no net'} is not listed")
                continue
            want = listed[pin]
            if want == "tie":
                kind_wanted = "tiehi" if pin == HIGH_PIN else "tielo"
                drivers = [connection for connection in every[net_name]["pins"]
                           if connection != (name, pin) and direction(connection) != "INPUT"] if net_name else []
                owner = drivers[0][0] if len(drivers) == 1 else None
                owner_island = island_pattern.match(owner) if owner else None
                if kind != "INPUT":
                    faults.append(f"{name} {pin} is an output, listed as tied")
                elif owner is None or owner not in spare_names or TIES.get(components[owner]["master"]) != kind_wanted:
                    faults.append(f"{name} {pin} on {net_name or 'no net'}, not on a {kind_wanted} spare tie")
                elif not owner_island or owner_island.group(1) != island:
                    faults.append(f"{name} {pin} on {net_name}, a tie of island {owner_island.group(1) if owner_island else '?'}")
                else:
                    tied += 1
                continue
            if net_name != want:
                faults.append(f"{name} {pin} on {net_name or 'no net'}, listed on {want}")
                continue
            others = [connection for connection in every[net_name]["pins"] if connection != (name, pin)]
            if kind == "INPUT":
                drivers = [connection for connection in others if direction(connection) != "INPUT"]
                if len(drivers) != 1:
                    faults.append(f"{name} {pin} on {net_name} with {len(drivers)} drivers")
                if component["master"] == FLOP and pin == CLOCK_PIN:
                    flops.append((name, net_name))
            else:
                outputs.append((name, pin, net_name, others))
    check("used pins", not faults, f"{sum(len(pins) for pins in used.values())} pins listed, {tied} of them tied "
          f"in their islands" + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # check that each used output drives a load
    idle = []
    for name, pin, net_name, loads in outputs:
        print(f"check_spares: {name} {pin} on {net_name} drives {len(loads)} loads"
              + (f", such as {describe(loads[0], components)}" if loads else ""), flush=True)
        if not loads:
            idle.append(f"{name} {pin} on {net_name}")
    check("used outputs loaded", bool(outputs) and not idle, f"{len(outputs) - len(idle)} of {len(outputs)} outputs "
          "drive a load" + (f"; without a load: {', '.join(idle[:4])}" if idle else ""))

    # check that each used flop's clock is a leaf of the core_clk tree
    if not flops:
        return
    wrong = []
    for name, net_name in flops:
        port, cells, fault = clock_path(net_name, every, components, instance_pins, direction)
        # A leaf net feeds sinks only, no cell that drives another clock net.
        branches = [instance for instance, pin in every[net_name]["pins"] if direction((instance, pin)) == "INPUT"
                    and any(every[net]["use"] == "CLOCK" and direction((instance, other)) != "INPUT"
                            for other, net in instance_pins.get(instance, {}).items())]
        print(f"check_spares: {name} {CLOCK_PIN} on {net_name}, a USE {every[net_name]['use']} net "
              + (f"under {port} through {len(cells)} tree cells" if port else f"off the tree ({fault})")
              + (f", {len(branches)} of its loads drive clock nets" if branches else ""), flush=True)
        if every[net_name]["use"] != "CLOCK" or port != CLOCK_PORT or not cells:
            wrong.append(f"{name} on {net_name}, " + (f"under the port {port}" if port else fault)
                         + ("" if cells or not port else " with no tree cell"))
        elif branches:
            wrong.append(f"{name} on {net_name}, no leaf: it also feeds {branches[0]}")
    check("used flop clocks", not wrong, f"{len(flops)} used flops on leaf nets of the {CLOCK_PORT} tree"
          + (f"; {'; '.join(wrong[:4])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Count and check the spare-cell islands of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--lef", nargs="+", default=[floorplan.CELL_LEF] + [
        os.path.join(floorplan.SRAM_LEF, name + ".lef")
        for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                     "RM_IHPSG13_1P_1024x64_c2_bm_bist")])
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-loads", type=int, default=8, help="most spare inputs one tie may drive")
    parser.add_argument("--used", help="used-spare list of a change: each spare it takes, with the net of every signal pin")
    args = parser.parse_args()
    prefix = args.prefix

    # read the inputs
    print(f"check_spares: reading {len(args.lef)} LEF files", flush=True)
    cells = floorplan.read_lef(args.lef)
    directions = read_directions(args.lef)
    print(f"check_spares: reading the floorplan {args.floorplan}", flush=True)
    plan_text = read_text(args.floorplan, "floorplan")
    print(f"check_spares: reading {args.def_file}", flush=True)
    text = read_text(args.def_file, "DEF")
    if not cells or plan_text is None or text is None:
        if not cells:
            check("read LEF", False, "no masters read")
        return finish()
    try:
        plan = json.loads(plan_text)
    except ValueError as error:
        check("read floorplan", False, f"not JSON: {error}")
        return finish()
    regions = read_regions(plan)
    design = floorplan.parse_def(text)
    if design is None or regions is None:
        return finish()
    nets = read_nets(text, "NETS")
    special = read_nets(text, "SPECIALNETS")
    if nets is None or special is None:
        return finish()
    check("parse DEF", True, f"{len(design['components'])} components, {len(nets)} nets, {len(special)} special nets")
    used = {}
    if args.used:
        print(f"check_spares: reading the used-spare list {args.used}", flush=True)
        used = floorplan.read_used(args.used)
        if used is None:
            return finish()

    # index pins by instance
    components = {component["name"]: component for component in design["components"]}
    pin_net = {}
    any_instance = {}
    for net_name, net in list(nets.items()) + list(special.items()):
        for instance, pin in net["pins"]:
            if instance == "*":
                any_instance[pin] = net_name
            else:
                pin_net[(instance, pin)] = net_name
    every = {**nets, **special}

    def net_of(instance, pin):
        return pin_net.get((instance, pin)) or any_instance.get(pin)

    def direction(connection):
        instance, pin = connection
        if instance == "PIN":
            return "PORT"
        master = components[instance]["master"] if instance in components else None
        return directions.get(master, {}).get(pin)

    spares = [component for component in design["components"] if component["name"].startswith(prefix)]
    check("spares present", bool(spares), f"{len(spares)} instances named {prefix}*")
    if not spares:
        return finish()
    spare_names = {component["name"] for component in spares}
    ties = [component for component in spares if component["master"] in TIES]
    gates = [component for component in spares if component["master"] not in TIES]

    # know every master that matters
    # The default LEF holds only the standard cells, so other masters without one are taken as macros and
    # left out of the cell area; a spare or a cell on a spare's net without a LEF fails.
    unknown = Counter(component["master"] for component in design["components"]
                      if component["master"] not in cells or component["master"] not in directions)
    touched = set()
    for component in spares:
        for pin in directions.get(component["master"], {}):
            net_name = net_of(component["name"], pin)
            if net_name:
                touched.update(instance for instance, _ in every[net_name]["pins"])
    near = {components[name]["master"] for name in spare_names | touched if name in components}
    blocking = sorted(master for master in unknown if master.startswith("sg13g2_") or master in near)
    others = sorted(set(unknown) - set(blocking))
    check("masters known", not blocking,
          f"{len(blocking)} spare, neighbour or standard-cell masters without a LEF"
          + (f": {' '.join(blocking[:5])}" if blocking else "")
          + (f"; {sum(unknown[master] for master in others)} instances of {len(others)} other masters without a LEF "
             f"taken as macros: {' '.join(others[:3])}" if others else ""))
    strange = sorted({component["master"] for component in spares
                      if component["master"] not in GATES and component["master"] not in TIES})
    check("spare masters", not strange, f"{len(set(component['master'] for component in spares))} masters"
          + (f"; not spare types: {' '.join(strange[:5])}" if strange else ""))

    # place each spare in an island and a region
    island_pattern = re.compile(rf"{re.escape(prefix)}i(\d\d)(?!\d)")
    islands = {}
    nameless = []
    where = Counter()
    outside = []
    unplaced = []
    core = regions["core"]
    for component in spares:
        found = island_pattern.match(component["name"])
        if found:
            islands.setdefault(found.group(1), []).append(component)
        else:
            nameless.append(component["name"])
        if component["x"] is None:
            unplaced.append(component["name"])
            component["region"] = "unplaced"
        else:
            size = cells.get(component["master"], {}).get("size") or (0.0, 0.0)
            box = floorplan.placed_box(component, size)
            component["region"] = region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, regions)
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                outside.append(component["name"])
        where[(component["region"], component["master"])] += 1
    check("island numbers", not nameless, f"{len(islands)} islands numbered {prefix}iNN"
          + (f"; {len(nameless)} spares without a number: {' '.join(nameless[:4])}" if nameless else ""))
    check("spares placed", not unplaced and not outside, f"{len(spares) - len(unplaced)} of {len(spares)} placed"
          + (f"; unplaced: {' '.join(unplaced[:4])}" if unplaced else "")
          + (f"; outside the core: {' '.join(outside[:4])}" if outside else ""))

    # count by region and master
    masters = [master for master in list(GATES) + list(TIES) if any(key[1] == master for key in where)]
    masters += sorted({key[1] for key in where} - set(masters))
    rows = [name for name in REGIONS + ("unplaced",) if name in REGIONS or any(key[0] == name for key in where)]
    labels = [master.replace("sg13g2_", "") for master in masters]
    width = max(len(name) for name in rows)
    print("check_spares: spares by region and master", flush=True)
    print("  " + "region".ljust(width) + "".join(f"  {label:>9}" for label in labels) + "      total", flush=True)
    for name in rows:
        counts = [where[(name, master)] for master in masters]
        print("  " + name.ljust(width) + "".join(f"  {count:>9}" for count in counts) + f"  {sum(counts):>9}", flush=True)
    totals = [sum(where[(name, master)] for name in rows) for master in masters]
    print("  " + "total".ljust(width) + "".join(f"  {count:>9}" for count in totals) + f"  {sum(totals):>9}", flush=True)

    # count by island
    kinds_of = {}
    for number, members in sorted(islands.items()):
        kinds_of[number] = Counter(GATES.get(member["master"]) or TIES.get(member["master"]) or member["master"]
                                   for member in members)
        home = Counter(member["region"] for member in members).most_common(1)[0][0]
        print(f"check_spares: island {number}, {len(members)} cells in the {home}: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_of[number].items())), flush=True)

    # measure the spare area
    spare_area = 0.0
    cell_area = 0.0
    for component in design["components"]:
        cell = cells.get(component["master"])
        if cell is None or cell["size"] is None or cell["class"] == "BLOCK":
            continue
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        area = cell["size"][0] * cell["size"][1]
        cell_area += area
        if component["name"] in spare_names:
            spare_area += area
    print(f"check_spares: spare cells cover {spare_area:.1f} um2, {100 * spare_area / cell_area if cell_area else 0:.2f}% "
          f"of {cell_area:.0f} um2 of standard cells (fillers and decaps left out)", flush=True)

    # hold the mix of types
    present = Counter(GATES[component["master"]] for component in gates if component["master"] in GATES)
    missing = [kind for kind in KINDS if not present[kind]]
    check("spare types", not missing, ", ".join(f"{kind} {present[kind]}" for kind in KINDS)
          + f", ties {len(ties)}" + (f"; missing: {' '.join(missing)}" if missing else ""))
    common = [kind for kind in KINDS + tuple(TIES.values())
              if sum(1 for counts in kinds_of.values() if counts[kind]) * 2 > len(kinds_of)]
    short = []
    for kind in common:
        lacking = [number for number, counts in sorted(kinds_of.items()) if not counts[kind]]
        if lacking:
            short.append(f"{kind} missing in islands {' '.join(lacking)}")
    check("island contents", bool(kinds_of) and not short, f"{len(kinds_of)} islands, each with "
          + (" ".join(common) or "no common type") + (f"; {'; '.join(short[:4])}" if short else ""))

    # check the used spares and hold the others to the census's rules
    if used:
        check_used(used, components, spare_names, island_pattern, directions, net_of, direction, every)
        kept = [component for component in gates if component["name"] not in used]
        print(f"check_spares: {len(gates) - len(kept)} used spares left out of the checks of unused spares below", flush=True)
        gates = kept

    # check the spare inputs
    floating = []
    untied = []
    tied = 0
    clocks = []
    for component in gates:
        name = component["name"]
        for pin, kind in directions.get(component["master"], {}).items():
            if kind != "INPUT":
                continue
            net_name = net_of(name, pin)
            if net_name is None:
                floating.append(f"{name} {pin}")
                continue
            net = every[net_name]
            others = [connection for connection in net["pins"] if connection != (name, pin)]
            drivers = [connection for connection in others if direction(connection) in ("OUTPUT", "INOUT", "PORT", None)]
            if component["master"] == FLOP and pin == CLOCK_PIN:
                clocks.append((name, net_name, net["use"], drivers))
                continue
            if net["special"]:
                untied.append(f"{name} {pin} on the supply net {net_name}")
            elif not drivers:
                floating.append(f"{name} {pin} (net {net_name} has no driver)")
            elif len(drivers) != 1 or drivers[0][0] not in spare_names or components[drivers[0][0]]["master"] not in TIES:
                untied.append(f"{name} {pin} on {net_name} driven by "
                              + ", ".join(describe(one, components) for one in drivers[:2]))
            else:
                tied += 1
    check("spare inputs tied", not floating and not untied, f"{tied} inputs of {len(gates)} spares on spare ties"
          + (f"; {len(floating)} floating: {', '.join(floating[:4])}" if floating else "")
          + (f"; {len(untied)} not on a spare tie: {'; '.join(untied[:4])}" if untied else ""))

    # check the spare flop clocks
    uses = Counter()
    wrong = []
    for name, net_name, use, drivers in clocks:
        print(f"check_spares: {name} {CLOCK_PIN} on {net_name}, a USE {use} net driven by "
              + (", ".join(describe(one, components) for one in drivers) or "nothing"), flush=True)
        # Before the tree is built, the flops hang on the core_clk port's own net.
        on_root = drivers == [("PIN", "core_clk")]
        uses["core_clk root" if on_root else use] += 1
        if not on_root and (use != "CLOCK" or not drivers):
            wrong.append(f"{name} on {net_name} (USE {use}{', no driver' if not drivers else ''})")
    flops = sum(1 for component in gates if component["master"] == FLOP)
    check("spare flop clocks", bool(clocks) and not wrong,
          f"{flops} spare flops, CLK of "
          + (", ".join(f"{count} on the {use} net" if use == "core_clk root" else f"{count} on USE {use} nets"
                       for use, count in sorted(uses.items())) or "none on a net")
          + (f"; {'; '.join(wrong[:4])}" if wrong else ""))

    # check that the spare outputs are open
    loaded = []
    open_count = 0
    for component in gates:
        name = component["name"]
        for pin, kind in directions.get(component["master"], {}).items():
            if kind not in ("OUTPUT", "INOUT"):
                continue
            open_count += 1
            net_name = net_of(name, pin)
            others = [connection for connection in every[net_name]["pins"] if connection != (name, pin)] if net_name else []
            if others:
                loaded.append(f"{name} {pin} on {net_name} with {len(others)} loads, such as {describe(others[0], components)}")
    check("spare outputs open", not loaded, f"{open_count - len(loaded)} of {open_count} outputs without loads"
          + (f"; {len(loaded)} loaded: {'; '.join(loaded[:4])}" if loaded else ""))

    # check the loads of the spare ties
    tie_names = {component["name"] for component in ties}
    heavy = []
    foreign = []
    functional = []
    most = 0
    unused = 0
    for component in ties:
        name = component["name"]
        for pin, kind in directions.get(component["master"], {}).items():
            if kind not in ("OUTPUT", "INOUT"):
                continue
            net_name = net_of(name, pin)
            loads = [connection for connection in every[net_name]["pins"] if connection != (name, pin)] if net_name else []
            most = max(most, len(loads))
            if not loads:
                unused += 1
                if used:
                    print(f"check_spares: note: {name} is left with no load"
                          + (f" on {net_name}" if net_name else ", its output unconnected"), flush=True)
            if len(loads) > args.max_loads:
                heavy.append(f"{name} drives {len(loads)} loads on {net_name}")
            for load in loads:
                if load[0] in components and load[0] not in spare_names:
                    functional.append(f"{describe(load, components)} on {net_name}")
                if load[0] not in spare_names or load[0] in tie_names or direction(load) != "INPUT":
                    foreign.append(f"{name} drives {describe(load, components)}")
    check("spare tie loads", not heavy and not foreign, f"{len(ties)} ties, most loads {most}, limit {args.max_loads}, "
          f"{unused} unused" + (f"; {'; '.join((heavy + foreign)[:4])}" if heavy or foreign else ""))
    check("functional cells off spare ties", not functional, f"{len(functional)} cells without {prefix} fed by spare ties"
          + (f": {'; '.join(functional[:4])}" if functional else ""))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
