#!/usr/bin/env python3
"""Sort the endpoints of fast/retime.tcl by path class and print a table: failing
endpoints, all listed ones (those within the run's RETIME_NEAR), worst slack and TNS.

Classes, first match wins:
  hold            any hold miss, at either corner
  crossing        start and end clocks differ (core_clk and ctrl_clk)
  port            the path starts or ends at a port
  sram_dout       starts at an SRAM's clock pin: clock-to-DOUT capture
  sram_input      ends at an SRAM input, against the SRAM's leading clock
  bin_rmw         start and end in the bin store (u_bins): its read-modify-write
  lane_energy     start or end in the lanes, the first stage or the energy unit
  other           the rest, by the unit of the end
Exits 1 when an input is missing or has a line it cannot read.
"""
import sys
from collections import OrderedDict

CLASSES = ["sram_dout", "bin_rmw", "lane_energy", "sram_input", "port", "crossing", "other", "hold"]
ARITH = ("u_engine.u_lanes", "u_engine.u_first", "u_engine.u_energy")


def unit(pin):
    name = pin.lstrip("\\")
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_engine" else parts[0]


def classify(check, start, end, start_clock, end_clock, start_master, end_master):
    if check == "hold":
        return "hold"
    if start_clock != end_clock:
        return "crossing"
    if start_master == "port" or end_master == "port":
        return "port"
    if start_master.startswith("RM_IHPSG13"):
        return "sram_dout"
    if end_master.startswith("RM_IHPSG13"):
        return "sram_input"
    if unit(start) == "u_bins" and unit(end) == "u_bins":
        return "bin_rmw"
    if unit(start) in ARITH or unit(end) in ARITH:
        return "lane_energy"
    return "other"


def main(paths):
    table = OrderedDict((name, {"count": 0, "near": 0, "worst": None, "tns": 0.0, "units": {}}) for name in CLASSES)
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            print(f"path_classes: error: {error}")
            return 1
        corner = "slow" if "slow" in path.rsplit("/", 1)[-1] else "fast"
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                print(f"path_classes: error: {path}:{number}: {len(fields)} fields, not 8")
                return 1
            check, slack = fields[0], float(fields[1])
            name = classify(check, *fields[2:])
            entry = table[name]
            entry["near"] += 1
            entry["worst"] = slack if entry["worst"] is None else min(entry["worst"], slack)
            if slack >= 0:
                continue
            entry["count"] += 1
            entry["tns"] += slack
            key = f"{unit(fields[2])} > {unit(fields[3])}" + (f" ({corner})" if check == "hold" else "")
            entry["units"][key] = entry["units"].get(key, 0) + 1
    print(f"{'class':12} {'failing':>8} {'listed':>7} {'worst ns':>9} {'TNS ns':>9}  failing units (start > end: endpoints)")
    for name, entry in table.items():
        worst = "-" if entry["worst"] is None else f"{entry['worst']:.3f}"
        units = ", ".join(f"{key}: {count}" for key, count in
                          sorted(entry["units"].items(), key=lambda item: -item[1])[:4])
        print(f"{name:12} {entry['count']:8d} {entry['near']:7d} {worst:>9} {entry['tns']:9.2f}  {units}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: path_classes.py SLOW.tsv [FAST.tsv]")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
