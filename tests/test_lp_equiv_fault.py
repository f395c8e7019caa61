#!/usr/bin/env python3
# Unit equivalence check against a shortened clock-gate enable

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "lp", "equiv", "run.py")
PATCH = os.path.join(ROOT, "lp", "equiv", "enable_short.patch")
UNIT = "psch_report"


def copy_candidate(folder):
    # copy the revision's modules, as lp/rtl holds them
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "lp", "rtl"), os.path.join(folder, "rtl"))
    return os.path.join(folder, "rtl")


def run_check(golden, candidate, out):
    print(f"test_lp_equiv_fault: checking {UNIT} of {candidate}", flush=True)
    result = subprocess.run([sys.executable, RUNNER, "--golden", golden, "--candidate", candidate, "--out", out,
                             "--units", UNIT], capture_output=True, text=True, timeout=1800)
    with open(os.path.join(out + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = os.path.join(out, "summary.json")
    assert os.path.isfile(summary), f"no summary from the check:\n{result.stdout}{result.stderr}"
    with open(summary) as handle:
        rows = {row["unit"]: row for row in json.load(handle)}
    assert UNIT in rows, f"{UNIT} missing from {summary}"
    return result.returncode, rows[UNIT], result.stdout


def test_unchanged_unit_passes(golden, out):
    # The revision's own module must prove, so that the fault below is what makes the check fail.
    candidate = copy_candidate(os.path.join(out, "unchanged"))
    code, row, output = run_check(golden, candidate, os.path.join(out, "unchanged", "check"))
    assert code == 0 and row["result"] == "PASS", f"expected PASS, got {row['result']} (exit {code})\n{output}"


def test_short_enable_fails(golden, out):
    candidate = copy_candidate(os.path.join(out, "short"))
    patched = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d",
                              os.path.dirname(candidate), "-i", PATCH], capture_output=True, text=True)
    assert patched.returncode == 0, f"the patch did not apply:\n{patched.stdout}{patched.stderr}"
    code, row, output = run_check(golden, candidate, os.path.join(out, "short", "check"))
    assert code != 0, f"the check exited 0 on the fault\n{output}"
    assert row["result"] == "FAIL", f"expected FAIL with a counterexample, got {row['result']}\n{output}"
    assert row.get("steps", 0) > 0 and "differ in step" in row["detail"], f"no counterexample: {row['detail']}"
    print(f"test_lp_equiv_fault: {row['detail']}", flush=True)


def test_missing_module_fails(golden, out):
    candidate = copy_candidate(os.path.join(out, "missing"))
    os.remove(os.path.join(candidate, f"{UNIT}.sv"))
    code, row, output = run_check(golden, candidate, os.path.join(out, "missing", "check"))
    assert code != 0 and row["result"] == "MISSING", f"expected MISSING, got {row['result']} (exit {code})\n{output}"


def main():
    parser = argparse.ArgumentParser(description="See the unit equivalence check fail on a shortened enable")
    parser.add_argument("--golden", default=os.path.join(ROOT, "build", "eco", "src", "rtl"),
                        help="release 1.1's RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lp", "equiv-fault"), help="build folder")
    args = parser.parse_args()
    golden = os.path.abspath(args.golden)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    tests = [test_unchanged_unit_passes, test_short_enable_fails, test_missing_module_fails]
    failed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test(golden, out)
            print(f"PASS {test.__name__}", flush=True)
        except (AssertionError, OSError, subprocess.TimeoutExpired) as error:
            failed += 1
            print(f"FAIL {test.__name__}\n{error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
