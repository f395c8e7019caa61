#!/usr/bin/env python3
# Spare-cell check against good and bad islands

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCALE = 1000
DIE = (0.0, 0.0, 1000.0, 800.0)
CORE = (10.08, 11.34, 989.92, 788.66)
COLUMNS = (100.0, 400.0, 700.0)
MACRO_BOXES = [(100.0, 100.0, 300.0, 300.0), (400.0, 100.0, 600.0, 300.0), (700.0, 100.0, 900.0, 300.0),
               (100.0, 350.0, 300.0, 550.0)]
ISLANDS = {0: (50.0, 650.0), 1: (310.0, 200.0), 2: (150.0, 310.0), 3: (920.0, 400.0)}
CELLS = {
    "sg13g2_inv_1": (1.44, ["A"], ["Y"]),
    "sg13g2_nand2_1": (1.92, ["A", "B"], ["Y"]),
    "sg13g2_nor2_1": (1.92, ["A", "B"], ["Y"]),
    "sg13g2_a21oi_1": (2.4, ["A1", "A2", "B1"], ["Y"]),
    "sg13g2_mux2_1": (4.8, ["A0", "A1", "S"], ["X"]),
    "sg13g2_buf_1": (1.92, ["A"], ["X"]),
    "sg13g2_sdfrbpq_1": (16.8, ["CLK", "D", "RESET_B", "SCD", "SCE"], ["Q"]),
    "sg13g2_tielo": (1.92, [], ["L_LO"]),
    "sg13g2_tiehi": (1.92, [], ["L_HI"]),
    "sg13g2_fill_1": (0.48, [], []),
}
GATES = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_mux2_1", "sg13g2_buf_1",
         "sg13g2_sdfrbpq_1"]


def dbu(value):
    return int(round(value * SCALE))


def write_lef(path):
    lines = ["VERSION 5.8 ;"]
    for master, (width, inputs, outputs) in CELLS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER Metal1 ;", "        RECT 0.2 1.0 0.4 2.0 ;", "    END", f"  END {pin}"]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    lines += ["MACRO sram_a", "  CLASS BLOCK ;", "  SIZE 200 BY 200 ;", "END sram_a", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_plan(path):
    plan = {"die": list(DIE), "core": list(CORE), "columns": list(COLUMNS),
            "macros": [{"master": "sram_a", "index": index, "box": list(box)} for index, box in enumerate(MACRO_BOXES)]}
    with open(path, "w") as handle:
        json.dump(plan, handle, indent=2)


def make_design():
    components = [(f"u_sram_{index}", "sram_a", box[0], box[1], "FIXED") for index, box in enumerate(MACRO_BOXES)]
    nets = {"in_a": {"pins": [("PIN", "in_a"), ("u_logic_inv", "A"), ("u_logic_nand", "B"), ("u_logic_reg", "SCD")]},
            "func_n": {"pins": [("u_logic_inv", "Y"), ("u_logic_nand", "A"), ("u_logic_reg", "D")]},
            "out_y": {"pins": [("u_logic_nand", "Y"), ("PIN", "out_y")]},
            "reg_q": {"pins": [("u_logic_reg", "Q"), ("PIN", "reg_q")]},
            "logic_hi": {"pins": [("u_logic_tiehi", "L_HI"), ("u_logic_reg", "RESET_B")]},
            "logic_lo": {"pins": [("u_logic_tielo", "L_LO"), ("u_logic_reg", "SCE")]},
            "core_clk": {"pins": [("PIN", "core_clk"), ("clkbuf_0", "A")], "use": "CLOCK"},
            "clknet_0": {"pins": [("clkbuf_0", "X"), ("u_logic_reg", "CLK")], "use": "CLOCK"}}
    logic = [("u_logic_inv", "sg13g2_inv_1"), ("u_logic_nand", "sg13g2_nand2_1"), ("u_logic_reg", "sg13g2_sdfrbpq_1"),
             ("u_logic_tiehi", "sg13g2_tiehi"), ("u_logic_tielo", "sg13g2_tielo"), ("clkbuf_0", "sg13g2_buf_1")]
    x = 500.0
    for name, master in logic:
        components.append((name, master, x, 650.0, "PLACED"))
        x += CELLS[master][0]
    for index in range(4):
        components.append((f"FILLER_{index}", "sg13g2_fill_1", 600.0 + 0.48 * index, 650.0, "PLACED"))

    # build each island with its ties
    for number, (x, y) in ISLANDS.items():
        low = []
        high = []
        for master in GATES:
            name = f"spare_i{number:02d}_{master.replace('sg13g2_', '')}"
            components.append((name, master, x, y, "PLACED"))
            x += CELLS[master][0]
            for pin in CELLS[master][1]:
                if pin == "CLK":
                    nets["clknet_0"]["pins"].append((name, pin))
                else:
                    (high if pin == "RESET_B" else low).append((name, pin))
        ties = [("tielo", "L_LO", low[start:start + 8]) for start in range(0, len(low), 8)] + [("tiehi", "L_HI", high)]
        counts = {"tielo": 0, "tiehi": 0}
        for kind, pin, loads in ties:
            name = f"spare_i{number:02d}_{kind}_{counts[kind]}"
            counts[kind] += 1
            components.append((name, f"sg13g2_{kind}", x, y, "PLACED"))
            x += CELLS[f"sg13g2_{kind}"][0]
            nets[f"{name}_out"] = {"pins": [(name, pin)] + loads}
    nets["spare_i00_inv_1_y"] = {"pins": [("spare_i00_inv_1", "Y")]}
    return {"components": components, "nets": nets}


