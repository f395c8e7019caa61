#!/usr/bin/env python3
# Hand-off view check against good and bad view sets

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.abspath(__file__)) + "/.."
PORTS = ["clk", "data_in[0]", "data_in[1]", "data_out"]
MODES = ["func"]
CORNERS = ["slow", "typ", "fast"]
DELAYS = {"slow": (4.0, 1.0), "typ": (2.5, 0.6), "fast": (1.6, 0.4)}


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def liberty(name, delay, setup, pins):
    lines = [f"library ({name}) {{", "  cell (psch) {"]
    for pin in pins:
        lines.append(f'    pin("{pin}") {{')
        if pin == "data_out":
            lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                      f'        cell_rise(t) {{ values("{delay},{delay + 0.3}"); }}', "      }"]
        if pin.startswith("data_in"):
            lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : setup_rising;",
                      f'        rise_constraint(t) {{ values("{setup},{setup + 0.1}"); }}', "      }"]
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def write_def(folder, south):
    write(os.path.join(folder, "psch.def"),
          f"VERSION 5.8 ;\nDESIGN psch ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 {south} ) ( 100000 50000 ) ;\nEND DESIGN\n")


def good_set(folder):
    write_def(folder, 0)
    pins = "".join(f"  PIN {pin}\n    DIRECTION INPUT ;\n  END {pin}\n" for pin in PORTS)
    write(os.path.join(folder, "psch.lef"),
          f"MACRO psch\n  ORIGIN 0 0 ;\n  SIZE 100 BY 50 ;\n{pins}  PIN VDD\n  END VDD\nEND psch\n")
    netlist = ("module psch (clk, data_in, data_out);\n input clk;\n input [1:0] data_in;\n"
               " output data_out;\nendmodule\n")
    write(os.path.join(folder, "psch.v"), netlist)
    write(os.path.join(folder, "psch_pg.v"), netlist)
    write(os.path.join(folder, "psch.gds"), "stand-in\n")
    write(os.path.join(folder, "scan_chains.txt"), "chain 0 clk 1\n  flop\n")
    for mode in MODES:
        write(os.path.join(folder, f"psch_{mode}.sdc"), "create_clock -period 8 clk\n")
    for corner in CORNERS:
        write(os.path.join(folder, f"psch_{corner}.spef"), "*SPEF\n")
        for mode in MODES:
            write(os.path.join(folder, f"psch_{mode}_{corner}.lib"),
                  liberty(f"psch_{mode}_{corner}", *DELAYS[corner], PORTS))


def run(folder, step="check"):
    command = [sys.executable, os.path.join(ROOT, "scripts/handoff.py"), step, "--dir", folder,
               "--def", os.path.join(folder, "psch.def")]
    if step == "check":
        command += ["--modes", " ".join(MODES), "--corners", " ".join(CORNERS)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def strip_abstract(folder, fixed):
    """A die that starts 20 um up, with the abstract as written, and then as the lef step mends it."""
    write_def(folder, 20000)
    path = os.path.join(folder, "psch.lef")
    with open(path) as handle:
        text = handle.read().replace("  ORIGIN 0 0 ;\n", "")
    write(path, text)
    if fixed:
        code, output = run(folder, "lef")
        if code:
            print(output)


def main():
    failures = 0
    cases = []

    def case(name, expect_pass, damage=None):
        cases.append((name, expect_pass, damage))

    case("good set", True)
    case("fast view with the slow delays", False,
         lambda folder: shutil.copy(os.path.join(folder, "psch_func_slow.lib"),
                                    os.path.join(folder, "psch_func_fast.lib")))
    case("view without a port", False,
         lambda folder: write(os.path.join(folder, "psch_func_typ.lib"),
                              liberty("psch_func_typ", *DELAYS["typ"], PORTS[:-1])))
    case("LEF pin missing", False,
         lambda folder: write(os.path.join(folder, "psch.lef"), "MACRO psch\n  SIZE 100 BY 50 ;\nEND psch\n"))
    case("strip die, abstract as written", False, lambda folder: strip_abstract(folder, False))
    case("strip die, abstract mended by the lef step", True, lambda folder: strip_abstract(folder, True))
    case("empty SPEF", False, lambda folder: write(os.path.join(folder, "psch_slow.spef"), ""))
    case("missing SDC", False, lambda folder: os.remove(os.path.join(folder, "psch_func.sdc")))
    case("missing scan chain order", False, lambda folder: os.remove(os.path.join(folder, "scan_chains.txt")))

    for name, expect_pass, damage in cases:
        with tempfile.TemporaryDirectory() as folder:
            good_set(folder)
            if damage:
                damage(folder)
            code, output = run(folder)
        passed = code == 0
        ok = passed == expect_pass
        failures += not ok
        verdict = "passes" if passed else "fails"
        print(f"test_handoff: {name}: check {verdict}, {'as expected' if ok else 'UNEXPECTED'}")
        if not ok:
            print(output)
    print(f"test_handoff: {len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
