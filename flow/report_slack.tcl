# Slack of a saved stage at each corner, with placement parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summarize setup and hold by corner
foreach corner {slow fast} {
  puts [format "slack %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# show the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Report the standard-cell area against both outlines' cores, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}

# The base and strip cores differ only by the strip rows off the south edge
source $::env(WORK_HOME)/floorplan.tcl
if {![info exists floorplan_south]} {
  set floorplan_south 0
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
if {[[$block getDieArea] yMin] > round($floorplan_south * $dbu)} {
  set strip_height $height
  set base_height [expr {$height + $floorplan_strip}]
} else {
  set base_height $height
  set strip_height [expr {$height - $floorplan_strip}]
}
puts [format "slack utilization: cells %.0f um2, macros %.0f um2, base %.2f%%, strip %.2f%%, %.0f um2 under the strip's 48%%" \
  $cells $macros [expr {100 * ($cells + $macros) / ($width * $base_height)}] \
  [expr {100 * ($cells + $macros) / ($width * $strip_height)}] [expr {0.48 * $width * $strip_height - $macros - $cells}]]
