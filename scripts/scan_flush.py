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


def read_chains(path):
    lengths = {}
    flops = 0
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"]:
            lengths[int(fields[1])] = int(fields[3])
            log(f"chain {fields[1]} on {fields[2]}: {fields[3]} flops")
        elif fields and not line.startswith("#"):
            flops += 1
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_flush: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if flops != sum(lengths.values()):
        sys.exit(f"scan_flush: {path} names {flops} flops against lengths adding to {sum(lengths.values())}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist written by the layout flow")
    parser.add_argument("--chains", required=True, help="chain file written by the stitching step")
    parser.add_argument("--work", default=str(ROOT / "build/scan-flush"))
    parser.add_argument("--lengths", help="comma-separated lengths that replace those of the chain file")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Read the chain lengths and count the scan flops of the netlist
    lengths = read_chains(args.chains)
    netlist_text = Path(args.netlist).read_text()
    # Leave the spare flops out of the count: their scan inputs are tied and they join no chain.
    instances = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", netlist_text, re.MULTILINE)
    spares = sum(1 for name in instances if name.startswith(SPARE_PREFIX))
    scan_flops = len(instances) - spares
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
            "verilator", "--cc", "--exe", "--build", "-j", "8",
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
