# WARM interrupt ECO on a routed release 1.0 layout

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set report $::env(REPORTS_DIR)/eco_warm_timing.rpt
file delete $report

# Time the layout on extracted wires
proc eco_slack {label} {
  extract_parasitics -ext_model_file $::rules
  set spef $::env(RESULTS_DIR)/eco_warm_$label.spef
  write_spef $spef
  read_spef $spef
  set channel [open $::report a]
  foreach corner {slow fast} {
    set line [format "eco %-6s %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $channel $line
  }
  close $channel
}
eco_slack before
set touched_nets {}
set new_nets {}
set cut_nets {}
set added_cells {}
set removed_fillers {}

proc eco_fail {message} {
  utl::error FLW 971 "eco: $message"
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc eco_expect {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    eco_fail "[$inst getName] is $master, the edit expects $pattern"
  }
  return $inst
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pick, of two input pins, the one whose net a cell of the given kind drives
proc eco_pick {inst pins pattern} {
  set found {}
  foreach pin $pins {
    set net [eco_net $inst $pin]
    if {[string match $pattern [[[eco_driver $net] getMaster] getName]]} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[$inst getName]: [llength $found] of the pins $pins are driven by $pattern"
  }
  return [lindex $found 0]
}

# Registers of release 1.0 that the edit reads or extends
set enable3 [eco_inst {u_regs.irq_enable\[3\]$_SDFFE_PP0P_}]
set status3 [eco_inst {u_regs.irq_status\[3\]$_SDFF_PP0_}]
set level [eco_inst {u_regs.irq_level$_SDFF_PP0_}]
set rdata4 [eco_inst {u_regs.ack_rdata\[4\]$_DFFE_PP_}]
set warm [eco_inst {u_input.warm$_SDFFE_PP0P_}]
set wdata4_reg [eco_inst {u_regs.req_wdata_q\[4\]$_DFF_P_}]
set chain_next [eco_inst {u_regs.irq_enable\[0\]$_SDFFE_PP0P_}]
if {[[eco_net $chain_next SCD] getName] ne [[eco_net $enable3 Q] getName]} {
  eco_fail "the scan chain no longer runs from irq_enable\[3\] to irq_enable\[0\]"
}

# Find the status bit 3 logic: the clear strobe and the reset
#
# The next state of irq_status[3] is a21oi(o21ai(!wdata[3], !clear_strobe, status), !aborted, reset).
# The router's repair may have swapped like pins, so each net is told by its driver.
set status3_next [eco_expect [eco_driver [eco_net $status3 D]] sg13g2_a21oi_*]
set status3_keep [eco_driver [eco_pick $status3_next {A1 A2} sg13g2_o21ai_*]]
set clear_strobe_n [eco_pick $status3_keep {A1 A2} sg13g2_nand2_*]
set status_reset [eco_net $status3_next B1]

# Find the enable bit 3 logic: the write strobe and its complement
#
# The next state of irq_enable[3] is nor2(reset, a22oi(!write_strobe, enable, wdata[3], write_strobe)).
set enable3_next [eco_expect [eco_driver [eco_net $enable3 D]] sg13g2_nor2_*]
set enable3_mux_net [eco_pick $enable3_next {A B} sg13g2_a22oi_*]
set enable3_mux [eco_driver $enable3_mux_net]
set enable_reset [expr {[eco_net $enable3_next A] eq $enable3_mux_net ? [eco_net $enable3_next B] : [eco_net $enable3_next A]}]
set write_strobe_n ""
set write_strobe ""
foreach pin {A1 A2 B1 B2} {
  set net [eco_net $enable3_mux $pin]
  set kind [[[eco_driver $net] getMaster] getName]
  if {[string match sg13g2_nand2_* $kind]} {
    set write_strobe_n $net
  } elseif {[string match sg13g2_inv_* $kind]} {
    set write_strobe $net
  }
}
if {$write_strobe_n eq "" || $write_strobe eq ""} {
  eco_fail "the write strobe of irq_enable\[3\] was not found"
}

# Find the address selects and the pending access behind the two strobes
#
# Both strobes are nand2(write_hit & wstrb[0], select); their common input is the write hit.
set enable_strobe_gate [eco_driver $write_strobe_n]
set status_strobe_gate [eco_expect [eco_driver $clear_strobe_n] sg13g2_nand2_*]
set write_hit ""
foreach pin {A B} {
  foreach other {A B} {
    if {[eco_net $enable_strobe_gate $pin] eq [eco_net $status_strobe_gate $other]} {
      set write_hit [eco_net $enable_strobe_gate $pin]
    }
  }
}
if {$write_hit eq ""} {
  eco_fail "the write strobes share no input"
}
set select_enable [expr {[eco_net $enable_strobe_gate A] eq $write_hit ? [eco_net $enable_strobe_gate B] : [eco_net $enable_strobe_gate A]}]
set select_status [expr {[eco_net $status_strobe_gate A] eq $write_hit ? [eco_net $status_strobe_gate B] : [eco_net $status_strobe_gate A]}]
set write_hit_gate [eco_expect [eco_driver $write_hit] sg13g2_and3_*]
set request_write [eco_named_net {u_regs.req_write_q}]
set pending ""
foreach pin {A B C} {
  set net [eco_net $write_hit_gate $pin]
  if {$net ne $request_write && [$net getName] ne {u_regs.req_wstrb_q\[0\]}} {
    set pending $net
  }
}
if {$pending eq ""} {
  eco_fail "the pending access was not found"
}

# Find the interrupt level's product terms and the read data of bit 4
set level_next [eco_expect [eco_driver [eco_net $level D]] sg13g2_a21oi_*]
set level_terms_n [eco_net $level_next A2]
eco_expect [eco_driver $level_terms_n] sg13g2_a22oi_*
set rdata4_old [eco_net $rdata4 D]
set warm_q [eco_net $warm Q]
set warm_d [eco_net $warm D]
set wdata4 [eco_net $wdata4_reg Q]

puts "eco: clear strobe [$clear_strobe_n getName], write strobe [$write_strobe_n getName] and [$write_strobe getName]"
puts "eco: selects [$select_enable getName] and [$select_status getName], pending [$pending getName]"
puts "eco: resets [$status_reset getName] and [$enable_reset getName], level terms [$level_terms_n getName]"
puts "eco: read data [$rdata4_old getName], warm [$warm_q getName] and [$warm_d getName]"

# Collect the free sites: runs of abutting fillers in each row
#
# A new cell takes the place of fillers whose widths add up to exactly its own, so no start
# cell moves and no new filler is needed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}

proc eco_place {inst target} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost Inf
  lassign $target tx ty
  dict for {y list} $::fillers {
    if {abs($y - $ty) > 150 * $::dbu} {
      continue
    }
    set count [llength $list]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $list $first 0]
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $list $last] xmin xmax
        if {$xmin != $end} {
          break
        }
        set end $xmax
        if {$end - $start >= $width} {
          break
        }
      }
      if {$end - $start != $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $tx) + abs($y - $ty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no free sites for [$inst getName]"
  }
  lassign $best y first last start
  set list [dict get $::fillers $y]
  foreach entry [lrange $list $first $last] {
    lappend ::removed_fillers [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set ::fillers $y [lreplace $list $first $last]
  $inst setOrient [lindex [dict get $::rows $y] 0]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  puts [format "eco: placed %-36s %-18s at %.2f %.2f, %.1f um from its aim" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($start) / $::dbu}] [expr {double($y) / $::dbu}] \
    [expr {$best_cost / double($::dbu)}]]
}

