#!/usr/bin/env python3
# Load rates of register groups in the workload run

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

GROUP_COLUMNS = ["unit", "group", "registers", "flops", "load", "role"]
ENABLE_COLUMNS = ["unit", "gate", "enable"]
CTRL_UNITS = ("u_axil",)
MONITOR = "psch_load_monitor"


class InputError(Exception):
    pass


def note(message):
    print(f"load_rates: {message}", file=sys.stderr, flush=True)


def expand(path):
    # u_bins.capture[{0..9}] stands for the ten elements of an unpacked array
    found = re.search(r"\{(\d+)\.\.(\d+)\}", path)
    if not found:
        return [path]
    first, last = int(found.group(1)), int(found.group(2))
    step = 1 if last >= first else -1
    return [expanded for index in range(first, last + step, step)
            for expanded in expand(path[:found.start()] + str(index) + path[found.end():])]


def read_table(path, columns):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}: line {number} has {len(fields)} fields, the header {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_groups(path):
    groups = read_table(path, GROUP_COLUMNS)
    names = set()
    for group in groups:
        if group["group"] in names:
            raise InputError(f"{path}: group {group['group']} appears twice")
        names.add(group["group"])
        if not re.fullmatch(r"\d+", group["flops"]):
            raise InputError(f"{path}: group {group['group']} has flop count {group['flops']!r}")
        if group["role"] not in ("gate", "keep"):
            raise InputError(f"{path}: group {group['group']} has role {group['role']!r}, not gate or keep")
        group["paths"] = [expanded for path in group["registers"].split() for expanded in expand(path)]
        if not group["paths"]:
            raise InputError(f"{path}: group {group['group']} names no register")
        for register in group["paths"]:
            if not re.fullmatch(r"[A-Za-z_][\w\[\].]*", register):
                raise InputError(f"{path}: group {group['group']} has register {register!r}")
    return groups


def clock_of(unit):
    return "ctrl_clk" if unit in CTRL_UNITS else "core_clk"


# Monitor

def monitor_text(groups, enables):
    lines = ["// Load monitor bound into psch, generated from the group list", "",
             f"module {MONITOR} (", "  input logic core_clk,", "  input logic ctrl_clk", ");", "",
             "  longint unsigned core_cycles = 0;", "  longint unsigned ctrl_cycles = 0;", "",
             "  always @(negedge core_clk) core_cycles++;", "  always @(negedge ctrl_clk) ctrl_cycles++;", ""]
    for index, group in enumerate(groups):
        clock = clock_of(group["unit"])
        lines += [f"  // {group['unit']} {group['group']}",
                  f"  bit moved_{index} = 1'b0;",
                  f"  longint unsigned changed_{index} = 0;",
                  f"  always @({' or '.join(group['paths'])}) moved_{index} = 1'b1;",
                  f"  always @(negedge {clock}) if (moved_{index}) begin",
                  f"    changed_{index}++;",
                  f"    moved_{index} = 1'b0;",
                  "  end", ""]
    for index, enable in enumerate(enables):
        clock = clock_of(enable["unit"])
        lines += [f"  // {enable['unit']} {enable['gate']}",
                  f"  longint unsigned high_{index} = 0;",
                  f"  always @(negedge {clock}) if ({enable['enable']} === 1'b1) high_{index}++;", ""]
    lines.append("  final begin")
    for index, group in enumerate(groups):
        cycles = "ctrl_cycles" if clock_of(group["unit"]) == "ctrl_clk" else "core_cycles"
        lines.append(f'    $display("LOAD group {index} %0d %0d", {cycles}, changed_{index});')
    for index, enable in enumerate(enables):
        cycles = "ctrl_cycles" if clock_of(enable["unit"]) == "ctrl_clk" else "core_cycles"
        lines.append(f'    $display("LOAD enable {index} %0d %0d", {cycles}, high_{index});')
    lines += ["  end", "", "endmodule", "",
              f"bind psch {MONITOR} u_load_monitor (.core_clk(core_clk), .ctrl_clk(ctrl_clk));", ""]
    return "\n".join(lines)


# Run

def design_files(design_path, root):
    with open(design_path) as handle:
        design = json.load(handle)
    try:
        rtl = design["files"]
        bench = design["bench"]["files"]
        top = design["bench"]["top"]
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, TypeError) as error:
        raise InputError(f"{design_path}: no {error} in the design description")
    includes = design.get("inc", []) + design["bench"].get("inc", [])
    files = [os.path.join(root, path) for path in rtl + bench]
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"{design_path} lists {path}, which is missing")
    return files, includes, top, period


