#!/usr/bin/env python3
"""Scan flush of the stitched netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_used  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [
    PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
    for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                 "RM_IHPSG13_1P_1024x64_c2_bm_bist")
]
SPARE_PREFIX = "spare_"
CHAINS = 8


def log(message):
    print(f"scan_flush: {message}", flush=True)


def run(command, log_path):
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(Path(log_path).read_text()[-3000:])
        sys.exit(f"scan_flush: {command[0]} failed, see {log_path}")


def plain_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read_chains(path, members=None):
    lengths = {}
    flops = 0
    chain = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"]:
            lengths[int(fields[1])] = int(fields[3])
            chain = int(fields[1])
            log(f"chain {fields[1]} on {fields[2]}: {fields[3]} flops")
        elif fields and not line.startswith("#"):
            flops += 1
            if members is not None:
                members.setdefault(chain, []).append(plain_name(fields[0]))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_flush: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if flops != sum(lengths.values()):
        sys.exit(f"scan_flush: {path} names {flops} flops against lengths adding to {sum(lengths.values())}")
    return [lengths[chain] for chain in range(CHAINS)]


def count_used(path, netlist_text, instances, members, lengths):
    # count the spare flops that a change links into chains, and hold the others out of them
    log(f"reading the used-spare list {path}")
    used = read_used(path)
    if used is None:
        sys.exit(f"scan_flush: FAIL, no used spares read from {path}")
    cells = {plain_name(name) for name in re.findall(r"^\s*sg13g2_\w+\s+(\\?\S+)\s*\(", netlist_text, re.MULTILINE)}
    flops = {plain_name(name) for name in instances}
    chain_of = {name: chain for chain, names in members.items() for name in names}
    faults = [f"{name} is not in the netlist" for name in used if plain_name(name) not in cells]
    taken = [plain_name(name) for name in used if plain_name(name) in flops]
    faults += [f"{name} is in no chain" for name in taken if name not in chain_of]
    others = sorted(name for name in flops if name.startswith(SPARE_PREFIX) and name not in taken)
    faults += [f"{name} is in chain {chain_of[name]}, but not in the used-spare list" for name in others if name in chain_of]
    faults += [f"chain {chain} lists {len(members.get(chain, []))} flops, its header {length}"
               for chain, length in enumerate(lengths) if len(members.get(chain, [])) != length]
    log(f"{len(instances) - len(others)} scan flops in the netlist with {len(taken)} used spare flops, "
        f"{sum(lengths)} in the chains; " + ", ".join(f"{name} in chain {chain_of.get(name, 'none')}" for name in taken))
    log(f"{len(others)} other spare flops ({SPARE_PREFIX}*) left out: their scan inputs stay tied and they join no chain")
    if faults:
        for fault in faults:
            log(f"FAIL {fault}")
        sys.exit(f"scan_flush: FAIL, {len(faults)} faults in the used spare flops and the chains")
    return len(taken)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist written by the layout flow")
    parser.add_argument("--chains", required=True, help="chain file written by the stitching step")
    parser.add_argument("--work", default=str(ROOT / "build/scan-flush"))
    parser.add_argument("--lengths", help="comma-separated lengths that replace those of the chain file")
    parser.add_argument("--used", help="used-spare list of a change, whose spare flops are in the chains")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Read the chain lengths and count the scan flops of the netlist
    members = {} if args.used else None
    lengths = read_chains(args.chains, members)
    netlist_text = Path(args.netlist).read_text()
    # Leave the spare flops out of the count: their scan inputs are tied and they join no chain.
    instances = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", netlist_text, re.MULTILINE)
    spares = sum(1 for name in instances if name.startswith(SPARE_PREFIX))
    scan_flops = len(instances) - spares
    if args.used:
        scan_flops += count_used(args.used, netlist_text, instances, members, lengths)
    else:
        log(f"{scan_flops} scan flops in {args.netlist}, {sum(lengths)} in the chains"
            + (f", {spares} spare flops ({SPARE_PREFIX}*) left out" if spares else ""))
    if scan_flops != sum(lengths):
        sys.exit("scan_flush: FAIL, the chains do not hold every scan flop")
    if args.lengths:
        lengths = [int(value) for value in args.lengths.split(",")]
        log(f"expecting lengths {lengths} instead")

    # Write cell models from the Liberty files, the SRAMs as black boxes
    cells = work / "cells.v"
    srams = work / "srams.v"
    log("writing cell models from the kit's Liberty")
    script = (
        f"read_liberty -ignore_miss_func {CELL_LIB}; "
        f"read_liberty -lib {' '.join(str(path) for path in SRAM_LIBS)}; "
        f"write_verilog -noattr {cells}; "
        f"write_verilog -noattr -blackboxes {srams}"
    )
    run(["yosys", "-q", "-p", script], work / "cells.log")

    # Build the simulation
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    log("verilating the netlist")
    run(
        [
            "verilator", "--cc", "--exe", "--build", "-j", "4",
            "--top-module", "psch", "--Mdir", str(build),
            "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
            "-CFLAGS", "-O1",
            str(cells), str(srams), str(ROOT / "scripts/scan_flush_gate.v"), str(Path(args.netlist).resolve()),
            str(ROOT / "scripts/scan_flush.cpp"),
        ],
        work / "verilator.log",
    )
    log(f"built in {time.monotonic() - start:.0f} s")

    # Shift the pattern through every chain
    result = subprocess.run([str(build / "Vpsch"), *map(str, lengths)], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        log(line)
    if result.stderr:
        sys.stdout.write(result.stderr)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        log(f"FAIL after {elapsed:.0f} s")
        return 1
    log(f"PASS: {CHAINS} chains, {sum(lengths)} flops, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
