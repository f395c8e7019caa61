# SRAM supply check
#
# Every Metal4 shape of every supply pin of every SRAM must hold a via to a
# Metal5 strap of its own net. pdngen drops a via without an error where a
# strap misses a pin, so the grid is checked shape by shape.

set block [ord::get_db_block]
set bucket [expr {50 * [$block getDbUnitsPerMicron]}]

# Collect the Metal4 to Metal5 vias of each supply net, bucketed by x
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      set box [$sbox getBox]
      set key [$net getName]/[expr {[$box xMin] / $bucket}]
      dict lappend vias $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1}
    MY {lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1}
    R180 {lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1}
    default {utl::error FLW 921 "[$inst getName] has orientation [$inst getOrient]"}
  }
  return [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]]
}

# Check every supply shape of every macro
set pin_faults 0
set shapes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      puts "Unconnected: [$inst getName]/[$mterm getName]"
      incr pin_faults
      continue
    }
    set missed 0
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        lassign [placed_box $inst $box] x0 y0 x1 y1
        incr count
        set hit 0
        foreach key [list [$net getName]/[expr {$x0 / $bucket - 1}] [$net getName]/[expr {$x0 / $bucket}]] {
          if {![dict exists $vias $key]} {
            continue
          }
          foreach via [dict get $vias $key] {
            lassign $via vx0 vy0 vx1 vy1
            set vx [expr {($vx0 + $vx1) / 2}]
            set vy [expr {($vy0 + $vy1) / 2}]
            if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {!$hit} {
          incr missed
        }
      }
    }
    incr shapes $count
    if {$count == 0 || $missed > 0} {
      puts "Not joined: [$inst getName]/[$mterm getName] has $missed of $count Metal4 shapes without a via"
      incr pin_faults
    }
  }
}
puts "SRAM supply check: $shapes Metal4 shapes, $pin_faults pins at fault"
if {$pin_faults > 0} {
  utl::error FLW 922 "$pin_faults SRAM supply pins are not joined to the grid"
}

# Check that each supply net is one piece, leaving out cells that may not be
# legal yet
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
