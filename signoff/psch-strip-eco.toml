# Pinyon-PSCH sign-off of the strip revision of release 1.1: release 1.0 with the WARM interrupt ECO
include = ["signoff/psch.common.toml"]
name = "psch-$variant"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/psch.v"

[vars]
variant = "strip-eco"

# The ECO adds 13 cells in former filler sites and moves no start cell, so the ports, the
# pins, the outline and every start cell's place are kept. Left out, because the change
# itself alters them: netlist and logic (two new registers and their logic), clock_tree
# (the two new flops join leaves of the core_clk tree) and base_layers (new cells where
# fillers were). The edit removes no start cell; the 32 fillers that give way to the new
# cells are not counted by the check (placement reads 0 changes), so nothing is excepted.
[frozen]
start = "build/flow/results/ihp-sg13g2/psch/strip/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets. The patch adds or changes the next state of four registers
# (irq_enable[4], irq_status[4], irq_level, ack_rdata[4]). In the synthesized netlists
# these registers and the logic that no other register, clock gate, macro or output uses
# come to 31 cells in release 1.0 and 40 in release 1.1 (eco/cones.py), a difference of 9,
# so at most 18 cells may be added. The edit joins 34 nets in the base and 33 in the strip
# revision (13 new, the rest existing nets that gain or lose a pin); each of the 13 new
# cells lies under the wires of its row, and the bound allows the router to push aside
# one neighbouring net for each, 47 nets in all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "nets_rerouted"
max = 47
