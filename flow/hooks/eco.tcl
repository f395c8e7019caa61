# Timing ECO on the routed design

# Keep the routed design as it came from the router
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Repair setup, hold and limits on extracted wires
#
# Each round resizes or adds cells, routes the touched nets again and
# extracts, and a round that loses is taken back. A hold margin of 0.1 ns here
# added 2,113 buffers and took the core past 42%, so the ECO keeps 0.03 ns.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 0.05 -hold_margin 0.03 \
  -extract_args [list -ext_model_file $rules]

# Report the result on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
foreach corner {slow fast} {
  puts [format "eco %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Stop on open or broken wires
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 961 "ECO left $faults wiring faults"
}
