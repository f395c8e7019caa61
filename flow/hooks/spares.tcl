# Spare islands
#
# Each island holds gates for a later metal-only change, inputs tied low (the flop's reset
# high) with at most eight loads on a tie cell and outputs open. The gates and ties are
# dont_touch, so that repair neither removes nor resizes them. The spare flop is left free,
# because the tree builder stops on a dont_touch sink; its clock is on core_clk, so that the
# tree builds it into a leaf and a change that takes it needs no clock wiring. The islands are
# added after the chains are stitched and hold no place in a chain.

source $::env(WORK_HOME)/floorplan.tcl

set block [ord::get_db_block]
set ::spare_prefix spare_
set spare_cells {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 a21oi_1 mux2_1 buf_1 buf_2 sdfrbpq_1}
set spare_clock [[$block findBTerm core_clk] getNet]
set tie_loads 8

proc spare_master {name} {
  set master [[ord::get_db] findMaster sg13g2_$name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "no master sg13g2_$name for the spare islands"
  }
  return $master
}

proc spare_tie {block island kind index loads} {
  set master [spare_master [expr {$kind eq "lo" ? "tielo" : "tiehi"}]]
  set inst [odb::dbInst_create $block $master "${::spare_prefix}${island}_tie${kind}_$index"]
  set net [odb::dbNet_create $block "${::spare_prefix}${island}_$kind$index"]
  [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $inst
}

set dbu [$block getDbUnitsPerMicron]
set spare_count 0
set spare_area 0.0
foreach site $floorplan_spares {
  lassign $site island x y

  # create the island's cells in one row from its site
  set low {}
  set high {}
  set members {}
  set counts {}
  foreach cell $spare_cells {
    set master [spare_master $cell]
    set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    dict set counts $cell [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master "${::spare_prefix}${island}_${cell}_$index"]
    lappend members $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      switch -- [$mterm getName] {
        CLK { $iterm connect $spare_clock }
        RESET_B { lappend high $iterm }
        default { lappend low $iterm }
      }
    }
  }

  # tie the inputs
  for {set first 0; set index 0} {$first < [llength $low]} {incr first $tie_loads; incr index} {
    lappend members [spare_tie $block $island lo $index [lrange $low $first [expr {$first + $tie_loads - 1}]]]
  }
  lappend members [spare_tie $block $island hi 0 $high]

  # hold the gates and ties, once wired
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # set the row near the site; detailed placement legalizes it
  set position [expr {round($x * $dbu)}]
  foreach inst $members {
    $inst setLocation $position [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    set position [expr {$position + $width}]
    set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    incr spare_count
  }
}
global_connect
puts [format "Spares: %d islands, %d cells, %.1f um2" [llength $floorplan_spares] $spare_count $spare_area]
