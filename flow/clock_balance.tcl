# Clock balance after the tree, ahead of timing repair
#
# The plan asks for two things the tree builder does not aim at:
# - the ctrl tree's insertion matched to the core tree's at the crossing
#   registers within 0.2 ns (design review R12): a chain of buffers delays
#   the ctrl tree at its root, next to the ctrl_clk pin;
# - each SRAM clock pin 0.5 to 0.8 ns ahead of its channel registers (R11):
#   an SRAM whose lead is over the aim gets buffers in front of A_CLK, and
#   one whose lead is under 0.5 ns is first moved to an earlier net of its
#   tree.
# Both are judged at the slow corner on placement parasitics. The inserted
# buffers are dont_touch, so that repair keeps them.
#
# A speed grade gives its own SRAM window as PSCH_SRAM_LEAD = "LOW AIM HIGH" in
# ns at slow, and PSCH_SRAM_ADVANCE, the lead under which an SRAM clock moves up
# its tree (the 135 MHz grade: 0.75 0.96 1.2 and 0.90, from the plan's section
# Speed grade 135 MHz); the default is 0.5 0.7 0.8, moving SRAMs under 0.5 ns.
#
# With PSCH_SRAM_PIN_BUFFER = 1 (the derivative deep), an SRAM clock moved up its tree
# also gets a buffer at its A_CLK pin. An earlier net can lie far from the SRAM, and its
# long wire then ran straight into the pin: on the derivative's first routed pass the east
# bank lost 0.30 ns of lead from this step's reading to the extracted layout.

# The SRAM lead window at slow: low end, aim of the delay buffers, high end
proc psch_lead_window {} {
  if {[info exists ::env(PSCH_SRAM_LEAD)] && $::env(PSCH_SRAM_LEAD) ne ""} {
    set window $::env(PSCH_SRAM_LEAD)
    if {[llength $window] != 3} {
      utl::error FLW 956 "PSCH_SRAM_LEAD '$window' is not LOW AIM HIGH"
    }
    return $window
  }
  return {0.5 0.7 0.8}
}

source $::env(DESIGN_DIR)/clock_lib.tcl

proc psch_estimate {} {
  estimate_parasitics -placement
}

# Mean ctrl minus core arrival over the crossing pairs
proc psch_crossing_offset {pairs scene} {
  set all {}
  dict for {direction values} [crossing_differences $pairs $scene] {
    lappend all {*}$values
  }
  if {[llength $all] == 0} {
    utl::error FLW 951 "clock balance: no crossing registers found"
  }
  return [mean $all]
}

# Move an SRAM's clock pin up its tree, to the first net of the same
# polarity that is early by at least the given time and has room under the
# fanout limit of 8, and return the new lead
proc psch_advance_sram_clock {sram scene early} {
  set name [$sram getName]
  set iterm [$sram findITerm A_CLK]
  set pin_buffer [expr {[info exists ::env(PSCH_SRAM_PIN_BUFFER)] && $::env(PSCH_SRAM_PIN_BUFFER) eq "1"}]
  if {$pin_buffer} {
    set early [expr {$early + 0.15}]
  }
  set net [$iterm getNet]
  set start [clock_arrival "$name/A_CLK" $scene]
  set inversions 0
  for {set level 0} {$level < 12} {incr level} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    set arrival [clock_arrival "[$driver getName]/A" $scene]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$inversions % 2 == 0 && $arrival ne "" && $start - $arrival >= $early && $loads < 8} {
      $iterm disconnect
      $iterm connect $net
      if {$pin_buffer} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "$name/A_CLK"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name psch_sram_pin -net_name psch_sram_pin]
        set_dont_touch $buffer
      }
      psch_estimate
      puts [format "clock balance: %s clock moved %d levels up to %s (%.3f ns earlier)%s" \
        $name [expr {$level + 1}] [$net getName] [expr {$start - $arrival}] [expr {$pin_buffer ? ", buffer at the pin" : ""}]]
      break
    }
  }
  return [lindex [sram_lead $sram $scene] 0]
}

proc psch_balance_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene slow
  # Routing makes the ctrl tree's long root chain slower than the placement
  # estimates here: on the routed and extracted layouts the mean of ctrl minus core rose by
  # 0.10 to 0.16 ns from this step's reading. So the chain stops at the first
  # buffer that brings ctrl minus core to -0.15 ns or above.
  set ctrl_aim 0.15
  lassign [psch_lead_window] lead_low lead_aim lead_high
  set lead_advance $lead_low
  if {[info exists ::env(PSCH_SRAM_ADVANCE)] && $::env(PSCH_SRAM_ADVANCE) ne ""} {
    set lead_advance $::env(PSCH_SRAM_ADVANCE)
  }

  # The tree is built of inverters; its delay chains are of one buffer cell of
  # like strength
  set cell sg13g2_buf_4
  set port [$block findBTerm ctrl_clk]
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {[$box yMin] / double($dbu) - 30.0}]

  psch_estimate
  set pairs [crossing_pairs]
  set offset [psch_crossing_offset $pairs $scene]
  puts [format "clock balance: ctrl minus core %.3f ns at %d crossing pairs before, with %s" $offset [llength $pairs] $cell]
  set count 0
  while {$offset < -$ctrl_aim && $count < 80} {
    set buffer [insert_buffer -buffer_cell $cell -net [[$port getNet] getName] \
      -location [list $px [expr {$py - 4.0 * ($count % 10)}]] -buffer_name psch_ctrl_delay -net_name psch_ctrl_delay]
    set_dont_touch $buffer
    incr count
    psch_estimate
    set offset [psch_crossing_offset $pairs $scene]
  }
  puts [format "clock balance: %d buffers at the ctrl_clk root, ctrl minus core %.3f ns" $count $offset]
  if {$offset < -0.2 || $offset > 0.2} {
    utl::warn FLW 953 [format "clock balance: ctrl minus core %.3f ns is over 0.2 ns" $offset]
  }

  foreach sram [psch_srams] {
    set name [$sram getName]
    set lead [lindex [sram_lead $sram $scene] 0]
    if {$lead eq ""} {
      utl::warn FLW 954 "clock balance: no lead found for $name"
      continue
    }
    if {$lead < $lead_advance} {
      set lead [psch_advance_sram_clock $sram $scene [expr {$lead_aim - $lead}]]
    }
    set added 0
    while {$lead > $lead_aim && $added < 10} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "$name/A_CLK"] \
        -buffer_name psch_sram_delay -net_name psch_sram_delay]
      set_dont_touch $buffer
      incr added
      psch_estimate
      set lead [lindex [sram_lead $sram $scene] 0]
    }
    puts [format "clock balance: %-48s %d buffers, lead %+.3f ns" $name $added $lead]
    if {$lead < $lead_low || $lead > $lead_high} {
      utl::warn FLW 955 [format "clock balance: %s lead %.3f ns is outside %.2f to %.2f ns" $name $lead $lead_low $lead_high]
    }
  }
}
