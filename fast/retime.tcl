# Re-time a routed layout at the speed grade's clocks in OpenROAD, one corner a session
#
# Reads the layout (RETIME_ODB, the OpenROAD database that sign-off wrote from the DEF), the Liberty of one corner (RETIME_CORNER: slow
# or fast, with the SRAMs' views), the extracted parasitics of that corner
# (RETIME_SPEF) and the functional SDC with PSCH_CORE_PERIOD from the
# environment, clocks propagated, and writes every failing endpoint of setup
# (slow corner) and hold (both corners), and those within RETIME_NEAR ns, to RETIME_OUT as tab-separated lines:
# check, slack, start pin, end pin, start clock, end clock, start master, end master.
# fast/path_classes.py sorts them by class. Exits 1 when a file is missing or no
# path is timed.

foreach name {RETIME_ODB RETIME_CORNER RETIME_SPEF RETIME_OUT PSCH_CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "retime: error: $name is not set"
    exit 1
  }
}
set corner $::env(RETIME_CORNER)
# the flow's and sign-off's Liberty: the platform's copies
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow { set std slow_1p08V_125C; set sram slow_1p08V_125C }
  fast { set std fast_1p32V_m40C; set sram fast_1p32V_m55C }
  default { puts "retime: error: corner $corner is not slow or fast"; exit 1 }
}
read_liberty $lib/sg13g2_stdcell_$std.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $lib/${macro}_$sram.lib
}
read_db $::env(RETIME_ODB)
# as sign-off does: the constraints first, then on-chip variation with the common clock path
# credited, recovery, removal and clock gating checks, then the parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RETIME_SPEF)] 1]
read_spef $::env(RETIME_SPEF)
sta::set_path_divider /

proc pin_master {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [$pin instance] ref_name]
}

set out [open $::env(RETIME_OUT) w]
set checks {hold min}
if {$corner eq "slow"} { set checks {setup max hold min} }
# endpoints up to RETIME_NEAR ns of slack (default 0) are written, so that near misses show too
set near [expr {[info exists ::env(RETIME_NEAR)] ? $::env(RETIME_NEAR) : 0.0}]
set total 0
foreach {check delay} $checks {
  set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $near]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property [get_property $path startpoint_clock] name]
    set end_clock [get_property [get_property $path endpoint_clock] name]
    puts $out [join [list $check [format %.4f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
      $start_clock $end_clock [pin_master $start] [pin_master $end]] \t]
    incr total
  }
  set failing [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
  puts [format "retime %s %s: worst %.3f ns, %d failing endpoints, %d under %.2f ns" $corner $check \
    [worst_slack -[string map {setup max hold min} $check]] $failing [llength $paths] $near]
}
close $out
puts "retime: $total endpoints written to $::env(RETIME_OUT)"

# the worst paths of each check, in full
foreach {check delay} $checks {
  report_checks -path_delay $delay -fields {cap slew fanout} -digits 4 -group_path_count 1
}
