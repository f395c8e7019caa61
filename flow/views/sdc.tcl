# Constraints of one mode as read on the routed block

set mode $::env(VIEW_MODE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_DIR)/psch_$corner.spef
}

# Port delays refer to a register clock pin near the mean arrival, found once the tree is timed.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_DIR)/psch_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(VIEW_DIR)/psch_$mode.sdc
