# Pinyon-PSCH sign-off of the derivative with five 1024x64 bin banks (release 1.3): release 1.1's
# function, with the bin store in 1024-word banks, synthesized and laid out at 117.5 MHz in an
# outline of its own, with spare cells
include = ["signoff/psch-deep.limits.toml", "signoff/psch-deep.power.toml"]
name = "psch-deep"
design = "build/deep/src/design.json"
patience = 3

# ctrl_clk is core_clk divided by two outside the block, with rising edges
# together at the pins, so the pair keeps a fixed phase
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/deep/synth/psch.v"
def = "build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def"
gds = "build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.gds"

# The derivative keeps release 1.0's port list and the edge and order of every pin. Left out,
# because the derivative has its own die and is laid out anew from its own synthesis: pins
# (shapes and positions, which the pin script derives from the smaller outline), outline (the
# derivative's die), netlist and logic (the bin store's new banks and a new synthesis),
# placement and base_layers (placed and routed afresh), clock_tree (a new tree with the
# 1024x64's clock window).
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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Release 1.0's routed base, the start of [frozen], holds the 512x64; its views are named
# so that the start loads. The derivative holds none.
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
