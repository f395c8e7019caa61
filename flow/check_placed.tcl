# Checks of a placed stage

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
set block [ord::get_db_block]
set faults {}

proc report_check {name failures detail} {
  upvar faults faults
  if {$failures > 0} {
    puts "FAIL $name: $detail"
    lappend faults $name
  } else {
    puts "PASS $name: $detail"
  }
}

# Read the flow's own SDC, not the canonical copy, which drops what matched nothing
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|does nothing}]
report_check "constraints match" [llength $unmatched] "[llength $unmatched] SDC warnings of objects that match nothing"

# Count the untimed endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set untimed 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> untimed
report_check "endpoints constrained" $untimed "$untimed unconstrained endpoints"

# Check the macros: fixed, inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    puts "  $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  $name lies outside the die"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  $name is off the manufacturing grid at $x $y"
    incr illegal
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "  $name overlaps $other"
      incr illegal
    }
  }
  lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_check "macros legal" $illegal "[expr {[llength $macros] / 2}] macros, $illegal faults"

# Check that every supply pin has its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr loose
    }
  }
}
report_check "supply pins connected" $loose "$loose supply pins without their net"

if {[catch {source $::env(DESIGN_DIR)/check_supply.tcl} message]} {
  puts $message
  report_check "grid reaches every supply pin" 1 $message
} else {
  report_check "grid reaches every supply pin" 0 "SRAM pins joined, VDD and VSS each one piece"
}

if {[llength $faults] > 0} {
  utl::error FLW 931 "placed checks failed: [join $faults {, }]"
}
puts "All placed checks passed"
