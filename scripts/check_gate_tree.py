#!/usr/bin/env python3
# Clock-gate fan-out check

import argparse
import re
import sys

GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL read netlist: {path}: {error.strerror}")
        return None
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        cells.append((master, name.strip(), {pin: net.strip() for pin, net in pins.items()}))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check that a buffer level follows every clock gate")
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--gates", type=int, help="number of clock gates the netlist must hold")
    args = parser.parse_args()

    print(f"check_gate_tree: reading {args.netlist}", flush=True)
    cells = read_netlist(args.netlist)
    if cells is None:
        return 1
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in ("GCLK", "Q", "X", "Y", "Q_N", "Z"):
                loads.setdefault(net, []).append((master, name, pin))
    gates = [(name, pins.get("GCLK")) for master, name, pins in cells if master == GATE]
    results = []

    # count the gates
    ok = bool(gates) and (args.gates is None or len(gates) == args.gates)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} clock gates: {len(gates)} {GATE} in the netlist"
          + (f", {args.gates} expected" if args.gates is not None else ""))

    # look at what each gate drives
    faults = []
    levels = 0
    for name, net in gates:
        driven = loads.get(net, []) if net else []
        if not driven:
            faults.append(f"{name} drives nothing")
            continue
        direct = [load for load in driven if not BUFFER.match(load[0])]
        if direct:
            faults.append(f"{name} drives {direct[0][1]} ({direct[0][0]}) with no buffer between"
                          + (f" and {len(direct) - 1} more" if len(direct) > 1 else ""))
        levels += len(driven) - len(direct)
    ok = bool(gates) and not faults
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} buffer behind each gate: {len(gates) - len(faults)} of {len(gates)} gates drive "
          f"only buffers or inverters ({levels} in all)" + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    failed = results.count(False)
    print(f"check_gate_tree: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
