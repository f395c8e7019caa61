# Procedures that find the SRAM channel registers and the clock-crossing
# registers, and read the clock arrival at their pins
#
# Sourced by the clock balance after the tree (flow/clock_balance.tcl) and by
# the insertion report (flow/report_insertion.tcl).

# Late rising arrival of the clock at a pin in ns, or that and its clock
proc clock_arrival {pin scene {with_clock 0}} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $report -> clock late]} {
    return [expr {$with_clock ? [list $clock $late] : $late}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the flop behind a net through buffers and inverters, or NULL
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Find the flops fed from a net through buffers and inverters
proc sink_flops {net {depth 0}} {
  set flops {}
  if {$net eq "NULL" || $depth > 16} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      lappend flops {*}[sink_flops [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] [expr {$depth + 1}]]
    }
  }
  return $flops
}

# SRAM instances in name order
proc psch_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
}

# Channel registers of an SRAM: those that capture DOUT, and those that drive
# its inputs through buffers alone
proc sram_channel_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      foreach flop [sink_flops [$iterm getNet]] {
        dict set registers [$flop getName] 1
      }
    } elseif {[$iterm isInputSignal] && ![string match A_BIST* $pin] && $pin ne "A_CLK"} {
      set flop [source_flop [$iterm getNet]]
      if {$flop ne "NULL"} {
        dict set registers [$flop getName] 1
      }
    }
  }
  return [dict keys $registers]
}

# Lead of an SRAM's clock before the mean of its channel registers, as a list
# {lead sram_clock mean min max count}, or an empty list
proc sram_lead {inst scene} {
  set sram_clock [clock_arrival "[$inst getName]/A_CLK" $scene]
  set arrivals {}
  foreach name [sram_channel_registers $inst] {
    set arrival [clock_arrival "$name/CLK" $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {$sram_clock eq "" || [llength $arrivals] == 0} {
    return {}
  }
  set mean [mean $arrivals]
  return [list [expr {$mean - $sram_clock}] $sram_clock $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Register pairs across the clocks, from the launch and capture registers of every timing
# path between them, as a list of {launch_clock_pin capture_clock_pin}. Scan pins and paths
# from or to ports are left out.
proc crossing_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    foreach end $ends {
      set path [$end path]
      set capture_pin [get_full_name [$path pin]]
      set pins [lmap pin [$path pins] {get_full_name $pin}]
      if {[lindex $pins 0] ne $capture_pin} {
        utl::error FLW 957 "crossing pairs: path to $capture_pin does not list its end first"
      }
      if {![string match */* $capture_pin] || [regexp {/(SCD|SCE)$} $capture_pin]} {
        continue
      }
      set launch_pin [lsearch -inline -regexp [lrange $pins 1 end] {/(A_)?CLK$}]
      if {$launch_pin eq ""} {
        continue
      }
      regsub {/[^/]+$} $capture_pin {} capture
      set inst [$block findInst $capture]
      if {$inst eq "NULL"} {
        utl::error FLW 958 "crossing pairs: no instance $capture"
      }
      set capture_clock_pin "$capture/[expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]"
      dict set pairs [list $launch_pin $capture_clock_pin] 1
    }
  }
  return [dict keys $pairs]
}

# ctrl minus core arrival for each crossing pair, as a dict from direction to values; the
# worst pair of each direction goes into the caller's variable worst_pairs if one is named
proc crossing_differences {pairs scene {worst_pairs ""}} {
  set differences {}
  foreach pair $pairs {
    lassign $pair launch_pin capture_pin
    lassign [clock_arrival $capture_pin $scene 1] capture_clock capture
    lassign [clock_arrival $launch_pin $scene 1] launch_clock launch
    if {$capture_clock eq $launch_clock || $capture eq "" || $launch eq ""} {
      continue
    }
    set ctrl_minus_core [expr {$capture_clock eq "ctrl_clk" ? $capture - $launch : $launch - $capture}]
    dict lappend differences "$launch_clock to $capture_clock" $ctrl_minus_core
    if {$worst_pairs ne ""} {
      upvar 1 $worst_pairs worst
      set direction "$launch_clock to $capture_clock"
      if {![dict exists $worst $direction] || abs($ctrl_minus_core) > abs([lindex [dict get $worst $direction] 0])} {
        dict set worst $direction [list $ctrl_minus_core $launch_pin $capture_pin]
      }
    }
  }
  return $differences
}