# Aim a new cell at the mean place of the cells whose nets it joins
proc eco_aim {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  lappend ::touched_nets $net
  return $net
}

# Add a cell, place it near its aim and connect its pins; an existing net may take a
# load only up to the fanout limit of 8
proc eco_cell {master name aim connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  eco_place $inst $aim
  foreach {pin net} $connections {
    if {[lsearch -exact $::new_nets $net] < 0} {
      if {[eco_loads $net] >= 8} {
        eco_fail "[$net getName] already drives [eco_loads $net] loads"
      }
      lappend ::touched_nets $net
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

# Move one input pin of an existing cell to another net; the old net's wire is cut
proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::cut_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $net
}

# Nearest net of a kind with room for one more load
proc eco_nearest_net {candidates location} {
  set best ""
  set best_distance Inf
  foreach net $candidates {
    if {[eco_loads $net] >= 8} {
      continue
    }
    set distance [eco_distance [eco_center [eco_driver $net]] $location]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no net with room among [llength $candidates]"
  }
  return $best
}

# Leaves of the core_clk tree that reach the port through buffers and an even number of
# inverters, with no clock gate
proc eco_core_leaves {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
      continue
    }
    set source $net
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$source getBTerms]] > 0} {
        break
      }
      set driver [eco_driver $source]
      set kind [[$driver getMaster] getName]
      if {[string match sg13g2_inv_* $kind]} {
        incr inversions
      } elseif {![string match sg13g2_buf_* $kind]} {
        set source ""
        break
      }
      set source [eco_net $driver A]
    }
    if {$source ne "" && [llength [$source getBTerms]] > 0 && $inversions % 2 == 0 &&
        [[lindex [$source getBTerms] 0] getName] eq "core_clk"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_scan_enables {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  return [dict keys $nets]
}

proc eco_tie_highs {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_tiehi* [[$inst getMaster] getName]]} {
      lappend nets [eco_net $inst L_HI]
    }
  }
  return $nets
}

