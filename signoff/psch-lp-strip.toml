# Pinyon-PSCH sign-off of the power revision (release 1.5), strip outline: the revision's
# synthesized netlist, the one that its base outline takes, in release 1.0's frame with the
# largest whole-row strip off the south under 48% utilization
include = ["signoff/psch-lp.limits.toml", "signoff/psch-lp-strip.power.toml"]
name = "psch-$variant"
design = "build/lp/src/design.json"
patience = 3

# ctrl_clk is core_clk divided by two outside the block, with rising edges
# together at the pins, so the pair keeps a fixed phase
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/lp/synth/psch.v"
def = "build/flow-lp/results/ihp-sg13g2/psch/$variant/6_final.def"
gds = "build/flow-lp/results/ihp-sg13g2/psch/$variant/6_final.gds"

[vars]
variant = "lp-strip"

# The revision keeps release 1.0's frame: its ports and the shape, layer, edge and order of every
# signal pin stay those of release 1.0's routed base, from the same build. Left out, because the
# revision is synthesized and laid out anew: netlist and logic (the clock gates), placement and
# base_layers (placed and routed afresh), clock_tree (built through the new gates) and outline
# (the south edge moves north). The own step pins compares the supply pins by x, width and layer.
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/base/6_final.def"
keep = ["ports", "pins", "pin_order"]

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
