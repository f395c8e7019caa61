# Pinyon-PSCH sign-off of release 1.4: the derivative of release 1.3 with STATUS.SAT, synthesized
# and laid out anew in the derivative's outline, with its spare cells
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

# Release 1.4 keeps the derivative's slot: release 1.3's die, every pin's position, layer and
# order, and the supply pins (outline). Left out, because the revision is laid out anew from its
# own synthesis: netlist and logic (the STATUS.SAT registers and a new synthesis), placement and
# base_layers (placed and routed afresh), clock_tree (a new tree).
[frozen]
start = "build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot", "s_axil_arprot",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are whole words, the protection attributes are ignored, and no register has a bit above 27"
