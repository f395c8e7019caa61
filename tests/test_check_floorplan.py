#!/usr/bin/env python3
# Floorplan check against good and bad layouts

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402

ORIENT = {"R0": "N", "MX": "FS"}


def port_bits():
    bits = {}
    for name, width in floorplan.PORTS:
        bits[name] = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    return bits


FILL_MASTER = "sg13g2_buf_16"
FILL_AREA = 12.0 * 3.78


def write_def(plan, path, south_pin=None, plain_flop=False, cell_area=0.0, spares=0):
    scale = 1000

    def dbu(value):
        return int(round(value * scale))

    components = []
    for macro in plan["macros"]:
        group = "u_bins" if "u_bins" in macro["pattern"] else "u_segment"
        name = f"{group}.g_bank\\[{macro['index']}\\].u_sram.u_macro"
        components.append(f"- {name} {macro['master']} + FIXED ( {dbu(macro['x'])} {dbu(macro['y'])} ) {ORIENT[macro['orient']]} ;")
    for region in plan["regions"]:
        stage = region["name"].replace("thru_", "")
        x0, y0, x1, y1 = region["box"]
        for index in range(112):
            master = "sg13g2_dfrbpq_1" if plain_flop and index == 0 else "sg13g2_sdfrbpq_1"
            y = y0 + 3.78 * (index % int((y1 - y0) / 3.78))
            components.append(f"- u_thru.{stage}\\[{index}\\]$_DFF_P_ {master} + PLACED ( {dbu((x0 + x1) / 2)} {dbu(y)} ) N ;")
    core = plan["core"]
    for index in range(int(cell_area / FILL_AREA)):
        components.append(f"- logic_{index} {FILL_MASTER} + PLACED ( {dbu(core[0])} {dbu(core[1])} ) N ;")
    for index in range(spares):
        components.append(f"- spare_i{index:02d}_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( {dbu(core[0])} {dbu(core[1])} ) N ;")

    bits = port_bits()
    die = plan["die"]
    pins = []
    for group in plan["pin_groups"]:
        position = group["start"]
        for port in group["ports"]:
            for bit in bits[port]:
                if group["edge"] == "north":
                    x, y, layer = position, die[3], "Metal2"
                else:
                    x, y, layer = group["fixed"], position, "Metal3"
                if bit == south_pin:
                    x, y, layer = position, die[1], "Metal2"
                pins.append(f"- {bit} + NET {bit} + DIRECTION INPUT + USE SIGNAL\n"
                            f"  + PORT + LAYER {layer} ( -105 -500 ) ( 105 500 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
                position += group["pitch"]
    pins.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                "  + PORT + LAYER TopMetal1 ( -2000 0 ) ( 2000 1000 ) + FIXED ( 30000 20000 ) N ;")

    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN psch ;\n"
                     f"UNITS DISTANCE MICRONS {scale} ;\n"
                     f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        handle.write("SPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n"
                     "  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 30000 11340 ) ( 30000 1924020 ) ;\nEND SPECIALNETS\n")
        handle.write("NETS 0 ;\nEND NETS\nEND DESIGN\n")


def run_check(folder, def_file, *options):
    command = [sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"), "--def", def_file,
               "--floorplan", os.path.join(folder, "floorplan.json"), "--config", os.path.join(ROOT, "flow/config.mk"),
               *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def make_plan(folder, *options):
    subprocess.run([sys.executable, os.path.join(ROOT, "flow/floorplan.py"), "--out", folder, *options], check=True,
                   capture_output=True)
    with open(os.path.join(folder, "floorplan.json")) as handle:
        return json.load(handle)


def test_good_layout_passes():
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder)
        write_def(plan, os.path.join(folder, "good.def"))
        code, output = run_check(folder, os.path.join(folder, "good.def"))
        assert code == 0, output


def test_pin_moved_south_fails():
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder)
        write_def(plan, os.path.join(folder, "south.def"), south_pin="thru_in[0]")
        code, output = run_check(folder, os.path.join(folder, "south.def"))
        assert code != 0, output
        assert "FAIL pin sides" in output and "thru_in[0] on the south edge" in output, output


def test_plain_flop_fails():
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder)
        write_def(plan, os.path.join(folder, "plain.def"), plain_flop=True)
        code, output = run_check(folder, os.path.join(folder, "plain.def"))
        assert code != 0, output
        assert "FAIL scan flops" in output, output


def test_missing_def_fails():
    with tempfile.TemporaryDirectory() as folder:
        make_plan(folder)
        code, output = run_check(folder, os.path.join(folder, "absent.def"))
        assert code != 0 and "missing file" in output, output


# The derivative's outline from 820,000 um2 of cells; each layout adds fill cells to the through-bus flops
DEEP_OPTIONS = ("--layout", "deep", "--cell-area", "820000")


