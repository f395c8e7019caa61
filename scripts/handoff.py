#!/usr/bin/env python3
"""Hand-off views: corner parasitics and a check of the set."""

import argparse
import os
import re
import sys

# capacitance scale of each corner against the nominal extraction
CORNER_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def fail(message):
    print(f"handoff: FAIL: {message}")
    sys.exit(1)


def write_corner_spefs(folder):
    """Write one SPEF per corner from the nominal extraction."""
    nominal = os.path.join(folder, "psch_nominal.spef")
    with open(nominal) as handle:
        text = handle.read()
    unit = re.search(r"^\*C_UNIT 1 PF$", text, re.M)
    if not unit:
        fail(f"{nominal}: no line '*C_UNIT 1 PF'")
    for corner, scale in CORNER_SCALE.items():
        path = os.path.join(folder, f"psch_{corner}.spef")
        with open(path, "w") as handle:
            handle.write(text[:unit.start()] + f"*C_UNIT {scale:g} PF" + text[unit.end():])
        print(f"handoff: wrote {path} with capacitance x {scale:g}")
    os.remove(nominal)


def def_die(path):
    """Die corners of a DEF in um."""
    with open(path) as handle:
        head = handle.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not (units and die):
        fail(f"{path}: no UNITS or DIEAREA")
    return [int(value) / int(units.group(1)) for value in die.groups()]


def outline_lef(folder, def_path):
    """Give the abstract the die's size and an ORIGIN at the die's lower-left corner."""
    x0, y0, x1, y1 = def_die(def_path)
    origin_x, origin_y = -x0 + 0.0, -y0 + 0.0
    path = os.path.join(folder, "psch.lef")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^(\s*)SIZE \S+ BY \S+ ;\n", text, re.M)
    if not size or re.search(r"^\s*ORIGIN ", text, re.M):
        fail(f"{path}: no SIZE, or an ORIGIN already")
    # The abstract keeps the die's coordinates, so a die that starts above 0 needs an ORIGIN
    # that takes the shapes back to the corner.
    indent = size.group(1)
    lines = f"{indent}ORIGIN {origin_x:g} {origin_y:g} ;\n{indent}SIZE {x1 - x0:g} BY {y1 - y0:g} ;\n"
    with open(path, "w") as handle:
        handle.write(text[:size.start()] + lines + text[size.end():])
    print(f"handoff: abstract outline {x1 - x0:g} x {y1 - y0:g} um, origin {origin_x:g} {origin_y:g}")


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = re.findall(r"^\s*PIN (\S+)\s*$", text, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))), shift, pins


def netlist_ports(path):
    """Bit-level ports of module psch."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module psch\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path}: no module psch")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                step = 1 if high >= low else -1
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
            else:
                ports.append(name)
    return ports


def liberty_figures(path):
    """Pins, worst clock-to-output delay and worst setup of the model, in ns."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\bcell\s*\(\s*\"?psch\"?\s*\)", text):
        fail(f"{path}: no cell psch")
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text))
    output_delays = []
    setups = []
    for block in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 0
        end = block.end() - 1
        for index in range(block.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[block.end():end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        values = [float(value) for table in
                  re.findall(r"values\s*\(([^;]*)\)\s*;", body)
                  for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table)]
        if not values:
            continue
        if kind in ("rising_edge", "falling_edge"):
            output_delays.append(max(values))
        elif kind in ("setup_rising", "setup_falling"):
            setups.append(max(values))
    if not output_delays or not setups:
        fail(f"{path}: no clock-to-output or no setup arcs")
    return pins, max(output_delays), max(setups)


def check(folder, modes, corners, def_path):
    """Check that the set is whole and that each corner has its own delays."""
    needed = ["psch.gds", "psch.lef", "psch.v", "psch_pg.v", "scan_chains.txt"]
    needed += [f"psch_{corner}.spef" for corner in corners]
    needed += [f"psch_{mode}.sdc" for mode in modes]
    needed += [f"psch_{mode}_{corner}.lib" for mode in modes for corner in corners]
    paths = {name: os.path.join(folder, name) for name in needed}
    missing = [name for name, path in paths.items() if not os.path.exists(path) or not os.path.getsize(path)]
    if missing:
        fail(f"missing or empty: {' '.join(missing)}")

    size, shift, pins = lef_pins(os.path.join(folder, "psch.lef"))
    x0, y0, x1, y1 = def_die(def_path)
    if abs(size[0] - (x1 - x0)) > 1e-3 or abs(size[1] - (y1 - y0)) > 1e-3 \
            or abs(shift[0] + x0) > 1e-3 or abs(shift[1] + y0) > 1e-3:
        fail(f"LEF outline {size[0]:g} x {size[1]:g} um at origin {shift[0]:g} {shift[1]:g}, "
             f"die {x1 - x0:g} x {y1 - y0:g} um from ({x0:g}, {y0:g})")
    signal_pins = sorted(pin for pin in pins if pin not in ("VDD", "VSS"))
    ports = sorted(netlist_ports(os.path.join(folder, "psch.v")))
    if signal_pins != ports:
        fail(f"LEF pins and netlist ports differ: {sorted(set(signal_pins) ^ set(ports))[:10]}")
    print(f"handoff: LEF {size[0]:g} x {size[1]:g} um at origin {shift[0]:g} {shift[1]:g}, as the die; "
          f"{len(signal_pins)} signal pins, as in the netlist")

    failures = []
    for mode in modes:
        figures = {}
        for corner in corners:
            path = os.path.join(folder, f"psch_{mode}_{corner}.lib")
            lib_pins, output_delay, setup = liberty_figures(path)
            absent = sorted(set(ports) - lib_pins)
            if absent:
                failures.append(f"{path}: {len(absent)} ports without a pin, such as {absent[0]}")
            figures[corner] = (output_delay, setup)
            print(f"handoff: {mode} {corner}: worst clock-to-output {output_delay:.3f} ns, "
                  f"worst setup {setup:.3f} ns")
        # a view that took another corner's delays shows the same figures
        ordered = [corner for corner in ("fast", "typ", "slow") if corner in figures]
        for faster, slower in zip(ordered, ordered[1:]):
            for index, name in enumerate(("clock-to-output", "setup")):
                if not figures[faster][index] < figures[slower][index]:
                    failures.append(f"{mode}: {name} at {faster} ({figures[faster][index]:.3f} ns) "
                                    f"is not below {slower} ({figures[slower][index]:.3f} ns)")
    for failure in failures:
        print(f"handoff: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"handoff: PASS, {len(needed)} files in {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["spef", "lef", "check"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the outline")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    args = parser.parse_args()
    if args.step != "spef" and not args.def_path:
        fail(f"{args.step} needs --def")
    if args.step == "spef":
        write_corner_spefs(args.dir)
    elif args.step == "lef":
        outline_lef(args.dir, args.def_path)
    else:
        check(args.dir, args.modes.split(), args.corners.split(), args.def_path)


if __name__ == "__main__":
    main()
