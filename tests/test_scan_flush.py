#!/usr/bin/env python3
# Scan flush against good and bad chains with used spare flops

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
LENGTH = 3
USED = "spare_i00_sdfrbpq_1_0"
IDLE = "spare_i01_sdfrbpq_1_0"
USED_LIST = f"""# spares of the test change
{USED} D=tie SCD=link_0 SCE=scan_en CLK=core_clk RESET_B=tie Q=link_spare
spare_i00_nor2_1_0 A=tie B=tie Y=sat_none
"""


def flop(name, clock, scan_in, out):
    label = f"\\{name} " if "[" in name else name
    return (f" sg13g2_sdfrbpq_1 {label} (.Q({out}), .CLK({clock}), .RESET_B(rst_n), .SCD({scan_in}), "
            f".D({out}), .SCE(scan_en));")


def write_netlist(path, wired=True):
    # run chain 0 through the used spare flop where it is wired, and tie the idle spare
    lines = ["module psch (core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, scan_en, scan_in, scan_out);",
             " input core_clk;", " input ctrl_clk;", " input core_rst_n;", " input ctrl_rst_n;", " input scan_en;",
             f" input [{CHAINS - 1}:0] scan_in;", f" output [{CHAINS - 1}:0] scan_out;",
             " wire rst_n;", " wire tie_lo;", " wire tie_hi;", " wire link_spare;", " wire sat_none;"]
    lines += [f" wire q_{chain}_{bit};" for chain in range(CHAINS) for bit in range(LENGTH)]
    lines.append(" assign rst_n = core_rst_n & ctrl_rst_n;")
    for chain in range(CHAINS):
        clock = "ctrl_clk" if chain == CHAINS - 1 else "core_clk"
        previous = f"scan_in[{chain}]"
        for bit in range(LENGTH):
            if chain == 0 and bit == 1 and wired:
                lines.append(f" sg13g2_sdfrbpq_1 {USED} (.Q(link_spare), .CLK(core_clk), .RESET_B(tie_hi), "
                             f".SCD({previous}), .D(tie_lo), .SCE(scan_en));")
                previous = "link_spare"
            lines.append(flop(f"u_chain{chain}.bits[{bit}]$_DFF_P_", clock, previous, f"q_{chain}_{bit}"))
            previous = f"q_{chain}_{bit}"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    if not wired:
        lines.append(f" sg13g2_sdfrbpq_1 {USED} (.Q(link_spare), .CLK(core_clk), .RESET_B(tie_hi), "
                     ".SCD(tie_lo), .D(tie_lo), .SCE(tie_lo));")
    lines += [f" sg13g2_sdfrbpq_1 {IDLE} (.CLK(core_clk), .RESET_B(tie_hi), .SCD(tie_lo), .D(tie_lo), .SCE(tie_lo));",
              " sg13g2_nor2_1 spare_i00_nor2_1_0 (.A(tie_lo), .B(tie_lo), .Y(sat_none));",
              " sg13g2_tielo spare_i00_tielo_0 (.L_LO(tie_lo));", " sg13g2_tiehi spare_i00_tiehi_0 (.L_HI(tie_hi));",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_chains(path, listed=True, drop=None, add=None):
    lines = ["# chain clock length, then the flops from scan_in to scan_out"]
    for chain in range(CHAINS):
        names = [f"u_chain{chain}.bits\\[{bit}\\]$_DFF_P_" for bit in range(LENGTH)]
        if chain == 0:
            names[1:1] = [USED] if listed else []
            names += [add] if add else []
        names = [name for name in names if name != drop]
        lines.append(f"chain {chain} {'ctrl_clk' if chain == CHAINS - 1 else 'core_clk'} {len(names)}")
        lines += [f"  {name}" for name in names]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_flush(folder, used=True, wired=True, listed=True, drop=None, add=None, used_list=USED_LIST):
    netlist = os.path.join(folder, "psch.v")
    write_netlist(netlist, wired)
    write_chains(os.path.join(folder, "scan_chains.txt"), listed, drop, add)
    with open(os.path.join(folder, "used.txt"), "w") as handle:
        handle.write(used_list)
    command = [sys.executable, os.path.join(ROOT, "scripts/scan_flush.py"), "--netlist", netlist,
               "--chains", os.path.join(folder, "scan_chains.txt"), "--work", os.path.join(folder, "work")]
    if used:
        command += ["--used", os.path.join(folder, "used.txt")]
    print("  running " + " ".join(os.path.basename(part) if os.sep in part else part for part in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if "FAIL" in line or "PASS" in line:
            print(f"    {line}", flush=True)
    return result.returncode, output


def test_used_flop_in_chain_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder)
        assert code == 0 and "scan_flush: PASS: 8 chains, 25 flops" in output, output
        assert f"{USED} in chain 0" in output and "1 other spare flops (spare_*) left out" in output, output
        assert "chain 0: expected 4, marker after 4 cycles, 0 of 76 bits wrong -> PASS" in output, output


def test_spares_left_out_without_list_pass():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, used=False, wired=False, listed=False)
        assert code == 0 and "24 scan flops" in output and "2 spare flops (spare_*) left out" in output, output


def test_chain_file_one_short_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, drop="u_chain4.bits\\[2\\]$_DFF_P_")
        assert code != 0 and "FAIL, the chains do not hold every scan flop" in output, output


def test_used_flop_missing_from_chains_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, drop=USED)
        assert code != 0 and f"FAIL {USED} is in no chain" in output, output


def test_idle_spare_in_chain_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, add=IDLE)
        assert code != 0 and f"FAIL {IDLE} is in chain 0, but not in the used-spare list" in output, output


def test_unwired_used_flop_fails():
    # The chain file names the spare while the netlist leaves it tied, so only the shift can find it.
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, wired=False)
        assert code != 0 and "chain 0: expected 4, marker after 3 cycles" in output, output


def test_unparsed_list_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_flush(folder, used_list=USED_LIST + "spare_i03_inv_1_0 A\n")
        assert code != 0 and "FAIL read used-spare list" in output and "no used spares read" in output, output


if __name__ == "__main__":
    tests = [test_used_flop_in_chain_passes, test_spares_left_out_without_list_pass, test_chain_file_one_short_fails,
             test_used_flop_missing_from_chains_fails, test_idle_spare_in_chain_fails, test_unwired_used_flop_fails,
             test_unparsed_list_fails]
    failed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except (AssertionError, subprocess.TimeoutExpired) as error:
            failed += 1
            print(f"FAIL {test.__name__}\n{error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