def rewire(design, connection, net=None):
    for body in design["nets"].values():
        if connection in body["pins"]:
            body["pins"].remove(connection)
    if net is not None:
        design["nets"].setdefault(net, {"pins": []})["pins"].append(connection)


def drop(design, test):
    names = {entry[0] for entry in design["components"] if test(entry[0])}
    design["components"] = [entry for entry in design["components"] if entry[0] not in names]
    for name, body in list(design["nets"].items()):
        body["pins"] = [pin for pin in body["pins"] if pin[0] not in names]
        if not body["pins"]:
            del design["nets"][name]


def write_def(path, design, net_count=None):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN psch ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;"]
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, master, x, y, status in design["components"]:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")
    ports = [("in_a", "INPUT", 0.0, 400.0), ("core_clk", "INPUT", 500.0, DIE[3]),
             ("out_y", "OUTPUT", DIE[2], 400.0), ("reg_q", "OUTPUT", DIE[2], 420.0)]
    lines.append(f"PINS {len(ports) + 1} ;")
    for name, direction, x, y in ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER Metal3 ( -150 -150 ) ( 150 150 )\n        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                 "      + PORT\n        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )\n        + FIXED ( 300000 400000 ) N ;")
    lines += ["END PINS", "SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER\n      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 989920 11340 ) ;",
              "    - VSS ( * VSS ) + USE GROUND\n      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 989920 15120 ) ;",
              "END SPECIALNETS"]
    lines.append(f"NETS {len(design['nets']) if net_count is None else net_count} ;")
    for name, body in design["nets"].items():
        pins = [f"( {instance} {pin} )" for instance, pin in body["pins"]]
        groups = [" ".join(pins[start:start + 3]) for start in range(0, len(pins), 3)]
        lines.append(f"    - {name} " + "\n      ".join(groups) + f" + USE {body.get('use', 'SIGNAL')}\n"
                     f"      + ROUTED Metal2 ( 100000 100000 ) ( * 103780 )\n      NEW Metal1 ( 100000 100000 ) Via1_YY ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_check(folder, design=None, net_count=None, plan=True, used=None):
    write_lef(os.path.join(folder, "cells.lef"))
    if plan:
        write_plan(os.path.join(folder, "floorplan.json"))
    write_def(os.path.join(folder, "spares.def"), make_design() if design is None else design, net_count)
    command = [sys.executable, os.path.join(ROOT, "scripts/check_spares.py"), "--def", os.path.join(folder, "spares.def"),
               "--floorplan", os.path.join(folder, "floorplan.json"), "--lef", os.path.join(folder, "cells.lef")]
    if used is not None:
        with open(os.path.join(folder, "used.txt"), "w") as handle:
            handle.write(used)
        command += ["--used", os.path.join(folder, "used.txt")]
    print("  running " + " ".join(os.path.basename(part) if os.sep in part else part for part in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("check_spares: ") and " passed, " in line:
            print(f"    {line}", flush=True)
    return result.returncode, output


def table_row(output, region):
    found = re.search(rf"^  {region} +(.*)$", output, re.M)
    return [int(value) for value in found.group(1).split()] if found else None


def test_good_islands_pass():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder)
        assert code == 0 and ", 0 failed" in output, output
        for region in ("logic band", "channel west-centre", "west column", "east side"):
            assert table_row(output, region)[-1] == 10, (region, output)
        for region in ("west side", "centre column", "channel centre-east", "east column"):
            assert table_row(output, region)[-1] == 0, (region, output)
        assert "island 01, 10 cells in the channel west-centre" in output, output
        assert "spare_i02_sdfrbpq_1 CLK on clknet_0, a USE CLOCK net" in output, output
        assert "PASS spare tie loads: 12 ties, most loads 8, limit 8" in output, output


def test_functional_net_fails():
    design = make_design()
    rewire(design, ("spare_i01_nand2_1", "B"), "func_n")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spare inputs tied" in output, output
        assert "spare_i01_nand2_1 B on func_n driven by u_logic_inv Y" in output, output


def test_loaded_output_fails():
    design = make_design()
    rewire(design, ("u_logic_nand", "B"), "spare_i02_inv_1_y")
    rewire(design, ("spare_i02_inv_1", "Y"), "spare_i02_inv_1_y")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spare outputs open" in output, output
        assert "spare_i02_inv_1 Y on spare_i02_inv_1_y with 1 loads" in output, output


def test_heavy_tie_fails():
    design = make_design()
    load = design["nets"]["spare_i00_tielo_1_out"]["pins"][1]
    rewire(design, load, "spare_i00_tielo_0_out")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spare tie loads" in output and "spare_i00_tielo_0 drives 9 loads" in output, output


def test_floating_input_fails():
    design = make_design()
    rewire(design, ("spare_i00_mux2_1", "S"))
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "floating: spare_i00_mux2_1 S" in output, output


def test_missing_type_fails():
    design = make_design()
    drop(design, lambda name: name.startswith("spare_") and "_a21oi_" in name)
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spare types" in output and "missing: a21oi" in output, output


def test_no_spares_fails():
    design = make_design()
    drop(design, lambda name: name.startswith("spare_"))
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spares present: 0 instances" in output, output


def test_short_island_fails():
    design = make_design()
    drop(design, lambda name: name == "spare_i02_a21oi_1")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL island contents" in output and "a21oi missing in islands 02" in output, output


def test_functional_load_on_tie_fails():
    design = make_design()
    rewire(design, ("u_logic_reg", "SCE"), "spare_i00_tielo_1_out")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL functional cells off spare ties" in output and "u_logic_reg SCE" in output, output


def test_signal_clock_fails():
    design = make_design()
    rewire(design, ("spare_i03_sdfrbpq_1", "CLK"), "in_a")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design)
        assert code != 0 and "FAIL spare flop clocks" in output and "spare_i03_sdfrbpq_1 on in_a (USE SIGNAL)" in output, output


def test_missing_floorplan_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, plan=False)
        assert code != 0 and "FAIL read floorplan: missing file" in output, output


