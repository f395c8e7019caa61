# Pinyon-PSCH sign-off, both revisions
include = "signoff/psch.limits.toml"
name = "psch-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/synth/psch.v"
def = "build/flow/results/ihp-sg13g2/psch/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/psch/$variant/6_final.gds"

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
