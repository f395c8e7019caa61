# Timing ECO on the routed design

# Keep the routed design as it came from the router
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Buffer every signal port that meets logic directly
#
# buffer_ports runs before the scan chains exist, so a scan_in port gets its
# buffer only if hold repair happens to put one there.
set block [ord::get_db_block]
follow_edits
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk ctrl_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  puts "eco: buffered port [$port getName]"
  incr added
}
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
global_route -end_incremental
puts "eco: $added ports buffered, $result"

# Move SRAM clock leads that routing took near the window's ends
#
# On the power revision, routing moved the bin banks' leads by up to 0.1 ns from the tree's
# reading on placement estimates, so one bank landed at 0.485 ns against the low end of
# 0.5 ns. With PSCH_SRAM_LEAD_ECO = 1, an SRAM within 0.05 ns of either end on extracted wires
# loses the delay buffer at its A_CLK or gains one (about 0.1 ns each).
if {[info exists ::env(PSCH_SRAM_LEAD_ECO)] && $::env(PSCH_SRAM_LEAD_ECO) eq "1"} {
  source $::env(DESIGN_DIR)/clock_lib.tcl
  set lead_low 0.5
  set lead_high 0.8
  if {[info exists ::env(PSCH_SRAM_LEAD)] && $::env(PSCH_SRAM_LEAD) ne ""} {
    lassign $::env(PSCH_SRAM_LEAD) lead_low - lead_high
  }
  set lead_margin 0.05
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  follow_edits
  set moved 0
  foreach sram [psch_srams] {
    set name [$sram getName]
    set lead [lindex [sram_lead $sram slow] 0]
    if {$lead eq ""} {
      utl::error FLW 962 "eco: no clock lead found for $name"
    }
    set driver NULL
    foreach iterm [[[$sram findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set delayed [expr {$driver ne "NULL" && [string match psch_sram_delay* [$driver getName]]}]
    if {$lead < $lead_low + $lead_margin && !$delayed} {
      # Keep a lead that is still in the window when no delay buffer is left to take out, and
      # leave its judgement to the clock-insertion check on the extracted layout.
      if {$lead < $lead_low} {
        utl::error FLW 963 [format "eco: %s lead %.3f ns has no delay buffer at its clock pin to remove" $name $lead]
      }
      puts [format "eco: %s lead %+.3f ns kept, no delay buffer at its clock pin" $name $lead]
    } elseif {$lead < $lead_low + $lead_margin} {
      set buffer [$driver getName]
      unset_dont_touch [get_cells $buffer]
      remove_buffers [list $buffer]
      puts [format "eco: %s lead %+.3f ns, removed %s" $name $lead $buffer]
      incr moved
    } elseif {$lead > $lead_high - $lead_margin} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "$name/A_CLK"] \
        -buffer_name psch_sram_delay -net_name psch_sram_delay]
      set_dont_touch $buffer
      puts [format "eco: %s lead %+.3f ns, added a delay buffer" $name $lead]
      incr moved
    }
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
  global_route -end_incremental
  puts "eco: $moved SRAM clock leads moved, $result"
  foreach sram [psch_srams] {
    puts [format "eco: %-48s lead %+.3f ns" [$sram getName] [lindex [sram_lead $sram slow] 0]]
  }
}

# Buffer SRAM outputs near their capacitance limit
#
# Sign-off's slow corner reads wire capacitance at 1.12 times this step's nominal rules, so in
# the compact outline a top segment SRAM output read 66.1 fF against the SRAM's limit of 64 fF
# while repair here saw 59.9 fF and left it. With PSCH_SRAM_DOUT_ECO = 1, an SRAM output whose
# net holds more than 95% of 64 / 1.12 fF gets a buffer at its pin.
if {[info exists ::env(PSCH_SRAM_DOUT_ECO)] && $::env(PSCH_SRAM_DOUT_ECO) eq "1"} {
  source $::env(DESIGN_DIR)/clock_lib.tcl
  set cap_limit [expr {0.95 * 0.064 / 1.12}]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  follow_edits
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach sram [psch_srams] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net_name [$net getName]
      set cap [get_property [get_nets $net_name] capacitance]
      if {$cap <= $cap_limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 964 "eco: no place found for [$sram getName]/[[$iterm getMTerm] getName]"
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net_name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name psch_sram_dout -net_name psch_sram_dout
      puts [format "eco: %s/%s holds %.1f fF, buffered at its pin" [$sram getName] [[$iterm getMTerm] getName] [expr {$cap * 1000}]]
      incr buffered
    }
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
  global_route -end_incremental
  puts "eco: $buffered SRAM outputs buffered, $result"
}

# Repair setup, hold and limits on extracted wires
#
# Each round resizes or adds cells, routes the touched nets again and
# extracts, and a round that loses is taken back. A hold margin of 0.1 ns here
# added 2,113 buffers and took the core past 42%, so the ECO keeps 0.03 ns.
#
# This step's worst setup read 0.29 ns (base) and 0.53 ns (strip revision)
# better than sign-off's; one difference is that the rules file is nominal,
# while sign-off's slow corner takes maximum RC (the capacitance times 1.12),
# which weighs most on wire-heavy paths. With a setup margin of 0.05 ns the ECO left the strip
# revision's worst path, which this step read at +0.90 ns, at +0.38 ns by
# sign-off's reading. A margin of 1.1 ns, just above this step's worst reading
# of the base (1.08 ns), has it work on the worst paths of both revisions.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 1.1 -hold_margin 0.03 \
  -extract_args [list -ext_model_file $rules]

# Keep capacitance within sign-off's reading
#
# Sign-off's slow corner reads wire capacitance at 1.12 times this step's nominal rules, so a net
# loaded past 1/1.12 (89%) of a limit here breaks that limit there, while the repair above judges
# the nominal reading. With PSCH_CAP_ECO = 1, repair_design keeps 15% of every capacitance limit
# in hand on extracted wires, after the timing repair, so that no later round undoes it.
if {[info exists ::env(PSCH_CAP_ECO)] && $::env(PSCH_CAP_ECO) eq "1"} {
  extract_parasitics -for_timing -ext_model_file $rules
  follow_edits
  repair_design -cap_margin 15
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  global_route -end_incremental
  puts "eco: capacitance repaired with 15% of each limit in hand, $result"
}

# Report the result on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
foreach corner {slow fast} {
  puts [format "eco %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Stop on open or broken wires
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 961 "ECO left $faults wiring faults"
}