def test_unparsed_nets_fail():
    design = make_design()
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, net_count=len(design["nets"]) + 1)
        assert code != 0 and "FAIL parse DEF: NETS declares" in output, output


# A change on island 01 that takes every load of its second tielo
USED = """# spares of the test change
spare_i01_buf_1 A=func_n X=sat_buf

spare_i01_mux2_1 A0=in_a A1=sat_buf S=func_n X=sat_go
spare_i01_sdfrbpq_1 CLK=clknet_0 D=sat_go RESET_B=tie SCD=in_a SCE=in_a Q=sat_q
"""


def make_used_design():
    design = make_design()
    for name, pins in (("spare_i01_buf_1", {"A": "func_n", "X": "sat_buf"}),
                       ("spare_i01_mux2_1", {"A0": "in_a", "A1": "sat_buf", "S": "func_n", "X": "sat_go"}),
                       ("spare_i01_sdfrbpq_1", {"D": "sat_go", "SCD": "in_a", "SCE": "in_a", "Q": "sat_q"})):
        for pin, net in pins.items():
            rewire(design, (name, pin), net)
    rewire(design, ("u_logic_reg", "SCD"), "sat_q")
    return design


def test_used_spares_pass():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, make_used_design(), used=USED)
        assert code == 0 and ", 0 failed" in output, output
        assert "PASS used pins: 12 pins listed, 1 of them tied" in output, output
        assert "PASS used outputs loaded: 3 of 3" in output and "PASS used flop clocks: 1 used flops" in output, output
        assert "note: spare_i01_tielo_1 is left with no load" in output, output
        assert "PASS spare inputs tied: 56 inputs of 25 spares" in output, output


