# Grid checks

source $::env(DESIGN_DIR)/check_supply.tcl