set core_leaves [eco_core_leaves]
set scan_enables [eco_scan_enables]
set tie_highs [eco_tie_highs]
puts "eco: [llength $core_leaves] core_clk leaves, [llength $scan_enables] scan enable nets, [llength $tie_highs] tie cells"

# Open the routing session before the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Add the two flip-flops in scan chain 0 between irq_enable[3] and irq_enable[0]
set enable4_q [eco_new_net {u_regs.irq_enable\[4\]}]
set status4_q [eco_new_net {u_regs.irq_status\[4\]}]
set enable4_d [eco_new_net eco_warm_enable_next]
set status4_d [eco_new_net eco_warm_status_next]
set chain_in [eco_net $chain_next SCD]

set aim [eco_aim [list $enable3]]
set enable4 [eco_cell sg13g2_sdfrbpq_1 {u_regs.irq_enable\[4\]$_SDFFE_PP0P_} $aim [list \
  D $enable4_d Q $enable4_q SCD $chain_in \
  CLK [eco_nearest_net $core_leaves $aim] \
  SCE [eco_nearest_net $scan_enables $aim] \
  RESET_B [eco_nearest_net $tie_highs $aim]]]
set aim [eco_aim [list $status3]]
set status4 [eco_cell sg13g2_sdfrbpq_1 {u_regs.irq_status\[4\]$_SDFF_PP0_} $aim [list \
  D $status4_d Q $status4_q SCD $enable4_q \
  CLK [eco_nearest_net $core_leaves $aim] \
  SCE [eco_nearest_net $scan_enables $aim] \
  RESET_B [eco_nearest_net $tie_highs $aim]]]
eco_reconnect $chain_next SCD $status4_q

# Set the status bit as warm rises: warm's next state and not warm
set rise_n [eco_new_net eco_warm_rise_n]
eco_cell sg13g2_nand2b_1 eco_warm_rise [eco_aim [list $warm]] [list A_N $warm_q B $warm_d Y $rise_n]

# Keep the status bit unless a write of 1 clears it; a set wins, and the reset wins over both
set wdata4_n [eco_new_net eco_warm_wdata_n]
set keep_n [eco_new_net eco_warm_keep_n]
eco_cell sg13g2_inv_1 eco_warm_wdata_invert [eco_aim [list $wdata4_reg $status4]] [list A $wdata4 Y $wdata4_n]
eco_cell sg13g2_o21ai_1 eco_warm_keep [eco_aim [list $status4]] [list A1 $wdata4_n A2 $clear_strobe_n B1 $status4_q Y $keep_n]
eco_cell sg13g2_a21oi_1 eco_warm_status [eco_aim [list $status4]] [list A1 $keep_n A2 $rise_n B1 $status_reset Y $status4_d]

