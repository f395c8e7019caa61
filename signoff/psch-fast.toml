# Pinyon-PSCH sign-off of the speed grade 135 MHz (release 1.2), base revision: release 1.1's
# function, synthesized and laid out for core_clk at 7.40 ns in release 1.0's base outline
include = ["signoff/psch-fast.common.toml"]
name = "psch-$variant"
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/psch.v"

[vars]
variant = "fast"

# The grade keeps the slot: release 1.0's base die, every pin's position, layer and order, and
# the supply pins (outline). Left out, because the grade is laid out anew from its own
# synthesis: netlist and logic (synthesized and repaired for 7.40 ns), placement and
# base_layers (placed and routed afresh), clock_tree (built for the grade's SRAM window).
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
