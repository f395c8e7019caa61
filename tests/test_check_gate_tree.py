#!/usr/bin/env python3
# Clock-gate fan-out check against good and bad netlists

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GATE = """ sg13g2_slgcp_1 \\u_a.u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clknet_leaf_0_core_clk),
    .GCLK(gated));
"""
BUFFERED = GATE + """ sg13g2_buf_8 clkbuf_0_gated (.A(gated),
    .X(clknet_0_gated));
 sg13g2_sdfrbpq_1 \\u_a.q[0]$_DFF_P_  (.Q(q),
    .CLK(clknet_0_gated),
    .D(d));
"""
DIRECT = GATE + """ sg13g2_sdfrbpq_1 \\u_a.q[0]$_DFF_P_  (.Q(q),
    .CLK(gated),
    .D(d));
"""


def run(netlist, *options):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "6_final.v")
        if netlist is not None:
            with open(path, "w") as handle:
                handle.write("module psch (core_clk);\n" + netlist + "endmodule\n")
        command = [sys.executable, os.path.join(ROOT, "scripts/check_gate_tree.py"), "--netlist", path, *options]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def test_buffered_gate_passes():
    code, output = run(BUFFERED, "--gates", "1")
    assert code == 0 and "PASS buffer behind each gate" in output, output


def test_direct_flop_fails():
    code, output = run(DIRECT)
    assert code != 0 and "FAIL buffer behind each gate" in output and "with no buffer between" in output, output


def test_gate_count_fails():
    code, output = run(BUFFERED, "--gates", "2")
    assert code != 0 and "FAIL clock gates" in output, output


def test_missing_netlist_fails():
    code, output = run(None)
    assert code != 0 and "FAIL read netlist" in output, output


if __name__ == "__main__":
    tests = [test_buffered_gate_passes, test_direct_flop_fails, test_gate_count_fails, test_missing_netlist_fails]
    failed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}\n{error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