def test_used_spare_left_tied_fails():
    design = make_used_design()
    rewire(design, ("spare_i01_mux2_1", "A0"), "spare_i01_tielo_1_out")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "FAIL used pins" in output, output
        assert "spare_i01_mux2_1 A0 on spare_i01_tielo_1_out, listed on in_a" in output, output


def test_used_pin_on_other_net_fails():
    design = make_used_design()
    rewire(design, ("spare_i01_mux2_1", "S"), "in_a")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "spare_i01_mux2_1 S on in_a, listed on func_n" in output, output


def test_unlisted_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, make_used_design(), used=USED.replace(" A1=sat_buf", ""))
        assert code != 0 and "spare_i01_mux2_1 A1 on sat_buf is not listed" in output, output


def test_tie_of_other_island_fails():
    design = make_used_design()
    rewire(design, ("spare_i01_sdfrbpq_1", "RESET_B"), "spare_i00_tiehi_0_out")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "spare_i01_sdfrbpq_1 RESET_B on spare_i00_tiehi_0_out, a tie of island 00" in output, output


def test_tie_of_wrong_kind_fails():
    design = make_used_design()
    rewire(design, ("spare_i01_sdfrbpq_1", "RESET_B"), "spare_i01_tielo_1_out")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "RESET_B on spare_i01_tielo_1_out, not on a tiehi spare tie" in output, output


def test_used_output_without_load_fails():
    design = make_used_design()
    rewire(design, ("u_logic_reg", "SCD"), "in_a")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "FAIL used outputs loaded" in output and "spare_i01_sdfrbpq_1 Q on sat_q" in output, output


def test_used_flop_on_clock_root_fails():
    design = make_used_design()
    rewire(design, ("spare_i01_sdfrbpq_1", "CLK"), "core_clk")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED.replace("CLK=clknet_0", "CLK=core_clk"))
        assert code != 0 and "FAIL used flop clocks" in output, output
        assert "spare_i01_sdfrbpq_1 on core_clk, under the port core_clk with no tree cell" in output, output


def test_used_flop_on_branch_fails():
    design = make_used_design()
    design["components"].append(("clkbuf_1", "sg13g2_buf_1", 520.0, 650.0, "PLACED"))
    design["nets"]["clknet_0"]["pins"].append(("clkbuf_1", "A"))
    design["nets"]["clknet_1"] = {"pins": [("clkbuf_1", "X")], "use": "CLOCK"}
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "spare_i01_sdfrbpq_1 on clknet_0, no leaf: it also feeds clkbuf_1" in output, output


def test_other_spare_untied_fails():
    design = make_used_design()
    rewire(design, ("spare_i02_nand2_1", "B"), "func_n")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, design, used=USED)
        assert code != 0 and "FAIL spare inputs tied" in output and "spare_i02_nand2_1 B on func_n" in output, output


def test_unknown_used_spare_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, make_used_design(),
                                 used=USED + "spare_i07_nor2_1 A=tie B=tie Y=sat_none\nspare_i01_tielo_0 L_LO=tie\n")
        assert code != 0 and "FAIL used spares known" in output, output
        assert "spare_i07_nor2_1 is not in the DEF" in output and "spare_i01_tielo_0 is a tie cell" in output, output


def test_unparsed_used_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(folder, make_used_design(), used=USED + "spare_i01_inv_1 A tie\n")
        assert code != 0 and "FAIL read used-spare list" in output and "line 6: spare_i01_inv_1 A tie" in output, output


if __name__ == "__main__":
    tests = [test_good_islands_pass, test_functional_net_fails, test_loaded_output_fails, test_heavy_tie_fails,
             test_floating_input_fails, test_missing_type_fails, test_no_spares_fails, test_short_island_fails,
             test_functional_load_on_tie_fails, test_signal_clock_fails, test_missing_floorplan_fails,
             test_unparsed_nets_fail, test_used_spares_pass, test_used_spare_left_tied_fails,
             test_used_pin_on_other_net_fails, test_unlisted_pin_fails, test_tie_of_other_island_fails,
             test_tie_of_wrong_kind_fails, test_used_output_without_load_fails, test_used_flop_on_clock_root_fails,
             test_used_flop_on_branch_fails, test_other_spare_untied_fails, test_unknown_used_spare_fails,
             test_unparsed_used_line_fails]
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