# Load the enable bit on a write of IRQ_ENABLE, with the reset first
set enable_mux_n [eco_new_net eco_warm_enable_mux_n]
eco_cell sg13g2_a22oi_1 eco_warm_enable_mux [eco_aim [list $enable4]] [list \
  A1 $write_strobe_n A2 $enable4_q B1 $wdata4 B2 $write_strobe Y $enable_mux_n]
eco_cell sg13g2_nor2_1 eco_warm_enable [eco_aim [list $enable4]] [list A $enable_reset B $enable_mux_n Y $enable4_d]

# Add the fifth product to the interrupt level
set product_n [eco_new_net eco_warm_product_n]
set terms_n [eco_new_net eco_warm_level_terms_n]
eco_cell sg13g2_nand2_1 eco_warm_product [eco_aim [list $level_next $status4 $enable4]] [list A $status4_q B $enable4_q Y $product_n]
eco_cell sg13g2_and2_1 eco_warm_level_terms [eco_aim [list $level_next]] [list A $level_terms_n B $product_n X $terms_n]
eco_reconnect $level_next A2 $terms_n

# Return bit 4 of IRQ_ENABLE and IRQ_STATUS on a read; a read of a mapped register has no error
set read_n [eco_new_net eco_warm_read_n]
set read [eco_new_net eco_warm_read]
set rdata4_new [eco_new_net eco_warm_read_data_next]
eco_cell sg13g2_a22oi_1 eco_warm_read_select [eco_aim [list $rdata4]] [list \
  A1 $select_enable A2 $enable4_q B1 $select_status B2 $status4_q Y $read_n]
eco_cell sg13g2_nor2_1 eco_warm_read_only [eco_aim [list $rdata4]] [list A $read_n B $request_write Y $read]
eco_cell sg13g2_a21o_1 eco_warm_read_data [eco_aim [list $rdata4]] [list A1 $read A2 $pending B1 $rdata4_old X $rdata4_new]
eco_reconnect $rdata4 D $rdata4_new

global_connect
puts "eco: [llength $added_cells] cells added, [llength $removed_fillers] fillers removed: [join $removed_fillers { }]"

# Route the changed nets; the nets that lost a pin are routed anew
foreach net [lsort -unique $cut_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_warm_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1

# Fill any gap that is left, then check the placement
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
check_placement

# Time the result: the whole design and the worst paths through each new cell
eco_slack after
foreach inst $added_cells {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  foreach corner {slow fast} {
    foreach kind {max min} {
      report_checks -through $pins -path_delay $kind -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    }
  }
}

# Save the layout as the flow's fill stage of this revision
set chains [open $::env(ECO_START)/scan_chains.txt]
set text [read $chains]
close $chains
set old "  [$enable3 getName]\n"
set at [string first $old $text]
if {$at < 0} {
  eco_fail "irq_enable\[3\] is not in the start's scan chain order"
}
set header [string range $text [string last "\nchain " $text $at] $at]
if {![regexp {^\nchain ([0-9]+) core_clk ([0-9]+)\n} $header line chain length]} {
  eco_fail "irq_enable\[3\] is in no core_clk chain of the start's scan chain order"
}
set text [string replace $text $at [expr {$at + [string length $old] - 1}] \
  "$old  [$enable4 getName]\n  [$status4 getName]\n"]
set text [string map [list $line "\nchain $chain core_clk [expr {$length + 2}]\n"] $text]
puts "eco: scan chain $chain grows from $length to [expr {$length + 2}] flops"
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts -nonewline $chains $text
close $chains
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written [llength $added_cells] cells, [llength [lsort -unique $touched_nets]] nets touched"
