#!/usr/bin/env python3
# Crossing count on good and bad inputs

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.abspath(__file__)) + "/.."
SCRIPT = os.path.join(ROOT, "scripts", "crossing_demand.py")

PLAN = {"layout": "compact", "column_width": 100.0, "columns": [20.0, 140.0, 260.0],
        "gaps": [[10.0, 20.0], [120.0, 140.0], [240.0, 260.0], [360.0, 370.0]],
        "macros": [{"x": 20.0, "box": [20.0, 10.0, 120.0, 100.0]},
                   {"x": 140.0, "box": [140.0, 10.0, 240.0, 100.0]},
                   {"x": 260.0, "box": [260.0, 10.0, 360.0, 120.0]}]}

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380000 200000 ) ;
COMPONENTS 4 ;
    - u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 10000 ) N ;
    - u_low sg13g2_buf_1 + PLACED ( 300000 110000 ) N ;
    - u_high sg13g2_buf_1 + PLACED ( 50000 150000 ) N ;
    - u_east sg13g2_buf_1 + PLACED ( 300000 130000 ) N ;
END COMPONENTS
NETS 4 ;
    - across ( u_ram A_DOUT[0] ) ( u_high A ) ;
    - inside ( u_high X ) ( PIN out ) ;
    - under ( u_east X ) ( u_ram A_DIN[0] ) ;
    - field ( u_low X ) ( u_ram A_DIN[1] ) ;
END NETS
END DESIGN
"""

results = []


def run(name, plan, design, expect_pass, expect_text):
    with tempfile.TemporaryDirectory() as folder:
        plan_path = os.path.join(folder, "floorplan.json")
        def_path = os.path.join(folder, "placed.def")
        with open(plan_path, "w") as handle:
            json.dump(plan, handle)
        with open(def_path, "w") as handle:
            handle.write(design)
        done = subprocess.run([sys.executable, SCRIPT, "--def", def_path, "--floorplan", plan_path],
                              capture_output=True, text=True)
    output = done.stdout + done.stderr
    ok = (done.returncode == 0) == expect_pass and expect_text in output
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}", flush=True)
    if not ok:
        print(output)


# count the nets between the SRAM and the band, not those inside the band or the field
run("two nets cross", PLAN, DEF, True, "4 nets, 2 cross the band's south edge")

# refuse another outline's floorplan
run("other floorplan fails", dict(PLAN, layout="lp"), DEF, False, "not the compact outline's")

# refuse a DEF without nets
run("no nets fails", PLAN, DEF.replace("NETS 4 ;", "").replace("END NETS\n", ""), False, "no UNITS, COMPONENTS or NETS")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