def deep_check(cell_area, *options):
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder, *DEEP_OPTIONS)
        write_def(plan, os.path.join(folder, "deep.def"), cell_area=cell_area)
        return run_check(folder, os.path.join(folder, "deep.def"), *options)


def test_deep_window_passes():
    code, output = deep_check(790000)
    assert code == 0, output
    assert "PASS utilization" in output and "window 41.5% to 42.0%" in output, output


def test_deep_under_window_fails():
    code, output = deep_check(760000)
    assert code != 0 and "FAIL utilization" in output, output


def test_deep_over_window_fails():
    code, output = deep_check(815000)
    assert code != 0 and "FAIL utilization" in output, output


def test_deep_placed_under_window_passes():
    code, output = deep_check(760000, "--placed")
    assert code == 0 and "left to the routed layout" in output, output


# The power revision's outlines from 812,000 um2 of cells in release 1.0's frame
LP_OPTIONS = ("--layout", "lp", "--cell-area", "812000")


def lp_check(cell_area, strip=False, *options):
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder, *LP_OPTIONS)
        if strip:
            plan = dict(plan, die=plan["strip_die"], core=plan["strip_core"])
        write_def(plan, os.path.join(folder, "lp.def"), cell_area=cell_area)
        return run_check(folder, os.path.join(folder, "lp.def"), *options)


def test_lp_window_passes():
    code, output = lp_check(790000)
    assert code == 0 and "PASS utilization" in output and "window 41.5% to 42.0%" in output, output


def test_lp_under_window_fails():
    code, output = lp_check(760000)
    assert code != 0 and "FAIL utilization" in output, output


def test_lp_strip_largest_passes():
    code, output = lp_check(795000, True)
    assert code == 0 and "PASS largest strip" in output, output


def test_lp_strip_not_largest_fails():
    code, output = lp_check(780000, True)
    assert code != 0 and "FAIL largest strip" in output, output


def test_lp_strip_over_limit_fails():
    code, output = lp_check(830000, True)
    assert code != 0 and "FAIL utilization" in output, output


def test_lp_strip_into_macro_halo_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow/floorplan.py"), "--out", folder,
                                 "--layout", "lp", "--cell-area", "600000"], capture_output=True, text=True)
        assert result.returncode != 0 and "under its halo" in result.stdout + result.stderr, result.stdout + result.stderr


USED = """# spares of the test change
spare_i00_sdfrbpq_1_0 D=tie SCD=scan_link SCE=scan_en CLK=clknet_leaf_0_core_clk RESET_B=tie Q=sat_flag
"""


def used_check(used, spares=2, write=True):
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder)
        write_def(plan, os.path.join(folder, "spares.def"), spares=spares)
        if write:
            with open(os.path.join(folder, "used.txt"), "w") as handle:
                handle.write(used)
        return run_check(folder, os.path.join(folder, "spares.def"), "--used", os.path.join(folder, "used.txt"))


def test_spares_left_out_passes():
    with tempfile.TemporaryDirectory() as folder:
        plan = make_plan(folder)
        write_def(plan, os.path.join(folder, "spares.def"), spares=2)
        code, output = run_check(folder, os.path.join(folder, "spares.def"))
        assert code == 0 and "2 spare flops (spare_*) left out of the scan count" in output, output


def test_used_spare_flop_counted_passes():
    code, output = used_check(USED)
    assert code == 0, output
    assert "PASS used spare flops: 1 used spares listed, 1 of them flops counted as scan flops (spare_i00" in output, output
    assert "1 other spare flops (spare_*) left out of the scan count, since their scan inputs stay tied" in output, output
    counted = int(re.search(r"PASS scan flops: (\d+) scan flops", output).group(1))
    code, output = used_check(USED.replace("spare_i00", "spare_i01") + USED)
    assert code == 0 and f"PASS scan flops: {counted + 1} scan flops" in output, output


def test_used_spare_not_in_def_fails():
    code, output = used_check(USED.replace("spare_i00", "spare_i07"))
    assert code != 0 and "FAIL used spare flops" in output and "not a spare of this DEF: spare_i07_sdfrbpq_1_0" in output, output


def test_missing_used_list_fails():
    code, output = used_check(USED, write=False)
    assert code != 0 and "FAIL read used-spare list: missing file" in output, output


if __name__ == "__main__":
    tests = [test_good_layout_passes, test_pin_moved_south_fails, test_plain_flop_fails, test_missing_def_fails,
             test_deep_window_passes, test_deep_under_window_fails, test_deep_over_window_fails,
             test_deep_placed_under_window_passes, test_spares_left_out_passes, test_used_spare_flop_counted_passes,
             test_used_spare_not_in_def_fails, test_missing_used_list_fails, test_lp_window_passes,
             test_lp_under_window_fails, test_lp_strip_largest_passes, test_lp_strip_not_largest_fails,
             test_lp_strip_over_limit_fails, test_lp_strip_into_macro_halo_fails]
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
