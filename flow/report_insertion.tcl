# Clock insertion against the plan

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# Late rising arrival of the clock at a pin in ns, or that and its clock
proc clock_arrival {pin corner {with_clock 0}} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $report -> clock late]} {
    return [expr {$with_clock ? [list $clock $late] : $late}]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# SRAM clocks against their channel registers
#
# The channel registers are those that capture DOUT and those that drive the
# SRAM's inputs through buffers alone. The plan wants each SRAM clock 0.5 to
# 0.8 ns ahead of them.
set leads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_clock [clock_arrival "[$inst getName]/A_CLK" $corner]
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
  set arrivals {}
  foreach name [dict keys $registers] {
    set arrival [clock_arrival "$name/CLK" $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {$sram_clock eq "" || [llength $arrivals] == 0} {
    puts "insertion [$inst getName]: no clock arrival found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead [expr {$mean - $sram_clock}]
  lappend leads $lead
  puts [format "insertion sram %-48s clock %.3f ns, %4d channel registers %.3f ns (%.3f to %.3f), lead %+.3f ns" \
    [$inst getName] $sram_clock [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $lead]
}
if {[llength $leads] > 0} {
  set within [llength [lmap lead $leads {expr {$lead >= 0.5 && $lead <= 0.8 ? 1 : [continue]}}]]
  puts [format "insertion sram leads %.3f to %.3f ns, %d of %d SRAMs within 0.5 to 0.8 ns" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $within [llength $leads]]
}

# ctrl tree against core tree at the crossing registers
#
# A crossing is a flop fed through buffers alone from a flop of the other clock.
set differences {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  lassign [clock_arrival "[$inst getName]/CLK" $corner 1] capture_clock capture
  lassign [clock_arrival "[$source getName]/CLK" $corner 1] launch_clock launch
  if {$capture_clock eq $launch_clock || $capture eq "" || $launch eq ""} {
    continue
  }
  set ctrl_minus_core [expr {$capture_clock eq "ctrl_clk" ? $capture - $launch : $launch - $capture}]
  dict lappend differences "$launch_clock to $capture_clock" $ctrl_minus_core
}
dict for {direction values} $differences {
  set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
  puts [format "insertion crossing %s: %d pairs, ctrl minus core %.3f to %.3f ns, worst %.3f ns against 0.2 ns" \
    $direction [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst]
}
foreach clock {core_clk ctrl_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  puts [format "insertion tree %s: %d registers, %.3f to %.3f ns" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Slack after the tree and repair
report_worst_slack -max
report_worst_slack -min
report_tns
