# Netlist of a saved stage

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
write_verilog $::env(RESULTS_DIR)/$::env(LAYOUT_NETLIST_OUT)
