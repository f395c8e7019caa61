# Pinyon-PSCH sign-off of the speed grade 135 MHz (release 1.2), strip revision: the grade's
# synthesized netlist, the one that the grade's base takes, laid out in release 1.0's strip outline
include = ["signoff/psch-fast.common.toml"]
name = "psch-$variant"
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/psch.v"

[vars]
variant = "fast-strip"

# The grade keeps the slot: release 1.0's strip die, every pin's position, layer and order, and
# the supply pins (outline). Left out, because the revision is laid out anew from the grade's
# synthesis: netlist and logic (synthesized and repaired for 7.40 ns), placement and
# base_layers (placed and routed afresh), clock_tree (built for the grade's SRAM window).
# The configuration takes one frozen start. Against the grade's base, as release 1.0's strip is
# against its base, the own step handoff compares every pin with the grade's routed base and
# with release 1.0's (scripts/check_outline.py), and the equivalence check proves both
# revisions equal to the same synthesized netlist.
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/strip/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
