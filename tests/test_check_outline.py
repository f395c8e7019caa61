#!/usr/bin/env python3
# Outline check against good and bad revision pairs

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.abspath(__file__)) + "/.."
SCALE = 1000
WIDTH = 400.0
HEIGHT = 300.0
STRIP = 37.8
SHRINK = 0.9

LEF = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO cell_a
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
END cell_a
MACRO sram_a
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
END sram_a
END LIBRARY
"""

PINS = [("north_0", 100.0, HEIGHT, "Metal2"), ("north_1", 200.0, HEIGHT, "Metal2"),
        ("west_0", 0.0, 150.0, "Metal3"), ("east_0", WIDTH, 160.0, "Metal3")]


def dbu(value):
    return int(round(value * SCALE))


def write_def(path, bottom, pins, macros=1, cells=200, width=WIDTH, height=HEIGHT, supply_bottom=None, supply=True):
    supply_bottom = bottom if supply_bottom is None else supply_bottom
    core = (10.08, bottom + 11.34, width - 10.08, height - 11.34)
    rows = int((core[3] - core[1]) / 3.78)
    sites = int((core[2] - core[0]) / 0.48)
    components = [f"- sram_{index} sram_a + FIXED ( {dbu(20 + 70 * index)} {dbu(60 + 40 * index)} ) N ;" for index in range(macros)]
    components += [f"- cell_{index} cell_a + PLACED ( {dbu(20 + 4.8 * (index % 50))} {dbu(core[1] + 3.78 * (index // 50))} ) N ;"
                   for index in range(cells)]
    lines = ["VERSION 5.8 ;", "DESIGN psch ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( 0 {dbu(bottom)} ) ( {dbu(width)} {dbu(height)} ) ;"]
    lines += [f"ROW ROW_{index} CoreSite {dbu(core[0])} {dbu(core[1] + 3.78 * index)} N DO {sites} BY 1 STEP 480 0 ;"
              for index in range(rows)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins) + int(supply)} ;")
    for name, x, y, layer, *shape in pins:
        x0, y0, x1, y1 = shape[0] if shape else (-150, -150, 150, 150)
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                     f"  + PORT + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    if supply:
        lines.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                     f"  + PORT + LAYER TopMetal1 ( -2000 0 ) ( 2000 {dbu(height - supply_bottom)} ) + FIXED ( 300000 {dbu(supply_bottom)} ) N ;")
    lines += ["END PINS", "SPECIALNETS 0 ;", "END SPECIALNETS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_pair(folder, base_pins=PINS, strip_pins=PINS, strip_macros=1, write_strip=True, strip_bottom=STRIP):
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    write_def(os.path.join(folder, "base.def"), 0.0, base_pins)
    if write_strip:
        write_def(os.path.join(folder, "strip.def"), strip_bottom, strip_pins, macros=strip_macros)


def run_check(folder, same_outline=False, **pair):
    write_pair(folder, **pair)
    return run_only(folder, same_outline)


def run_only(folder, same_outline=False):
    command = [sys.executable, os.path.join(ROOT, "scripts/check_outline.py"), "--base", os.path.join(folder, "base.def"),
               "--strip", os.path.join(folder, "strip.def"), "--lef", os.path.join(folder, "cells.lef")]
    if same_outline:
        command.append("--same-outline")
    return run(command)


def run(command):
    print("  running " + " ".join(os.path.basename(part) if os.sep in part else part for part in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("check_outline: ") and " passed, " in line:
            print(f"    {line}", flush=True)
    return result.returncode, output


def run_derivative(folder, pins=None, positions=None, macros=1):
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    write_def(os.path.join(folder, "base.def"), 0.0, PINS)
    write_def(os.path.join(folder, "derivative.def"), 0.0, scaled(PINS) if pins is None else pins, macros=macros,
              width=SHRINK * WIDTH, height=SHRINK * HEIGHT)
    command = [sys.executable, os.path.join(ROOT, "scripts/check_outline.py"), "--derivative",
               "--base", os.path.join(folder, "base.def"), "--other", os.path.join(folder, "derivative.def"),
               "--lef", os.path.join(folder, "cells.lef")]
    if positions:
        command += ["--positions", positions]
    return run(command)


def scaled(pins):
    return [(name, round(SHRINK * x, 2), round(SHRINK * y, 2), layer) for name, x, y, layer in pins]


def moved(name, dx=0.0, dy=0.0, layer=None):
    return [(pin, x + dx, y + dy, layer or old) if pin == name else (pin, x, y, old) for pin, x, y, old in PINS]


def test_good_pair_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder)
        assert code == 0 and "0 failed" in output, output


def test_moved_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, strip_pins=moved("west_0", dy=0.48))
        assert code != 0 and "FAIL pins kept" in output and "west_0 at" in output, output


def test_changed_layer_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, strip_pins=moved("north_1", layer="Metal4"))
        assert code != 0 and "north_1 on Metal4" in output, output


def test_pin_near_strip_fails():
    low = moved("east_0", dy=STRIP + 40.0 - 160.0)
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, base_pins=low, strip_pins=low)
        assert code != 0 and "FAIL base pins" in output and "east_0 at" in output, output


def test_pin_in_strip_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, base_pins=PINS + [("west_1", 0.0, 20.0, "Metal3")])
        assert code != 0 and "west_1 reaches" in output and "west_1 missing" in output, output


def test_full_strip_core_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, strip_macros=5)
        assert code != 0 and "FAIL strip utilization" in output, output


def test_same_outline_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, same_outline=True, strip_bottom=0.0)
        assert code == 0 and "0 failed" in output, output


def test_moved_edge_with_same_outline_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, same_outline=True)
        assert code != 0 and "FAIL outlines" in output, output


def test_missing_strip_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, write_strip=False)
        assert code != 0 and "missing file" in output, output


def test_unparsed_def_fails():
    with tempfile.TemporaryDirectory() as folder:
        write_pair(folder)
        path = os.path.join(folder, "strip.def")
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace(f"PINS {len(PINS) + 1} ;", f"PINS {len(PINS) + 2} ;"))
        code, output = run_only(folder)
        assert code != 0 and "FAIL parse DEF" in output, output


def test_derivative_passes():
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "positions.txt")
        code, output = run_derivative(folder, positions=table, macros=5)
        assert code == 0 and "PASS pins kept: 4 base and 4 derivative signal pins, 4 on" in output and "strip limit" in output, output
        assert "outlines" not in output and "derivative utilization" not in output, output
        with open(table) as handle:
            lines = handle.read().splitlines()
        names = [line.split()[0] for line in lines[2:]]
        assert names == ["north_0", "north_1", "west_0", "east_0"], lines
        assert lines[2].split()[1:] == ["north", "Metal2", "100.000", "300.000", "90.000", "270.000"], lines


def test_derivative_edge_fails():
    pins = [(name, x, y, layer) if name != "west_0" else (name, 150.0, SHRINK * HEIGHT, layer)
            for name, x, y, layer in scaled(PINS)]
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_derivative(folder, pins)
        assert code != 0 and "FAIL pins kept" in output and "west_0 on the north edge, base west" in output, output


def test_derivative_layer_fails():
    pins = [(name, x, y, "Metal4" if name == "east_0" else layer) for name, x, y, layer in scaled(PINS)]
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_derivative(folder, pins)
        assert code != 0 and "FAIL pins kept" in output and "east_0 on Metal4, base Metal3" in output, output


def test_derivative_order_fails():
    pins = scaled(PINS)
    pins[0], pins[1] = (pins[0][0],) + pins[1][1:], (pins[1][0],) + pins[0][1:]
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_derivative(folder, pins)
        assert code != 0 and "2 of 2 north pins out of order, first north_0 north_1" in output, output


def test_derivative_missing_pin_fails():
    pins = [pin for pin in scaled(PINS) if pin[0] != "north_1"]
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_derivative(folder, pins)
        assert code != 0 and "north_1 missing in the derivative" in output, output


def run_same_die(folder, pins=PINS):
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    write_def(os.path.join(folder, "start.def"), 0.0, PINS)
    write_def(os.path.join(folder, "changed.def"), 0.0, pins)
    return run([sys.executable, os.path.join(ROOT, "scripts/check_outline.py"), "--same-die",
                "--base", os.path.join(folder, "start.def"), "--other", os.path.join(folder, "changed.def"),
                "--lef", os.path.join(folder, "cells.lef")])


def test_same_die_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_same_die(folder)
        assert code == 0 and "PASS pins kept: 4 signal pins compared" in output, output


def test_same_die_moved_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_same_die(folder, pins=moved("north_0", dx=0.005))
        assert code != 0 and "FAIL pins kept" in output and "north_0 is Metal2" in output, output


def run_south_edge(folder, pins=PINS, bottom=STRIP, supply_bottom=None):
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    write_def(os.path.join(folder, "base.def"), 0.0, PINS)
    write_def(os.path.join(folder, "changed.def"), bottom, pins, supply_bottom=supply_bottom)
    return run([sys.executable, os.path.join(ROOT, "scripts/check_outline.py"), "--south-edge",
                "--base", os.path.join(folder, "base.def"), "--other", os.path.join(folder, "changed.def"),
                "--lef", os.path.join(folder, "cells.lef")])


def test_south_edge_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_south_edge(folder)
        assert code == 0 and "PASS signal pins: 4 signal pins compared" in output and "PASS supply pins" in output, output


def test_south_edge_moved_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_south_edge(folder, pins=moved("west_0", dy=3.78))
        assert code != 0 and "FAIL signal pins" in output and "west_0 is Metal3" in output, output


def test_south_edge_long_supply_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_south_edge(folder, supply_bottom=0.0)
        assert code != 0 and "FAIL supply pins" in output, output


def test_south_edge_part_row_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_south_edge(folder, bottom=STRIP - 1.0)
        assert code != 0 and "FAIL south edge" in output, output


# Its south edge lies off zero to tell a west or east pin's offset from its y value.
NEW_WIDTH = 340.0
NEW_HEIGHT = 260.0
NEW_BOTTOM = 20.0
NEW_PINS = [("north_0", 80.0, NEW_HEIGHT, "Metal2"), ("north_1", 170.0, NEW_HEIGHT, "Metal2"),
            ("west_0", 0.0, 140.0, "Metal3"), ("east_0", NEW_WIDTH, 150.0, "Metal3")]


def new_pins(name=None, **change):
    pins = []
    for pin in NEW_PINS:
        if pin[0] == name:
            pin = (name, change.get("x", pin[1]), change.get("y", pin[2]), change.get("layer", pin[3]),
                   *([change["shape"]] if "shape" in change else []))
        pins.append(pin)
    return pins


def run_new_outline(folder, pins=NEW_PINS, positions=None, supply=True, extra=()):
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    write_def(os.path.join(folder, "base.def"), 0.0, PINS)
    write_def(os.path.join(folder, "compact.def"), NEW_BOTTOM, pins, macros=5, width=NEW_WIDTH, height=NEW_HEIGHT,
              supply=supply)
    command = [sys.executable, os.path.join(ROOT, "scripts/check_outline.py"), "--new-outline",
               "--base", os.path.join(folder, "base.def"), "--other", os.path.join(folder, "compact.def"),
               "--lef", os.path.join(folder, "cells.lef"), *extra]
    if positions:
        command += ["--positions", positions]
    return run(command)


def test_new_outline_passes():
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "offsets.txt")
        code, output = run_new_outline(folder, positions=table)
        assert code == 0 and "0 failed" in output, output
        assert "PASS signal pins: 4 base and 4 new outline signal pins, 4 on the same edge" in output, output
        assert "PASS supply pins: VDD 1 straps on TopMetal1 4.000 um wide" in output, output
        assert "new outline utilization" not in output and "its own floorplan check" in output, output
        assert "  west_0   west   Metal3      150.000     120.000" in output, output
        with open(table) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == "# written by scripts/check_outline.py --new-outline; do not edit", lines
        assert lines[2:4] == ["# base die 400.000 x 300.000 um", "# new die 340.000 x 240.000 um"], lines
        assert [line.split() for line in lines[4:]] == [
            ["pin", "edge", "layer", "base_offset", "new_offset"], ["north_0", "north", "Metal2", "100.000", "80.000"],
            ["north_1", "north", "Metal2", "200.000", "170.000"], ["west_0", "west", "Metal3", "150.000", "120.000"],
            ["east_0", "east", "Metal3", "160.000", "130.000"]], lines


def test_new_outline_small_shape_change_passes():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, new_pins("east_0", shape=(-152, -150, 150, 152)))
        assert code == 0 and "0 failed" in output, output


def test_new_outline_layer_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, new_pins("east_0", layer="Metal4"))
        assert code != 0 and "FAIL signal pins" in output and "east_0 on Metal4, base Metal3" in output, output


def test_new_outline_shape_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, new_pins("north_1", shape=(-100, -360, 100, 360)))
        assert code != 0 and "north_1 is 0.200 x 0.720 um, base 0.300 x 0.300 um" in output, output


def test_new_outline_order_fails():
    pins = new_pins("north_0", x=170.0)
    pins[1] = ("north_1", 80.0, NEW_HEIGHT, "Metal2")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, pins)
        assert code != 0 and "2 of 2 north pins out of order, first north_0 north_1" in output, output


def test_new_outline_missing_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, [pin for pin in NEW_PINS if pin[0] != "west_0"])
        assert code != 0 and "west_0 missing in the new outline" in output, output


def test_new_outline_edge_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, new_pins("west_0", x=120.0, y=NEW_HEIGHT))
        assert code != 0 and "west_0 on the north edge, base west" in output, output


def test_new_outline_without_supply_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, supply=False)
        assert code != 0 and "FAIL supply pins: no straps" in output and "supply pins none, base VDD" in output, output


def test_new_outline_with_derivative_is_refused():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_new_outline(folder, extra=("--derivative",))
        assert code != 0 and "exclude each other" in output, output


if __name__ == "__main__":
    tests = [test_good_pair_passes, test_moved_pin_fails, test_changed_layer_fails, test_pin_near_strip_fails,
             test_pin_in_strip_fails, test_full_strip_core_fails, test_same_outline_passes,
             test_moved_edge_with_same_outline_fails, test_missing_strip_fails, test_unparsed_def_fails,
             test_derivative_passes, test_derivative_edge_fails, test_derivative_layer_fails, test_derivative_order_fails,
             test_derivative_missing_pin_fails, test_same_die_passes, test_same_die_moved_pin_fails,
             test_south_edge_passes, test_south_edge_moved_pin_fails, test_south_edge_long_supply_fails,
             test_south_edge_part_row_fails, test_new_outline_passes, test_new_outline_small_shape_change_passes,
             test_new_outline_layer_fails, test_new_outline_shape_fails, test_new_outline_order_fails,
             test_new_outline_missing_pin_fails, test_new_outline_edge_fails, test_new_outline_without_supply_fails,
             test_new_outline_with_derivative_is_refused]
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
