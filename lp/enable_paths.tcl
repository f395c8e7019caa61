# Clock-gate enable timing of a routed revision

foreach name {ENABLE_ODB ENABLE_SPEF ENABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "enable_paths: error: $name is not set"
    exit 1
  }
}

# read the slow corner as sign-off does
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ENABLE_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_DIR)/psch_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENABLE_SPEF)] 1]
read_spef $::env(ENABLE_SPEF)
sta::set_path_divider /

# time every gate's enable pin
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
  puts "enable_paths: error: no clock gate in the layout"
  exit 1
}
set out [open $::env(ENABLE_OUT) w]
puts $out "gate\tslack_ns\tstartpoint"
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set path [find_timing_paths -to $pin -path_delay max]
  if {[llength $path] == 0} {
    puts "enable_paths: error: no timed path to [get_full_name $pin]"
    exit 1
  }
  puts $out [join [list [get_full_name $gate] [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]]] \t]
}
close $out
puts "enable_paths: [llength $gates] gate enables timed"

# print the worst enable path in full
report_checks -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] -path_delay max -digits 4 -fields {slew fanout}
