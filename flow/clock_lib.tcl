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

# Flop pairs across the clocks: a flop fed through buffers alone from a flop
# of the other clock, as a list of {launch capture}
proc crossing_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL"} {
      lappend pairs [list [$source getName] [$inst getName]]
    }
  }
  return $pairs
}

# ctrl minus core arrival for each crossing pair, as a dict from direction to values
proc crossing_differences {pairs scene} {
  set differences {}
  foreach pair $pairs {
    lassign $pair launch_name capture_name
    lassign [clock_arrival "$capture_name/CLK" $scene 1] capture_clock capture
    lassign [clock_arrival "$launch_name/CLK" $scene 1] launch_clock launch
    if {$capture_clock eq $launch_clock || $capture eq "" || $launch eq ""} {
      continue
    }
    set ctrl_minus_core [expr {$capture_clock eq "ctrl_clk" ? $capture - $launch : $launch - $capture}]
    dict lappend differences "$launch_clock to $capture_clock" $ctrl_minus_core
  }
  return $differences
}
