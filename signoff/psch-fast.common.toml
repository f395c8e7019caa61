# Pinyon-PSCH sign-off of the speed grade 135 MHz: the settings that both of its revisions share.
# They are those of release 1.0 (psch.common.toml), with the grade's limits in place of
# release 1.0's and core_clk at 7.40 ns in the functional mode.
include = ["signoff/psch-fast.limits.toml", "signoff/psch.power.toml"]
patience = 3

# ctrl_clk is core_clk divided by two outside the block, with rising edges
# together at the pins, so the pair keeps a fixed phase
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
def = "build/flow/results/ihp-sg13g2/psch/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/psch/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/psch_func.sdc"]
vars = { PSCH_CORE_PERIOD = "7.40" }

[[mode]]
name = "shift"
sdc = ["flow/psch_shift.sdc"]

# power: the workload run of the bench at the grade's clocks (the bench takes the core
# period as a plusarg and runs ctrl_clk at twice it)
[power]
workload = "test=workload +period_ns=7.40"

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
