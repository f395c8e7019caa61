#!/usr/bin/env python3
# Mutant proofs against a mutant that changes a port

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "lp", "equiv", "mutants.py")
TABLE = os.path.join(ROOT, "lp", "equiv", "mutants.tsv")
MUTANT = "92"
LANE_MUTANT = "99"


def table_row(mutant=MUTANT):
    with open(TABLE) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.startswith(mutant + "\t")]
    assert len(rows) == 1, f"mutant {mutant} has {len(rows)} rows in {TABLE}"
    return rows[0]


def run_check(rtl, out, name, fields):
    # write a table of one row and run the proofs on it
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "mutants.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(fields) + "\n")
    print(f"test_lp_mutant_proofs: {name}: proving mutant {fields[0]}", flush=True)
    result = subprocess.run([sys.executable, RUNNER, "--rtl", rtl, "--table", table, "--out", os.path.join(folder, "check"),
                             "--timeout", "600", "--bmc-depth", "0"], capture_output=True, text=True, timeout=1200)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = os.path.join(folder, "check", "summary.json")
    assert os.path.isfile(summary), f"no summary from the proofs:\n{result.stdout}{result.stderr}"
    with open(summary) as handle:
        rows = json.load(handle)
    assert len(rows) == 1, f"{len(rows)} rows in {summary}"
    return result.returncode, rows[0], result.stdout


def test_port_mutant_differs(rtl, out):
    # The mutant changes WREADY, so the proof must fail with a counterexample at that port.
    code, row, output = run_check(rtl, out, "differs", table_row())
    assert row["result"] == "FAIL", f"expected FAIL, got {row['result']}\n{output}"
    assert "output s_axil_wready" in row["detail"], f"no difference at s_axil_wready: {row['detail']}"
    assert code == 0, f"the proofs exited {code} on an outcome as expected\n{output}"
    print(f"test_lp_mutant_proofs: {row['detail']}", flush=True)


def test_claimed_equivalent_fails(rtl, out):
    fields = table_row()
    fields[10] = "equivalent"
    code, row, output = run_check(rtl, out, "claimed", fields)
    assert row["result"] == "FAIL" and code != 0, f"expected FAIL and a non-zero exit, got {row['result']} (exit {code})\n{output}"


def test_wrong_line_fails(rtl, out):
    fields = table_row()
    fields[1] = fields[1].rsplit(":", 1)[0] + ":1"
    code, row, output = run_check(rtl, out, "wrong-line", fields)
    assert row["result"] == "MISSING" and code != 0, f"expected MISSING and a non-zero exit, got {row['result']} (exit {code})\n{output}"


def test_missing_lemmas_fail(rtl, out):
    fields = table_row()
    fields[9] = "no_such_lemmas.sv"
    code, row, output = run_check(rtl, out, "no-lemmas", fields)
    assert row["result"] == "CRASH" and code != 0, f"expected CRASH and a non-zero exit, got {row['result']} (exit {code})\n{output}"


def test_lane_stuck_low_fails(rtl, out):
    # Lane 0 with op_valid stuck at 0 drops its terms. Under the same cuts, abstraction, lemmas and
    # assumptions as mutant 99, the proof must fail, so those assumptions leave room for a fault.
    fields = table_row(LANE_MUTANT)
    fields[4] = fields[4].replace("1'b1", "1'b0")
    code, row, output = run_check(rtl, out, "lane-stuck-low", fields)
    assert row["result"] == "FAIL" and code != 0, f"expected FAIL and a non-zero exit, got {row['result']} (exit {code})\n{output}"
    print(f"test_lp_mutant_proofs: {row['detail']}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="See the mutant proofs fail on a mutant that changes a port")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "build", "lp", "src", "rtl"), help="release 1.5's RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lp", "mutant-proofs-fault"), help="build folder")
    args = parser.parse_args()
    rtl = os.path.abspath(args.rtl)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    tests = [test_port_mutant_differs, test_claimed_equivalent_fails, test_wrong_line_fails, test_missing_lemmas_fail,
             test_lane_stuck_low_fails]
    failed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test(rtl, out)
            print(f"PASS {test.__name__}", flush=True)
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}", flush=True)
    print(f"test_lp_mutant_proofs: {len(tests) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
