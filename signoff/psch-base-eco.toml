# Pinyon-PSCH sign-off of the base revision of release 1.1: release 1.0 with the WARM interrupt ECO
include = ["signoff/psch.common.toml"]
name = "psch-$variant"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/psch.v"

[vars]
variant = "base-eco"

# The ECO adds 13 cells in former filler sites and moves no start cell, so the ports, the
# pins, the outline and every start cell's place are kept. Left out, because the change
# itself alters them: netlist and logic (two new registers and their logic), clock_tree
# (the two new flops join leaves of the core_clk tree) and base_layers (new cells where
# fillers were).
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets. The fan-in cones of the four registers whose next state the
# patch adds or changes (irq_enable[4], irq_status[4], irq_level, ack_rdata[4]) hold 173
# synthesized cells in release 1.0 and 237 in release 1.1, a difference of 64, so at most
# 128 cells may be added. The edit joins 34 nets (13 new, 21 existing ones that gain or
# lose a pin), and the router may push aside at most one neighbour for each of the 13 new
# cells, which bounds the rerouted nets at 47.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 128

[[goal]]
figure = "nets_rerouted"
max = 47
