#!/usr/bin/env python3
"""Standard-cell area of a routed netlist by class, and the utilization caps left.

Reads the layout's Verilog netlist and the cell LEF. Classes: flops, logic,
inverters, buffers, ties, clock (tree, gates' trees and the balance chains), hold
cells by what they feed (SRAM inputs, scan data, other), antenna cells. Fill and
decap cells are not counted, as in the utilization checks. Exits 1 on a cell
without a size or an unread file.
"""
import argparse
import collections
import re
import sys

STRIP_CORE = 3170.40 * 1735.02
BASE_CORE = 3170.40 * 1984.50
MACRO_AREA = 1753470.0


def sizes(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    return {master: float(width) * float(height) for master, width, height in
            re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)}


def hold_cell(name, master):
    return master.startswith("sg13g2_dlygate") or name.startswith("hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="another outline's core in um, such as the derivative's, in place of the releases' two")
    parser.add_argument("--macro-area", type=float, default=MACRO_AREA, help="SRAM area of that outline in um2")
    args = parser.parse_args()
    area_of = sizes(args.lef)
    with open(args.netlist) as handle:
        text = handle.read()
    instances = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not instances:
        print(f"area_classes: error: no cells in {args.netlist}")
        return 1
    connections = {}
    loads = collections.defaultdict(list)
    for master, name, body in instances:
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        connections[name] = (master, pins)
        for pin, net in pins:
            if master.startswith("sg13g2") and pin in ("X", "Y", "Q", "GCLK"):
                continue
            for part in re.split(r"[{},\s]+", net):
                if part:
                    loads[part].append((name, master, pin))

    def output(name):
        return [net.strip() for pin, net in connections[name][1] if pin in ("X", "Y")][0]

    def feeds(name):
        kinds = set()
        stack, seen = [output(name)], set()
        while stack:
            for load, master, pin in loads[stack.pop()]:
                if hold_cell(load, master):
                    net = output(load)
                    if net not in seen:
                        seen.add(net)
                        stack.append(net)
                elif master.startswith("RM_"):
                    kinds.add("sram")
                elif pin == "SCD":
                    kinds.add("scan")
                else:
                    kinds.add("other")
        return "sram" if "sram" in kinds else "scan" if kinds == {"scan"} else "other"

    area = collections.Counter()
    count = collections.Counter()
    for master, name, body in instances:
        if master.startswith("RM_") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        if master not in area_of:
            print(f"area_classes: error: no size for {master}")
            return 1
        if name.startswith("spare_"):
            kind = "spares"
        elif "clkbuf" in name or "clkload" in name or name.startswith(("psch_sram_delay", "psch_ctrl_delay", "psch_sram_pin")) \
                or master.startswith("sg13g2_slgcp"):
            kind = "clock"
        elif master.startswith(("sg13g2_sdf", "sg13g2_df")):
            kind = "flops"
        elif hold_cell(name, master):
            kind = "hold, " + feeds(name)
        elif master.startswith("sg13g2_tie"):
            kind = "ties"
        elif master.startswith("sg13g2_antenna"):
            kind = "antenna"
        elif master.startswith("sg13g2_buf"):
            kind = "buffers"
        elif master.startswith("sg13g2_inv"):
            kind = "inverters"
        else:
            kind = "logic"
        area[kind] += area_of[master]
        count[kind] += 1
    total = sum(area.values())
    print(f"{'class':14} {'cells':>7} {'um2':>10}")
    for kind, value in area.most_common():
        print(f"{kind:14} {count[kind]:7d} {value:10.0f}")
    print(f"{'total':14} {sum(count.values()):7d} {total:10.0f}")
    if args.core:
        core = args.core[0] * args.core[1]
        print(f"utilization: {100 * (total + args.macro_area) / core:.2f}%")
        print(f"left under the 42% cap: {0.42 * core - args.macro_area - total:.0f} um2")
        return 0
    for label, core in (("base", BASE_CORE), ("strip", STRIP_CORE)):
        print(f"utilization {label}: {100 * (total + MACRO_AREA) / core:.2f}%")
    print(f"left under the 48% strip cap: {0.48 * STRIP_CORE - MACRO_AREA - total:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
