# Clock insertion against the plan, as a check
#
# Reads a saved stage (LAYOUT_DB, with its SDC in LAYOUT_SDC), times it on
# placement estimates or, with PARASITICS=extract, on extracted wires, and
# judges two rules of the plan:
# - R11: each SRAM clock pin 0.5 to 0.8 ns ahead of the mean of its channel
#   registers, at the slow corner, where the SRAMs' hold need was sized;
# - R12: at every crossing register pair, ctrl_clk arrives within 0.2 ns of
#   core_clk, at each corner, in both directions. The pairs are the launch and
#   capture registers of every timing path between the two clocks; a clock
#   gate's capture register is its enable latch, clocked at the gate's CLK pin.
# Prints one 'insertion verdict' line and exits 1 when a rule fails or a
# figure cannot be read.
#
# A speed grade sets its own R11 window: PSCH_SRAM_LEAD = "LOW AIM HIGH" at
# slow, and PSCH_SRAM_LEAD_FAST = the least lead at fast (the 135 MHz grade:
# 0.75 to 1.2 ns at slow and 0.30 ns at fast, from the plan's section Speed
# grade 135 MHz).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
read_sdc $::env(RESULTS_DIR)/$::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/clock_insertion_[file rootname $::env(LAYOUT_DB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
source $::env(DESIGN_DIR)/clock_lib.tcl
set block [ord::get_db_block]
set failures {}

# R11: SRAM clocks against their channel registers
set lead_low 0.5
set lead_high 0.8
if {[info exists ::env(PSCH_SRAM_LEAD)] && $::env(PSCH_SRAM_LEAD) ne ""} {
  if {[llength $::env(PSCH_SRAM_LEAD)] != 3} {
    puts "insertion fail: PSCH_SRAM_LEAD '$::env(PSCH_SRAM_LEAD)' is not LOW AIM HIGH"
    puts "insertion verdict FAIL (1 failures)"
    exit 1
  }
  lassign $::env(PSCH_SRAM_LEAD) lead_low - lead_high
}
set fast_low ""
if {[info exists ::env(PSCH_SRAM_LEAD_FAST)] && $::env(PSCH_SRAM_LEAD_FAST) ne ""} {
  set fast_low $::env(PSCH_SRAM_LEAD_FAST)
}
foreach scene $::env(CORNERS) {
  set leads {}
  foreach inst [psch_srams] {
    set found [sram_lead $inst $scene]
    if {[llength $found] == 0} {
      lappend failures "no clock lead found for [$inst getName] at $scene"
      continue
    }
    lassign $found lead sram_clock mean low high count
    lappend leads $lead
    puts [format "insertion %s sram %-48s clock %.3f ns, %4d channel registers %.3f ns (%.3f to %.3f), lead %+.3f ns" \
      $scene [$inst getName] $sram_clock $count $mean $low $high $lead]
  }
  if {[llength $leads] == 0} {
    lappend failures "no SRAM found"
    continue
  }
  set within [llength [lmap lead $leads {expr {$lead >= $lead_low && $lead <= $lead_high ? 1 : [continue]}}]]
  if {$scene eq "slow"} {
    puts [format "insertion slow sram leads %.3f to %.3f ns, %d of %d SRAMs within %.2f to %.2f ns" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $within [llength $leads] $lead_low $lead_high]
  } else {
    puts [format "insertion %s sram leads %.3f to %.3f ns" $scene \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  if {$scene eq "slow" && $within != [llength $leads]} {
    lappend failures [format "R11: %d SRAM clock leads outside %.2f to %.2f ns at slow" \
      [expr {[llength $leads] - $within}] $lead_low $lead_high]
  }
  if {$scene eq "fast" && $fast_low ne ""} {
    set short [llength [lmap lead $leads {expr {$lead < $fast_low ? 1 : [continue]}}]]
    puts [format "insertion fast sram leads: %d of %d SRAMs under %.2f ns" $short [llength $leads] $fast_low]
    if {$short > 0} {
      lappend failures [format "R11: %d SRAM clock leads under %.2f ns at fast" $short $fast_low]
    }
  }
}

# R12: ctrl tree against core tree at the crossing registers
set pairs [crossing_pairs]
foreach scene $::env(CORNERS) {
  set worst_pairs {}
  set differences [crossing_differences $pairs $scene worst_pairs]
  foreach direction {"core_clk to ctrl_clk" "ctrl_clk to core_clk"} {
    if {![dict exists $differences $direction]} {
      lappend failures "no crossing register pair $direction found at $scene"
    }
  }
  dict for {direction values} $differences {
    set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    puts [format "insertion %s crossing %s: %d pairs, ctrl minus core %.3f to %.3f ns, worst %.3f ns against 0.2 ns" \
      $scene $direction [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst]
    lassign [dict get $worst_pairs $direction] difference launch_pin capture_pin
    puts [format "insertion %s crossing %s worst pair: %s to %s, %+.3f ns" $scene $direction $launch_pin $capture_pin $difference]
    if {$worst > 0.2} {
      lappend failures [format "R12: %s at %s differs by %.3f ns, %s to %s" $direction $scene $worst $launch_pin $capture_pin]
    }
  }
}

# The trees at the registers
foreach clock {core_clk ctrl_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "no register arrival found on $clock"
    continue
  }
  puts [format "insertion slow tree %s: %d registers, %.3f to %.3f ns" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach failure $failures {
  puts "insertion fail: $failure"
}
if {[llength $failures] > 0} {
  puts "insertion verdict FAIL ([llength $failures] failures)"
  exit 1
}
puts "insertion verdict PASS"
