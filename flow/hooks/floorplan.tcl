# Macros, pins and blockages

source $::env(WORK_HOME)/floorplan.tcl

set block [ord::get_db_block]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place the SRAMs
#
# Each slot names a master and a pattern whose first group is the bank index,
# so that the instances are found whatever the flattened names look like.
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  foreach slot $floorplan_macros {
    lassign $slot slot_master pattern index x y orient
    if {$master ne $slot_master || ![regexp -- $pattern "$name." -> found] || $found != $index} {
      continue
    }
    if {[dict exists $placed $master/$index]} {
      utl::error FLW 901 "$name and [dict get $placed $master/$index] both match $master bank $index"
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    dict set placed $master/$index $name
    puts "Placed $name ($master) at $x $y $orient"
  }
}
foreach slot $floorplan_macros {
  lassign $slot slot_master pattern index
  if {![dict exists $placed $slot_master/$index]} {
    utl::error FLW 902 "no instance of $slot_master matches bank $index"
  }
}
set placed_names [dict values $placed]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_names [$inst getName]] < 0} {
    utl::error FLW 903 "macro [$inst getName] has no slot in the floorplan"
  }
}

# Place the pins
#
# Members follow the order of the patterns, each bus from its highest bit,
# at a fixed pitch from the group's first place.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set placed_ports {}
foreach group $floorplan_pins {
  lassign $group name edge layer fixed start pitch count patterns
  set members {}
  foreach pattern $patterns {
    set bits {}
    foreach port $ports {
      if {[regexp -- "^($pattern)(\\\[(\\d+)\\\])?\$" $port -> base -> bit]} {
        if {$bit eq ""} {
          set bit -1
        }
        lappend bits [list $port $base $bit]
      }
    }
    foreach entry [lsort -index 2 -integer -decreasing [lsort -index 1 $bits]] {
      lappend members [lindex $entry 0]
    }
  }
  if {[llength $members] != $count} {
    utl::error FLW 904 "pin group $name has [llength $members] ports, the floorplan expects $count"
  }
  set position $start
  foreach port $members {
    if {$edge eq "north" || $edge eq "south"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
    set position [expr {$position + $pitch}]
  }
  puts "Placed [llength $members] pins of $name on the $edge edge ($layer)"
}
foreach port $ports {
  if {[lsearch -exact $placed_ports $port] < 0} {
    utl::error FLW 905 "port $port is in no pin group"
  }
}

# Block the slits between macros and the mouths of the channels
foreach blockage $floorplan_blockages {
  lassign $blockage kind box density
  lassign $box x0 y0 x1 y1
  set shape [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$kind eq "soft"} {
    $shape setSoft
  } elseif {$kind eq "partial"} {
    $shape setMaxDensity $density
  }
}
puts "Added [llength $floorplan_blockages] placement blockages"

# Keep the through-bus stages in their regions
foreach entry $floorplan_regions {
  lassign $entry name pattern box
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 906 "region $name holds no register matching $pattern"
  }
  puts "Region $name holds $members registers"
}
