# Timing repair on the clock tree

# Read the constraints again, so that the port delays follow the tree's mean arrival
if {![info exists ::env(PSCH_SDC_FILE)] || $::env(PSCH_SDC_FILE) eq ""} {
  utl::error FLW 941 "PSCH_SDC_FILE names no constraints to read after the tree"
}
set ::clock_tree_built 1
read_sdc $::env(PSCH_SDC_FILE)
estimate_parasitics -placement

# Delay the ctrl tree and the early SRAM clocks to the plan (flow/clock_balance.tcl)
source $::env(DESIGN_DIR)/clock_balance.tcl
psch_balance_clocks
read_sdc $::env(PSCH_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
