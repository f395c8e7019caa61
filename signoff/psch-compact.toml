# Pinyon-PSCH sign-off of the compact outline (release 1.6): release 1.5's base netlist laid
# out anew at about 60% utilization in the second product's slot
include = ["signoff/psch-compact.limits.toml", "signoff/psch-compact.power.toml"]
name = "psch-compact"
design = "build/lp/src/design.json"
patience = 3

# ctrl_clk is core_clk divided by two outside the block, with rising edges
# together at the pins, so the pair keeps a fixed phase
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/lp/synth/psch.v"
def = "build/flow-compact/results/ihp-sg13g2/psch/compact/6_final.def"
gds = "build/flow-compact/results/ihp-sg13g2/psch/compact/6_final.gds"

# The outline keeps release 1.0's ports and the edge and order of every signal pin, from release
# 1.0's routed base in the same build. Left out, because the netlist is release 1.5's and the
# outline is new: netlist and logic (the clock gates), placement, base_layers and clock_tree
# (laid out afresh), pins (the positions follow the new edges) and outline. The own step pins
# compares names, edges, layers, shapes and order and lists each pin's new offset.
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/base/6_final.def"
keep = ["ports", "pin_order"]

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot", "s_axil_arprot",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are whole words, the protection attributes are ignored, and no register has a bit above 27"