def default_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    return [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
            os.path.join(srams, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
            os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def run(args, groups, enables):
    root = os.getcwd()
    files, includes, top, period = design_files(args.design, root)
    models = args.models or default_models()
    for path in models:
        if not os.path.isfile(path):
            raise InputError(f"no model file {path}")
    os.makedirs(args.work, exist_ok=True)
    monitor = os.path.join(args.work, "load_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(monitor_text(groups, enables))
    listing = os.path.join(args.work, "files.f")
    with open(listing, "w") as handle:
        lines = ["+define+FUNCTIONAL"] + [f"+incdir+{os.path.join(root, path)}" for path in includes]
        handle.write("\n".join(lines + models + files + [monitor]) + "\n")
    template = args.simulator or os.environ.get("LP_SIMULATOR", "")
    if not template:
        raise InputError("no simulator command: give --simulator or set LP_SIMULATOR")
    command = shlex.split(template.format(files=listing, top=top, work=args.work))
    command += [f"+test={args.test}", f"+period_ns={period}"]
    log = os.path.join(args.work, "run.log")
    note(f"{len(groups)} groups and {len(enables)} enables; running the {args.test} test of {args.design}")
    note(" ".join(shlex.quote(word) for word in command) + f" > {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f"the run took over {args.timeout} s (log {log})")
    seconds = time.time() - start
    with open(log) as handle:
        output = handle.read().splitlines()
    note(f"the run ended with exit code {code} after {seconds:.1f} s")
    return code, output, log, seconds


def judge(code, output, log, groups, enables):
    # pass the run only as the testbench's own runs pass, with BENCH PASS last and no error
    failures = [line for line in output if re.search(r"BENCH FAIL|%Error|^ERROR|\berror:|\$fatal", line)]
    if code != 0 or failures:
        raise InputError(f"the run failed (exit code {code}): {failures[0] if failures else 'see ' + log}")
    spoken = [line for line in output if line.strip() and not line.startswith(("- ", "FIGURE ", "LOAD "))
              and "warning" not in line]
    if not spoken or spoken[-1] != "BENCH PASS":
        raise InputError(f"the run did not end with BENCH PASS (last line {spoken[-1] if spoken else 'none'!r}, "
                         f"log {log})")
    counts = {}
    for line in output:
        found = re.fullmatch(r"LOAD (group|enable) (\d+) (\d+) (\d+)", line.strip())
        if found:
            key = (found.group(1), int(found.group(2)))
            if key in counts:
                raise InputError(f"{log}: {key[0]} {key[1]} is reported twice")
            counts[key] = (int(found.group(3)), int(found.group(4)))
        elif line.startswith("LOAD"):
            raise InputError(f"{log}: unparsed line {line!r}")
    expected = [("group", index) for index in range(len(groups))] + [("enable", index) for index in range(len(enables))]
    missing = [key for key in expected if key not in counts]
    if missing:
        raise InputError(f"{log}: no count for {len(missing)} entries, for example {missing[0][0]} {missing[0][1]}")
    for key, (cycles, changed) in counts.items():
        if cycles == 0 or changed > cycles:
            raise InputError(f"{log}: {key[0]} {key[1]} counts {changed} in {cycles} cycles")
    return counts


def tables(groups, enables, counts):
    group_lines = ["unit\tgroup\tflops\tcycles\tchanged_cycles\tload_rate"]
    for index, group in enumerate(groups):
        cycles, changed = counts[("group", index)]
        group_lines.append(f"{group['unit']}\t{group['group']}\t{group['flops']}\t{cycles}\t{changed}\t"
                           f"{changed / cycles:.6f}")
    enable_lines = ["unit\tgate\tcycles\tenabled_cycles\tenable_rate"]
    for index, enable in enumerate(enables):
        cycles, high = counts[("enable", index)]
        enable_lines.append(f"{enable['unit']}\t{enable['gate']}\t{cycles}\t{high}\t{high / cycles:.6f}")
    return "\n".join(group_lines) + "\n", "\n".join(enable_lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cycles in which each register group changes, in the workload run")
    parser.add_argument("--design", default="build/eco/src/design.json")
    parser.add_argument("--groups", help="group list (unit, group, registers, flops, load, role)")
    parser.add_argument("--enables", help="enable list (unit, gate, enable) to count the cycles each is high")
    parser.add_argument("--models", nargs="+", help="cell and SRAM models (default: the kit's)")
    parser.add_argument("--simulator", help="command template with {files}, {top} and {work}; "
                                            "default from LP_SIMULATOR")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--work", default="build/lp/measure/load-rates")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", help="write the group table here")
    parser.add_argument("--enables-out", help="write the enable table here")
    args = parser.parse_args()
    try:
        groups = read_groups(args.groups) if args.groups else []
        enables = read_table(args.enables, ENABLE_COLUMNS) if args.enables else []
        if not groups and not enables:
            raise InputError("give --groups, --enables or both")
        code, output, log, seconds = run(args, groups, enables)
        counts = judge(code, output, log, groups, enables)
    except (InputError, OSError) as error:
        print(f"load_rates: FAIL {error}", file=sys.stderr)
        return 1
    group_table, enable_table = tables(groups, enables, counts)
    for text, path in ((group_table, args.out), (enable_table, args.enables_out)):
        if text.count("\n") > 1:
            print(text, end="")
            if path:
                with open(path, "w") as handle:
                    handle.write(text)
                note(f"wrote {path}")
    note(f"BENCH PASS; {len(groups)} groups and {len(enables)} enables counted in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
