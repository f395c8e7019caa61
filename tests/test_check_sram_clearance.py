#!/usr/bin/env python3
# SRAM clearance check against good and bad placements

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.abspath(__file__)) + "/.."
SCALE = 1000
WIDTH = 600.0
HEIGHT = 500.0
CORE_X = 10.0
CORE_Y = 10.0
ROWS = 128
SITES = 1208


def macro(name, width, height, pins):
    lines = [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;"]
    for pin, use, shapes in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {'INOUT' if use != 'SIGNAL' else 'INPUT'} ;", f"    USE {use} ;",
                  "    PORT", "      LAYER Metal2 ;"]
        lines += [f"        {shape} ;" for shape in shapes]
        lines += ["    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER Metal1 ;", f"      RECT 0 0 {width} {height} ;", "  END", f"END {name}"]
    return "\n".join(lines)


SUPPLY = [("VDD!", "POWER", ["RECT 0 0 2 40"]), ("VSS!", "GROUND", ["RECT 4 0 6 40"])]
LEF = "\n".join([
    "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;',
    "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.48 BY 3.78 ;", "END CoreSite",
    "MACRO cell_a", "  CLASS CORE ;", "  SIZE 4.8 BY 3.78 ;", "END cell_a",
    macro("sram_s", 100, 40, [("A_ADDR[0]", "SIGNAL", ["RECT 30 0 30.26 0.26"]),
                              ("A_DOUT[1]", "SIGNAL", ["RECT 60 0 60.26 0.26"])] + SUPPLY),
    macro("sram_e", 60, 30, [("B_DIN", "SIGNAL", ["RECT 59.74 10 60 10.26"]),
                             ("B_DOUT", "SIGNAL", ["POLYGON 59.74 20 60 20 60 20.26 59.74 20.26"])]),
    macro("sram_mixed", 100, 40, [("C_ADDR", "SIGNAL", ["RECT 30 0 30.26 0.26"]),
                                  ("C_DOUT", "SIGNAL", ["RECT 60 39.74 60.26 40"])] + SUPPLY),
    macro("sram_via", 100, 40, [("D_ADDR", "SIGNAL", ["VIA 30 0.13 Via1"])] + SUPPLY),
    macro("sram_bare", 100, 40, SUPPLY),
    "END LIBRARY", ""])

# The facing pair m1 and m2 sits exactly on the 80 um limit.
GOOD = [("m0", "sram_s", 20, 100, "N"), ("m1", "sram_s", 200, 100, "FS"), ("m2", "sram_s", 200, 220, "N"),
        ("m3", "sram_s", 400, 300, "S"), ("e0", "sram_e", 20, 300, "N"), ("e1", "sram_e", 510, 420, "FN")]


def dbu(value):
    return int(round(value * SCALE))


def placed(name, x=None, y=None, orient=None, master=None, macros=GOOD):
    changed = []
    for entry in macros:
        if entry[0] == name:
            entry = (name, master or entry[1], entry[2] if x is None else x, entry[3] if y is None else y,
                     orient or entry[4])
        changed.append(entry)
    return changed


