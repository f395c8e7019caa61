#!/usr/bin/env python3
"""Fan-in cones of registers in two flat netlists"""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def load(path):
    cells = {}
    driver = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                current = (match.group(1), match.group(2).strip())
                text = []
            if current is None:
                continue
            text.append(line)
            if line.strip().endswith(");"):
                pins = {pin: net.strip() for pin, net in PIN.findall("".join(text))}
                master, name = current
                cells[name] = (master, pins)
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        driver[net] = name
                current = None
    return cells, driver


def register(cells, name):
    found = [inst for inst in cells if inst.lstrip("\\").split("$")[0] == name]
    if len(found) != 1:
        sys.exit(f"cones: register {name}: {len(found)} instances")
    return found[0]


def cone(cells, driver, start):
    master, pins = cells[start]
    seen = set()
    edges = []
    queue = [net for pin, net in pins.items() if pin in ("D",)]
    leaves = set()
    while queue:
        net = queue.pop()
        inst = driver.get(net)
        if inst is None:
            leaves.add(net)
            continue
        inst_master = cells[inst][0]
        if inst_master.startswith(STOP_PREFIXES) or "tiehi" in inst_master or "tielo" in inst_master:
            leaves.add(f"{net} ({inst.lstrip(chr(92))})")
            continue
        if inst in seen:
            continue
        seen.add(inst)
        for pin, source in cells[inst][1].items():
            if pin not in OUTPUT_PINS:
                queue.append(source)
    return seen, leaves


def shared_cells(cells, driver, outputs, changed):
    """Cells in the fan-in of every sink but the changed registers: other registers, clock
    gates, macros and output ports"""
    queue = list(outputs)
    for name, (master, pins) in cells.items():
        if name in changed or not master.startswith(STOP_PREFIXES):
            continue
        queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    seen = set()
    while queue:
        inst = driver.get(queue.pop())
        if inst is None or inst in seen:
            continue
        master, pins = cells[inst]
        if master.startswith(STOP_PREFIXES):
            continue
        seen.add(inst)
        queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return seen


def output_nets(path):
    nets = []
    declaration = re.compile(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(4)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                nets += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                nets.append(name)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("registers", nargs="+")
    args = parser.parse_args()

    totals = {}
    own = {}
    for label, path in (("before", args.before), ("after", args.after)):
        print(f"cones: reading {path}", flush=True)
        cells, driver = load(path)
        union = set()
        starts = set()
        for name in args.registers:
            try:
                start = register(cells, name)
            except SystemExit:
                print(f"{label:6s} {name:28s} absent")
                continue
            starts.add(start)
            gates, leaves = cone(cells, driver, start)
            union |= gates
            kinds = Counter(cells[g][0] for g in gates)
            print(f"{label:6s} {name:28s} {len(gates):4d} cells, {len(leaves):3d} leaves")
            if args.verbose:
                for gate in sorted(gates):
                    master, pins = cells[gate]
                    print(f"    {master:20s} {gate:40s} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())))
                for leaf in sorted(leaves):
                    print(f"    leaf {leaf}")
        totals[label] = len(union)
        print(f"{label:6s} cones together: {len(union)} cells")
        shared = shared_cells(cells, driver, output_nets(path), starts)
        own[label] = len(union - shared) + len(starts)
        print(f"{label:6s} cells that no other register, clock gate, macro or output uses: "
              f"{len(union - shared)}, with {len(starts)} registers")
    print(f"difference in the cones: {totals['after'] - totals['before']:+d} "
          f"({totals['before']} before, {totals['after']} after)")
    print(f"difference in synthesized cells, the registers and the logic that only they use: "
          f"{own['after'] - own['before']:+d} ({own['before']} before, {own['after']} after)")


if __name__ == "__main__":
    main()
