# Pinyon-PSCH sign-off of the strip revision
include = ["signoff/psch.common.toml"]
name = "psch-$variant"
design = "design.json"

[files]
synth = "build/synth/psch.v"

[vars]
variant = "strip"

# The strip revision moves only the south edge north, so its ports and every pin's shape,
# layer, edge and order stay those of the base's routed layout from the same build. Its logic
# is not frozen: the scan chains are stitched by placement, so their order differs; both
# revisions are proved equal to the same synthesized netlist by the equivalence check.
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/base/6_final.def"
keep = ["ports", "pins", "pin_order"]
