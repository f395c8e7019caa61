#!/usr/bin/env python3
# Power table and load-rate run against good and bad inputs

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "lp"))
import load_rates  # noqa: E402

LIBERTY = """library (tiny) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!(A)"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; }
  }
}
"""

NETLIST = r"""module psch (core_clk,
    ctrl_clk,
    a,
    y);
 input core_clk;
 input ctrl_clk;
 input a;
 output y;

 wire c1;
 wire c2;
 wire n1;
 wire n2;
 wire q1;
 wire q2;
 wire hi;

 sg13g2_buf_1 clkbuf_0_core_clk (.A(core_clk),
    .X(c1));
 sg13g2_buf_1 clkbuf_0_ctrl_clk (.A(ctrl_clk),
    .X(c2));
 sg13g2_tiehi tie (.L_HI(hi));
 sg13g2_nand2_1 _1_ (.A(a),
    .B(q2),
    .Y(n1));
 sg13g2_inv_1 _2_ (.A(q1),
    .Y(n2));
 sg13g2_sdfrbpq_1 \u_regs.fa[0]$_DFF_P_  (.CLK(c1),
    .D(n1),
    .RESET_B(hi),
    .SCD(q2),
    .SCE(a),
    .Q(q1));
 sg13g2_sdfrbpq_1 \u_axil.read_addr[0]$_DFF_P_  (.CLK(c2),
    .D(n2),
    .RESET_B(hi),
    .SCD(q1),
    .SCE(a),
    .Q(q2));
 sg13g2_buf_1 output1 (.A(q2),
    .X(y));
 sg13g2_antennanp ANTENNA_1 (.A(a));
endmodule
"""