def write_def(path, macros, rows=True):
    components = [f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;" for name, master, x, y, orient in macros]
    components += [f"- cell_{index} cell_a + PLACED ( {dbu(30 + 4.8 * index)} {dbu(CORE_Y)} ) N ;" for index in range(10)]
    lines = ["VERSION 5.8 ;", "DESIGN psch ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(WIDTH)} {dbu(HEIGHT)} ) ;"]
    if rows:
        lines += [f"ROW ROW_{index} CoreSite {dbu(CORE_X)} {dbu(CORE_Y + 3.78 * index)} N DO {SITES} BY 1 STEP 480 0 ;"
                  for index in range(ROWS)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines += ["END COMPONENTS", "PINS 1 ;", "- clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              f"  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 300000 {dbu(HEIGHT) - 360} ) N ;",
              "END PINS", "SPECIALNETS 0 ;", "END SPECIALNETS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_check(folder, macros=GOOD, rows=True, write=True, extra=()):
    lef = os.path.join(folder, "cells.lef")
    path = os.path.join(folder, "placed.def")
    with open(lef, "w") as handle:
        handle.write(LEF)
    if write:
        write_def(path, macros, rows)
    command = [sys.executable, os.path.join(ROOT, "scripts/check_sram_clearance.py"), "--def", path, "--lef", lef, *extra]
    print("  running " + " ".join(os.path.basename(part) if os.sep in part else part for part in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("check_sram_clearance: ") and " passed, " in line \
                or line.startswith("Traceback"):
            print(f"    {line}", flush=True)
    return result.returncode, output


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_good_placement_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder)
        assert code == 0 and not failures(output) and "6 macros, 6 measured, 0 under 80.00 um" in output, output
        for line in ("PASS clearance m0: sram_s N, pins south, 90.00 um clear to the core south edge",
                     "PASS clearance m1: sram_s FS, pins north, 80.00 um clear to macro m2",
                     "PASS clearance m2: sram_s N, pins south, 80.00 um clear to macro m1",
                     "PASS clearance m3: sram_s S, pins north, 153.84 um clear to the core north edge",
                     "PASS clearance e0: sram_e N, pins east, 320.00 um clear to macro m3",
                     "PASS clearance e1: sram_e FN, pins west, 500.00 um clear to the core west edge"):
            assert line in output, output


def test_facing_pair_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m2", y=200))
        assert code != 0 and len(failures(output)) == 2, output
        assert "FAIL clearance m2: sram_s N, pins south, 60.00 um clear to macro m1" in output, output
        assert "FAIL clearance m1: sram_s FS, pins north, 60.00 um clear to macro m2" in output, output


def test_core_edge_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m0", y=50))
        assert code != 0 and len(failures(output)) == 1, output
        assert "FAIL clearance m0: sram_s N, pins south, 40.00 um clear to the core south edge" in output, output


def test_higher_clearance_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, extra=("--clearance", "85"))
        assert code != 0 and len(failures(output)) == 2 and "2 under 85.00 um" in output, output


def test_rotated_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m3", orient="E"))
        assert code != 0 and len(failures(output)) == 1, output
        assert "FAIL clearance m3: sram_s in orientation E, only N S FN FS are read" in output, output


def test_missing_rows_fail():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, rows=False)
        assert code != 0 and "FAIL parse DEF: no ROW statements" in output, output


def test_pins_on_two_edges_fail():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m0", master="sram_mixed"))
        assert code != 0 and len(failures(output)) == 1, output
        assert "FAIL clearance m0: sram_mixed N, signal pins on no single edge" in output, output


def test_unread_pin_shape_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m0", master="sram_via"))
        assert code != 0 and "FAIL pins of sram_via: D_ADDR has a shape not read" in output, output
        assert "FAIL clearance m0: sram_via N, pin geometry not read" in output, output


def test_macro_without_signal_pins_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m0", master="sram_bare"))
        assert code != 0 and "FAIL clearance m0: sram_bare N, no signal pins in the LEF" in output, output


def test_unknown_master_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, placed("m0", master="sram_other"))
        assert code != 0 and "FAIL masters known: 1 masters without a LEF: sram_other" in output, output


def test_no_macro_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, macros=[])
        assert code != 0 and "FAIL macros found: 0 BLOCK macros" in output, output


def test_missing_def_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, write=False)
        assert code != 0 and "FAIL read DEF: missing file" in output, output


if __name__ == "__main__":
    tests = [test_good_placement_passes, test_facing_pair_fails, test_core_edge_fails, test_higher_clearance_fails,
             test_rotated_macro_fails, test_missing_rows_fail, test_pins_on_two_edges_fail, test_unread_pin_shape_fails,
             test_macro_without_signal_pins_fails, test_unknown_master_fails, test_no_macro_fails,
             test_missing_def_fails]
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
