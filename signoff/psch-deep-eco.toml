# Pinyon-PSCH sign-off of release 1.4: the derivative of release 1.3 with STATUS.SAT, made in
# metal only on release 1.3's routed layout from the derivative's spare cells
include = ["signoff/psch-deep.limits.toml", "signoff/psch-deep.power.toml"]
name = "psch-deep-eco"
design = "build/deep-eco/src/design.json"
patience = 3

# ctrl_clk is core_clk divided by two outside the block, with rising edges
# together at the pins, so the pair keeps a fixed phase
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/deep-eco/synth/psch.v"
def = "build/flow-deep/results/ihp-sg13g2/psch/deep-eco/6_final.def"
gds = "build/flow-deep/results/ihp-sg13g2/psch/deep-eco/6_final.gds"

# The change rewires spare cells of release 1.3's routed layout and keeps every cell, its place,
# the pins, the outline, the clock tree and the grid on TopMetal1 and TopVia1. Left out, because
# the change itself alters them: netlist (the used spares' pins move from their ties to the new
# nets, and two chain links are rerouted through the new flops) and logic (two new registers
# with their logic, built from cells that had no function).
[frozen]
start = "build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change routes 49 nets (21 new, 19 that gain a pin, 9 tie nets that lose pins); the
# bound allows one neighbour pushed aside for each of the 21 used spares.
[[goal]]
figure = "nets_rerouted"
max = 70

# modes
[[mode]]
name = "func"
sdc = ["flow/psch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psch_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the change's two flops are linked into chains in metal"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot", "s_axil_arprot",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are whole words, the protection attributes are ignored, and no register has a bit above 27"
