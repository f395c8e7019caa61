#!/usr/bin/env python3
# Mask list against good and bad changes

import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
VIA1 = (19, 0)
TOP_METAL1 = (126, 0)
BOUNDARY = (189, 4)
NAMELESS = (250, 0)


def write_gds(path, change=None, flat=False, stamped=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("psch")

    # draw a cell with its devices and first metal, placed in a row
    cell = layout.create_cell("cell_a")
    cell.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.2, 0.3, 1.0, 1.5))
    cell.shapes(layout.layer(*GATPOLY)).insert(db.DBox(0.5, 0.1, 0.63, 1.7))
    cell.shapes(layout.layer(*METAL1)).insert(db.DBox(0.1, 0.0, 1.2, 0.3))
    if change == "activ":
        cell.shapes(layout.layer(*ACTIV)).insert(db.DBox(1.0, 0.3, 1.1, 1.5))
    for index in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(2.0 * index, 0.0))))

    # route over the row
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.5, 0.0, 0.7, 5.0 if change != "metal2" else 5.2))
    top.shapes(layout.layer(*METAL2_PIN)).insert(db.DBox(0.5, 4.8, 0.7, 5.0 if change != "metal2_pin" else 4.9))
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(0.51, 0.01, 0.69, 0.19))
    top.shapes(layout.layer(*TOP_METAL1)).insert(db.DBox(0.0, 6.0, 8.0, 7.64 if change != "top_metal1" else 7.8))
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0.0, 0.0, 8.0, 8.0))
    if change == "nameless":
        top.shapes(layout.layer(*NAMELESS)).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    if flat:
        top.flatten(True)

    # write without dates and with another library name where asked
    options = db.SaveLayoutOptions()
    if not stamped:
        options.gds2_write_timestamps = False
        options.gds2_libname = "OTHER"
    layout.write(path, options)


def run_check(folder, first, second, out=True, *options):
    command = [PYTHON, os.path.join(ROOT, "scripts/mask_list.py"), first, second, *options]
    if out:
        command += ["--out", os.path.join(folder, "masks.txt")]
    print("  running " + " ".join(os.path.basename(part) if os.sep in part else part for part in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("mask_list: ") and (" passed, " in line or "differ" in line):
            print(f"    {line}", flush=True)
    return result.returncode, output


def compare(change=None, **options):
    with tempfile.TemporaryDirectory() as folder:
        first = os.path.join(folder, "start.gds")
        second = os.path.join(folder, "change.gds")
        write_gds(first)
        write_gds(second, change, **options)
        code, output = run_check(folder, first, second)
        listed = None
        if os.path.isfile(os.path.join(folder, "masks.txt")):
            with open(os.path.join(folder, "masks.txt")) as handle:
                listed = [line.strip() for line in handle if not line.startswith("#")]
        return code, output, listed


def test_same_layout_passes():
    code, output, listed = compare(stamped=False)
    assert code == 0 and "no layer differs" in output and listed == [], output


def test_flattened_layout_passes():
    code, output, listed = compare(flat=True)
    assert code == 0 and "no layer differs" in output and listed == [], output
    assert "1/0 Activ: 4 and 4 shapes, XOR 0" in output, output


def test_metal2_change_passes():
    code, output, listed = compare("metal2")
    assert code == 0 and "1 layers differ: Metal2" in output and listed == ["Metal2"], output
    assert "10/0 Metal2: 1 and 1 shapes, XOR 1" in output, output


def test_metal2_pin_change_counts_as_metal2():
    code, output, listed = compare("metal2_pin")
    assert code == 0 and listed == ["Metal2"], output


def test_top_metal1_change_fails():
    code, output, listed = compare("top_metal1")
    assert code != 0 and "FAIL metal-only change" in output and ": TopMetal1" in output, output
    assert listed == ["TopMetal1"], output


def test_activ_change_fails():
    code, output, listed = compare("activ")
    assert code != 0 and "FAIL metal-only change" in output and ": Activ" in output, output


def test_nameless_layer_fails():
    code, output, listed = compare("nameless")
    assert code != 0 and "FAIL layers named" in output and "250/0" in output, output


def test_missing_gds_fails():
    with tempfile.TemporaryDirectory() as folder:
        first = os.path.join(folder, "start.gds")
        write_gds(first)
        code, output = run_check(folder, first, os.path.join(folder, "absent.gds"))
        assert code != 0 and "FAIL read second GDS: missing file" in output, output


def test_unreadable_gds_fails():
    with tempfile.TemporaryDirectory() as folder:
        first = os.path.join(folder, "start.gds")
        write_gds(first)
        broken = os.path.join(folder, "broken.gds")
        with open(broken, "wb") as handle:
            handle.write(b"\x00\x06\x00\x02\x02\x58" + b"\xff" * 64)
        code, output = run_check(folder, broken, first)
        assert code != 0 and "FAIL read first GDS: unreadable" in output, output


def test_time_limit_fails():
    with tempfile.TemporaryDirectory() as folder:
        first = os.path.join(folder, "start.gds")
        write_gds(first)
        code, output = run_check(folder, first, first, True, "--time-limit", "0")
        assert code != 0 and "FAIL time limit: stopped after" in output and "8 layers and datatypes left" in output, output


if __name__ == "__main__":
    tests = [test_same_layout_passes, test_flattened_layout_passes, test_metal2_change_passes,
             test_metal2_pin_change_counts_as_metal2, test_top_metal1_change_fails, test_activ_change_fails,
             test_nameless_layer_fails, test_missing_gds_fails, test_unreadable_gds_fails, test_time_limit_fails]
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
