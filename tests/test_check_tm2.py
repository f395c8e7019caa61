#!/usr/bin/env python3
# TopMetal2 spacing check against good and bad layouts

import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.abspath(__file__)) + "/.."
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
TOP_METAL2 = (134, 0)
OTHER_LAYERS = [(8, 0), (67, 0), (126, 0)]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def write_gds(path, top_metal2=(), child_metal2=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("psch")

    # draw other layers, with a close wide pair that only TopMetal2 would forbid
    for number, (layer, datatype) in enumerate(OTHER_LAYERS):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(box(0, 20 * number, 300, 20 * number + 10))
        top.shapes(index).insert(box(0, 20 * number + 12, 300, 20 * number + 14))

    index = layout.layer(*TOP_METAL2)
    for shape in top_metal2:
        top.shapes(index).insert(shape)
    if child_metal2:
        child = layout.create_cell("strap")
        for shape in child_metal2:
            child.shapes(index).insert(shape)
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(500, 500))))
    layout.write(path)


def run_check(path):
    result = subprocess.run([PYTHON, os.path.join(ROOT, "scripts/check_tm2.py"), path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# wide strap beside a narrow one, 3 um apart over 100 um
PAIR = [box(0, 0, 10, 100), box(13, 0, 15, 100)]

# allowed: wide lines 6 um apart, narrow lines close, a short run, a line exactly 5 um wide
ALLOWED = [box(0, 0, 10, 200), box(16, 0, 26, 200),
           box(100, 0, 104, 200), box(107, 0, 111, 200),
           box(200, 0, 210, 40), box(213, 0, 215, 40),
           box(300, 0, 305, 100), box(308, 0, 310, 100)]


def test_no_top_metal2_passes():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "block.gds")
        write_gds(path)
        code, output = run_check(path)
        assert code == 0 and "0 shapes were found on 134/0" in output, output


def test_allowed_lines_pass():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "allowed.gds")
        write_gds(path, top_metal2=ALLOWED)
        code, output = run_check(path)
        assert code == 0 and "8 shapes were found" in output and "PASS TM2.bR" in output, output


def test_close_pair_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pair.gds")
        write_gds(path, top_metal2=ALLOWED + [shape.moved(0, 500) for shape in PAIR])
        code, output = run_check(path)
        assert code != 0 and "FAIL TM2.bR: 1 violations" in output and "3.000 um over 100.00 um" in output, output


def test_pair_across_hierarchy_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "hierarchy.gds")
        write_gds(path, top_metal2=[box(500, 500, 510, 600)], child_metal2=[box(13, 0, 15, 100)])
        code, output = run_check(path)
        assert code != 0 and "FAIL TM2.bR" in output, output


def test_split_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "split.gds")
        write_gds(path, top_metal2=[box(0, 0, 10, 100), box(13, 0, 15, 30), box(13, 30, 15, 60)])
        code, output = run_check(path)
        assert code != 0 and "3.000 um over 60.00 um" in output, output


def test_missing_gds_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(os.path.join(folder, "absent.gds"))
        assert code != 0 and "missing file" in output, output


def test_unreadable_gds_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "broken.gds")
        with open(path, "wb") as handle:
            handle.write(b"\x00\x06\x00\x02\x02\x58" + b"\xff" * 64)
        code, output = run_check(path)
        assert code != 0 and "FAIL read GDS" in output, output


if __name__ == "__main__":
    tests = [test_no_top_metal2_passes, test_allowed_lines_pass, test_close_pair_fails, test_pair_across_hierarchy_fails,
             test_split_line_fails, test_missing_gds_fails, test_unreadable_gds_fails]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}\n{error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