# internal, switching, leakage in W
ROWS = [
    ("ANTENNA_1", "sg13g2_antennanp", -1e-12, 0.0, 4e-12),
    ("FILLER_0_0", "sg13g2_fill_1", 0.0, 0.0, 0.0),
    ("_1_", "sg13g2_nand2_1", 1e-6, 2e-6, 1e-9),
    ("_2_", "sg13g2_inv_1", 3e-6, 1e-6, 1e-9),
    ("clkbuf_0_core_clk", "sg13g2_buf_1", 10e-6, 20e-6, 2e-9),
    ("clkbuf_0_ctrl_clk", "sg13g2_buf_1", 5e-6, 5e-6, 2e-9),
    ("output1", "sg13g2_buf_1", 2e-6, 6e-6, 1e-9),
    ("tie", "sg13g2_tiehi", 0.0, 0.0, 2e-9),
    ("u_axil.read_addr[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 4e-6, 1e-6, 1e-9),
    ("u_regs.fa[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 6e-6, 1e-6, 1e-9),
]


def row_lines(rows, total_error=0.0):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in rows:
        lines.append(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t"
                     f"{internal + switching + leakage + total_error!r}")
    return lines


def make_run(folder, name="run", lines=None, netlist=NETLIST, report=None):
    run = os.path.join(folder, name)
    os.makedirs(os.path.join(run, "power"))
    os.makedirs(os.path.join(run, "layout"))
    with open(os.path.join(run, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(lines if lines is not None else row_lines(ROWS)) + "\n")
    with open(os.path.join(run, "layout", "final.v"), "w") as handle:
        handle.write(netlist)
    if report is not None:
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump({"figures": {"power_mw": report}}, handle)
    return run


def table(folder, *arguments):
    liberty = os.path.join(folder, "tiny.lib")
    with open(liberty, "w") as handle:
        handle.write(LIBERTY)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "lp", "power_table.py"), *arguments,
                             "--liberty", liberty, "--out", os.path.join(folder, "table")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def read_tsv(folder):
    with open(os.path.join(folder, "table.tsv")) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    return {row[0]: dict(zip(lines[0], row)) for row in lines[1:]}


def test_good_run_attributes_cells():
    with tempfile.TemporaryDirectory() as folder:
        code, output = table(folder, make_run(folder, report=0.067011))
        assert code == 0, output
        rows = read_tsv(folder)
        # u_regs: its flop, its clock buffer, the nand that feeds it and half the tie cell
        assert rows["u_regs"]["flops"] == "0.007" and rows["u_regs"]["clock_tree"] == "0.030", rows["u_regs"]
        assert rows["u_regs"]["logic"] == "0.003", rows["u_regs"]
        # u_axil: the inverter into its flop and the output buffer of the port that its flop drives
        assert rows["u_axil"]["logic"] == "0.012" and rows["u_axil"]["clock_tree"] == "0.010", rows["u_axil"]
        assert rows["total"]["total"] == "0.067", rows["total"]
        assert "unattributed" not in rows, rows


def test_missing_column_fails():
    with tempfile.TemporaryDirectory() as folder:
        lines = [line.rsplit("\t", 2)[0] + "\t" + line.rsplit("\t", 1)[1] for line in row_lines(ROWS)]
        code, output = table(folder, make_run(folder, lines=lines))
        assert code != 0 and "no column leakage_w" in output, output


def test_unparsable_number_fails():
    with tempfile.TemporaryDirectory() as folder:
        lines = row_lines(ROWS)
        lines[3] = lines[3].replace("2e-06", "2e-06x", 1)
        code, output = table(folder, make_run(folder, lines=lines))
        assert code != 0 and "unparsable number" in output, output


def test_instance_without_row_fails():
    with tempfile.TemporaryDirectory() as folder:
        rows = [row for row in ROWS if row[0] != "_2_"]
        code, output = table(folder, make_run(folder, lines=row_lines(rows)))
        assert code != 0 and "1 netlist instances have no power row, for example _2_" in output, output


def test_row_outside_netlist_fails():
    with tempfile.TemporaryDirectory() as folder:
        rows = ROWS + [("_3_", "sg13g2_nand2_1", 1e-6, 1e-6, 1e-9)]
        code, output = table(folder, make_run(folder, lines=row_lines(rows)))
        assert code != 0 and "not in the netlist and are no fillers, for example _3_" in output, output


def test_row_total_that_misses_its_parts_fails():
    with tempfile.TemporaryDirectory() as folder:
        lines = row_lines(ROWS)
        lines[5] = row_lines([ROWS[4]], total_error=1e-9)[1]
        code, output = table(folder, make_run(folder, lines=lines))
        assert code != 0 and "its parts add up to" in output, output


def test_reported_total_that_differs_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = table(folder, make_run(folder, report=0.070))
        assert code != 0 and "the sign-off reports 0.070000 mW" in output, output


def test_compare_with_bad_new_run_fails():
    with tempfile.TemporaryDirectory() as folder:
        old = make_run(folder, "old")
        new = make_run(folder, "new", lines=row_lines(ROWS)[:-1])
        code, output = table(folder, "--compare", old, new)
        assert code != 0 and "have no power row" in output, output


def test_compare_of_equal_runs_shows_no_difference():
    with tempfile.TemporaryDirectory() as folder:
        code, output = table(folder, "--compare", make_run(folder, "old"), make_run(folder, "new"))
        assert code == 0, output
        assert "+0.000" in output and "-0." not in output.split("Power by class")[1], output


# Load-rate run with a stand-in simulator that prints what a testbench would

GROUPS = ("unit\tgroup\tregisters\tflops\tload\trole\n"
          "u_regs\tfa\tu_regs.fa\t16\tsettings_write & sel_fa\tgate\n"
          "u_bins\tcapture\tu_bins.capture[{0..1}]\t128\tcapture_en[b]\tgate\n")

SIMULATOR = """import sys
files = open(sys.argv[1]).read()
mode = sys.argv[2]
monitor = [line for line in files.split() if line.endswith("load_monitor.sv")][0]
text = open(monitor).read()
assert "u_bins.capture[0] or u_bins.capture[1]" in text, text
if mode == "missing":
    print("load_monitor.sv:14: error: capture is not declared in the scope that the path reaches")
    sys.exit(1)
print("BENCH FAIL: 1 errors" if mode == "fail" else "BENCH PASS")
if mode != "short":
    print("LOAD group 0 1000 10")
print("LOAD group 1 1000 250")
"""


def rates(folder, mode):
    design = os.path.join(folder, "design.json")
    for name in ("rtl.sv", "tb.sv", "model.v"):
        open(os.path.join(folder, name), "w").close()
    with open(design, "w") as handle:
        json.dump({"files": [os.path.join(folder, "rtl.sv")], "clocks": [{"period_ns": 8.51}],
                   "bench": {"top": "psch_tb", "files": [os.path.join(folder, "tb.sv")]}}, handle)
    with open(os.path.join(folder, "groups.tsv"), "w") as handle:
        handle.write(GROUPS)
    with open(os.path.join(folder, "simulator.py"), "w") as handle:
        handle.write(SIMULATOR)
    command = [sys.executable, os.path.join(ROOT, "lp", "load_rates.py"), "--design", design,
               "--groups", os.path.join(folder, "groups.tsv"), "--models", os.path.join(folder, "model.v"),
               "--simulator", f"{sys.executable} {os.path.join(folder, 'simulator.py')} {{files}} {mode}",
               "--work", os.path.join(folder, "work"), "--out", os.path.join(folder, "rates.tsv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=folder)
    return result.returncode, result.stdout + result.stderr


def test_load_rates_of_passing_run():
    with tempfile.TemporaryDirectory() as folder:
        code, output = rates(folder, "pass")
        assert code == 0, output
        assert "u_bins\tcapture\t128\t1000\t250\t0.250000" in output, output


def test_load_rates_with_unknown_signal_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = rates(folder, "missing")
        assert code != 0 and "not declared" in output, output


def test_load_rates_of_failing_bench_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = rates(folder, "fail")
        assert code != 0 and "BENCH FAIL" in output, output


def test_load_rates_with_a_group_uncounted_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = rates(folder, "short")
        assert code != 0 and "no count for 1 entries" in output, output


def test_group_list_with_bad_flop_count_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "groups.tsv")
        with open(path, "w") as handle:
            handle.write(GROUPS.replace("\t16\t", "\tsixteen\t"))
        try:
            load_rates.read_groups(path)
        except load_rates.InputError as error:
            assert "flop count 'sixteen'" in str(error), error
        else:
            raise AssertionError("a flop count that is no number was read")


# Prediction on the small design, with the kit's typical Liberty for the gate

def predict(folder, flops):
    run = make_run(folder)
    with open(os.path.join(folder, "groups.tsv"), "w") as handle:
        handle.write("unit\tgroup\tregisters\tflops\tload\trole\n"
                     f"u_regs\tsettings\tu_regs.fa\t{flops}\tsettings_write & sel_fa\tgate\n")
    with open(os.path.join(folder, "rates.tsv"), "w") as handle:
        handle.write("unit\tgroup\tflops\tcycles\tchanged_cycles\tload_rate\n"
                     "u_regs\tsettings\t1\t1000\t100\t0.100000\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "lp", "predict.py"), run,
                             "--groups", os.path.join(folder, "groups.tsv"), "--rates", os.path.join(folder, "rates.tsv")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_predict_scales_the_gated_flop_and_its_tree():
    with tempfile.TemporaryDirectory() as folder:
        code, output = predict(folder, 1)
        assert code == 0, output
        # the flop (7 uW) and its clock buffer (30 uW) keep a tenth, less one gate of about 2 uW
        row = [line for line in output.splitlines() if line.startswith("settings ")][0].split()
        assert row[5:9] == ["0.007", "0.001", "0.030", "0.003"], row
        assert 0.030 < float(row[-1]) < 0.033, row


def test_predict_with_wrong_flop_count_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = predict(folder, 2)
        assert code != 0 and "lists 2 flops, the netlist has 1" in output, output


if __name__ == "__main__":
    tests = [test_good_run_attributes_cells, test_missing_column_fails, test_unparsable_number_fails,
             test_instance_without_row_fails, test_row_outside_netlist_fails,
             test_row_total_that_misses_its_parts_fails, test_reported_total_that_differs_fails,
             test_compare_with_bad_new_run_fails, test_compare_of_equal_runs_shows_no_difference,
             test_load_rates_of_passing_run, test_load_rates_with_unknown_signal_fails,
             test_load_rates_of_failing_bench_fails, test_load_rates_with_a_group_uncounted_fails,
             test_group_list_with_bad_flop_count_fails, test_predict_scales_the_gated_flop_and_its_tree,
             test_predict_with_wrong_flop_count_fails]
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
