# Pinyon-PSCH sign-off of the strip revision of release 1.1: release 1.0's function with the WARM
# interrupt, synthesized and laid out anew in release 1.0's strip outline
include = ["signoff/psch.common.toml"]
name = "psch-$variant"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/psch.v"

[vars]
variant = "strip-eco"

# The revision keeps the slot: release 1.0's strip die, every pin's position, layer and order, and
# the supply pins (outline). Left out, because the revision is laid out anew from its own
# synthesis: netlist and logic (the WARM interrupt's registers and a new synthesis), placement
# and base_layers (placed and routed afresh), clock_tree (a new tree).
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/strip/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
