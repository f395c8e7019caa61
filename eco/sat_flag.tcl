# STATUS.SAT from spare cells on the routed derivative

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(SAT_TAPS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set report $::env(REPORTS_DIR)/sat_timing.rpt
file delete $report
set repeater_limit 450.0
set touched_nets {}
set new_nets {}
set cut_nets {}
set used {}

proc sat_fail {message} {
  utl::error FLW 981 "sat: $message"
}

proc sat_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    sat_fail "no net $name"
  }
  return $net
}

proc sat_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    sat_fail "no instance $name"
  }
  return $inst
}

proc sat_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc sat_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  sat_fail "net [$net getName] has no driving cell"
}

proc sat_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc sat_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sat_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc sat_format {point} {
  return [format "(%.0f, %.0f)" {*}$point]
}

# Time the layout on extracted wires, and the worst paths through the given nets
proc sat_timing {label nets} {
  extract_parasitics -ext_model_file $::rules
  set spef $::env(RESULTS_DIR)/sat_$label.spef
  write_spef $spef
  read_spef $spef
  set channel [open $::report a]
  foreach corner {slow fast} {
    set line [format "sat %-6s %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $channel $line
  }
  foreach name $nets {
    foreach corner {slow fast} {
      foreach kind {max min} {
        set paths [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $name]] -path_delay $kind \
          -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
          sat_fail "no $kind path through $name at $corner"
        }
        foreach path $paths {
          set line [format "sat %-6s %-4s %s through %-28s slack %7.3f  %s -> %s" $label $corner $kind $name \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          puts $line
          puts $channel $line
        }
      }
    }
  }
  close $channel
}

# Nets of each function by the netlist query, nearest first
proc sat_tap {function polarity point} {
  set best ""
  set best_distance Inf
  foreach entry $::sat_taps($function) {
    lassign $entry name sign
    if {$sign != $polarity} {
      continue
    }
    set net [sat_net $name]
    if {[sat_loads $net] >= 8} {
      continue
    }
    set distance [sat_distance [sat_center [sat_driver $net]] $point]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    sat_fail "no net of $function with polarity $polarity and room for a load"
  }
  return $best
}

# Find the islands and their free cells
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(i[0-9]+)_sdfrbpq_1_0$} [$inst getName] -> island]} {
    dict set islands $island [sat_center $inst]
  }
}
if {[dict size $islands] != 25} {
  sat_fail "[dict size $islands] spare islands, 25 expected"
}
set taken {}

proc sat_spare {island kind} {
  for {set index 0} {$index < 2} {incr index} {
    set name spare_${island}_${kind}_$index
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && ![dict exists $::taken $name]} {
      dict set ::taken $name 1
      lappend ::used $inst
      $inst setDoNotTouch 0
      return $inst
    }
  }
  sat_fail "island $island has no free $kind"
}

proc sat_free {island kind} {
  set count 0
  for {set index 0} {$index < 2} {incr index} {
    set name spare_${island}_${kind}_$index
    if {[$::block findInst $name] ne "NULL" && ![dict exists $::taken $name]} {
      incr count
    }
  }
  return $count
}

proc sat_nearest_island {point {exclude {}}} {
  set best ""
  set best_distance Inf
  dict for {island center} $::islands {
    if {$island in $exclude} {
      continue
    }
    set distance [sat_distance $center $point]
    if {$distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  return $best
}

# Leaves of the core_clk tree that reach the port through buffers and an even number of
# inverters, with no clock gate
proc sat_ungated_leaf {net} {
  set inversions 0
  set source $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$source getBTerms]] > 0} {
      return [expr {[[lindex [$source getBTerms] 0] getName] eq "core_clk" && $inversions % 2 == 0}]
    }
    set driver [sat_driver $source]
    set kind [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $kind]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $kind]} {
      return 0
    }
    set source [[$driver findITerm A] getNet]
  }
  return 0
}

# Take a spare input off its tie and join it to a net
proc sat_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match spare_* [$old getName]]} {
    sat_fail "[$inst getName]/$pin is not on a spare tie"
  }
  if {[sat_loads $net] >= 8} {
    sat_fail "[$net getName] already drives [sat_loads $net] loads"
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::cut_nets $old
  lappend ::touched_nets $net
}

# Give a spare output a new net
proc sat_output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  [$inst findITerm $pin] connect $net
  lappend ::touched_nets $net
  lappend ::new_nets $net
  return $net
}

# Move one input of a start cell to another net
proc sat_move {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::cut_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $net
}

# Choose the islands
#
# The clamp term and its register go to the island nearest the bin sums' carry nets, the
# sticky bit and the read data to the island nearest the read-data register of bit 7.
set carry_points {}
foreach function {carry0 carry1_top_in carry1_top_or carry2 carry3} {
  foreach entry $::sat_taps($function) {
    lappend carry_points [sat_center [sat_driver [sat_net [lindex $entry 0]]]]
  }
}
set carry_point [sat_mean $carry_points]
set clamp_island [sat_nearest_island $carry_point]
set rdata7 [sat_inst {u_regs.ack_rdata\[7\]$_DFFE_PP_}]
set read_island [sat_nearest_island [sat_center $rdata7]]
puts "sat: carries at [sat_format $carry_point], island $clamp_island at [sat_format [dict get $islands $clamp_island]]"
puts "sat: read data at [sat_format [sat_center $rdata7]], island $read_island at [sat_format [dict get $islands $read_island]]"

# The write and first-slot term goes where its two registers and the clamp island are
# nearest together, since the clamp island has no third nand2.
set write_point [sat_center [sat_driver [sat_tap write_go 1 $carry_point]]]
set first_point [sat_center [sat_driver [sat_tap first 1 $carry_point]]]
set best_cost Inf
dict for {island center} $islands {
  if {$island in [list $clamp_island $read_island]} {
    continue
  }
  set cost [expr {[sat_distance $write_point $center] + [sat_distance $first_point $center] +
                  [sat_distance $center [dict get $islands $clamp_island]]}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set write_island $island
  }
}
puts "sat: write term in island $write_island at [sat_format [dict get $islands $write_island]], [format %.0f $best_cost] um of wire"

# Record the timing of the nets that gain a load before the change
set clamp_point [dict get $islands $clamp_island]
set read_point [dict get $islands $read_island]
set write_term_point [dict get $islands $write_island]
set stored [sat_tap stored31 1 $clamp_point]
set energy [sat_tap energy31 1 $clamp_point]
set carry_in [sat_tap carry1_top_in 1 $clamp_point]
set carry_or [sat_tap carry1_top_or 1 $clamp_point]
set no_carry0 [sat_tap carry0 0 $clamp_point]
set no_carry2 [sat_tap carry2 0 $clamp_point]
set no_carry3 [sat_tap carry3 0 $clamp_point]
set write_go [sat_tap write_go 1 $write_term_point]
set first [sat_tap first 1 $write_term_point]
set start_command_n [sat_tap start_command 0 $read_point]
set start_ok [sat_tap start_ok 1 $read_point]
set reset [sat_tap reset 1 $read_point]
set pending [sat_tap pending 1 $read_point]
set select [sat_tap status_select 1 $read_point]
set rdata7_old [[$rdata7 findITerm D] getNet]
set loaded {}
foreach net [list $stored $energy $carry_in $carry_or $no_carry0 $no_carry2 $no_carry3 $write_go $first $start_command_n $start_ok $reset $pending $select $rdata7_old] {
  lappend loaded [$net getName]
}
sat_timing before $loaded
set length_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set length_before [$net getName] [expr {[$wire getLength] / double($dbu)}]
  }
}

# Open the routing session before the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Build the clamp term: a write after the first slot whose sum carries out of 16 bits in
# any hypothesis. Hypothesis 1's carry out exists only inside its top bit's logic, so it is
# rebuilt from that bit's carry in: MAJ(stored, energy, carry in) inverted.
set island $clamp_island
set gate [sat_spare $island nand2_1]
sat_connect $gate A $stored
sat_connect $gate B $carry_in
set top_both_n [sat_output $gate Y sat_carry1_top_both_n]
set gate [sat_spare $island inv_1]
sat_connect $gate A $carry_or
set top_none_n [sat_output $gate Y sat_carry1_top_any_n]
set gate [sat_spare $island mux2_1]
sat_connect $gate A0 $top_both_n
sat_connect $gate A1 $top_none_n
sat_connect $gate S $energy
set no_carry1 [sat_output $gate X sat_carry1_n]
set gate [sat_spare $island nand2_1]
sat_connect $gate A $no_carry0
sat_connect $gate B $no_carry1
set carry01 [sat_output $gate Y sat_carry01]
set gate [sat_spare $island a21oi_1]
sat_connect $gate A1 $no_carry2
sat_connect $gate A2 $no_carry3
sat_connect $gate B1 $carry01
set carry23 [sat_output $gate Y sat_carry23_only]
set gate [sat_spare $island nor2_1]
sat_connect $gate A $carry01
sat_connect $gate B $carry23
set no_carry [sat_output $gate Y sat_carry_none]

set gate [sat_spare $write_island inv_1]
sat_connect $gate A $first
set later [sat_output $gate Y sat_later_slot]
set gate [sat_spare $write_island nand2_1]
sat_connect $gate A $write_go
sat_connect $gate B $later
set write_later_n [sat_output $gate Y sat_write_later_n]

set gate [sat_spare $clamp_island nor2_1]
sat_connect $gate A $no_carry
sat_connect $gate B $write_later_n
set clamp_next [sat_output $gate Y sat_clamp_next]

# Register the clamp on its island's flop
set clamp_flop [sat_spare $clamp_island sdfrbpq_1]
if {![sat_ungated_leaf [[$clamp_flop findITerm CLK] getNet]]} {
  sat_fail "[$clamp_flop getName] is not on an ungated core_clk leaf"
}
sat_connect $clamp_flop D $clamp_next
set clamp [sat_output $clamp_flop Q u_bins.clamp]

# Carry the clamp to the read island through a buffer in each island on the way
set from $clamp_island
set net $clamp
set hop 0
while {[sat_distance [dict get $islands $from] $read_point] > $repeater_limit} {
  set best ""
  set best_distance Inf
  dict for {island center} $islands {
    if {$island eq $from || [sat_free $island buf_2] == 0 ||
        [sat_distance $center [dict get $islands $from]] > $repeater_limit ||
        [sat_distance $center $read_point] >= [sat_distance [dict get $islands $from] $read_point]} {
      continue
    }
    set distance [sat_distance $center $read_point]
    if {$distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    sat_fail "no island with a free buf_2 within $repeater_limit um of $from on the way to $read_island"
  }
  set gate [sat_spare $best buf_2]
  sat_connect $gate A $net
  set net [sat_output $gate X sat_clamp_repeated_[incr hop]]
  puts "sat: clamp repeated in island $best at [sat_format [dict get $islands $best]]"
  set from $best
}
set clamp_far $net

# Return SAT in bit 7 of a taken STATUS read; the old read data of bit 7 is 0 in that read
set island $read_island
set gate [sat_spare $island nand2_1]
sat_connect $gate A $pending
sat_connect $gate B $select
set read_n [sat_output $gate Y sat_read_n]
set gate [sat_spare $island inv_1]
sat_connect $gate A $read_n
set read [sat_output $gate Y sat_read]
set read_mux [sat_spare $island mux2_1]
sat_connect $read_mux A0 $rdata7_old
sat_connect $read_mux S $read
set rdata7_new [sat_output $read_mux X sat_rdata7]
sat_move $rdata7 D $rdata7_new

# Build the sticky bit: set by a clamp, kept unless a START is accepted, cleared by reset
set gate [sat_spare $island inv_1]
sat_connect $gate A $start_command_n
set start_command [sat_output $gate Y sat_start_command]
set gate [sat_spare $island nand2_1]
sat_connect $gate A $start_command
sat_connect $gate B $start_ok
set accept_n [sat_output $gate Y sat_accept_n]
set sticky [sat_spare $island a21oi_1]
sat_connect $sticky A2 $accept_n
sat_connect $sticky B1 $clamp_far
set hold_n [sat_output $sticky Y sat_hold_n]
set gate [sat_spare $island nor2_1]
sat_connect $gate A $reset
sat_connect $gate B $hold_n
set sat_next [sat_output $gate Y sat_next]
set sat_flop [sat_spare $island sdfrbpq_1]
if {![sat_ungated_leaf [[$sat_flop findITerm CLK] getNet]]} {
  sat_fail "[$sat_flop getName] is not on an ungated core_clk leaf"
}
sat_connect $sat_flop D $sat_next
set sat [sat_output $sat_flop Q u_regs.sat]
sat_connect $sticky A1 $sat
sat_connect $read_mux A1 $sat

# Join each flop to a 946-flop core_clk chain, after the chain flop whose link is nearest
set chain_file [open $::env(ECO_START)/scan_chains.txt]
set chain_text [read $chain_file]
close $chain_file
set chains {}
set chain_header {}
foreach line [split $chain_text "\n"] {
  if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> chain clock length]} {
    dict set chain_header $chain [list $clock $length]
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend chains $chain $flop
  }
}
set scan_enables {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
    dict set scan_enables [[$iterm getNet] getName] 1
  }
}

# Cheapest link of a chain to break for a flop: from the link's driver to the flop and on to
# the flop that the link fed
proc sat_link {flop chain} {
  set point [sat_center $flop]
  set best ""
  set best_cost Inf
  set members [dict get $::chains $chain]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set next [sat_inst [lindex $members $index]]
    set link [[$next findITerm SCD] getNet]
    set cost [expr {[sat_distance [sat_center [sat_driver $link]] $point] + [sat_distance $point [sat_center $next]]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $index $next $link $cost]
    }
  }
  return $best
}

proc sat_join {flop scan_out chain} {
  lassign [sat_link $flop $chain] index next link cost
  set point [sat_center $flop]
  sat_connect $flop SCD $link
  sat_move $next SCD $scan_out
  set enable ""
  set enable_distance Inf
  dict for {name unused} $::scan_enables {
    set net [sat_net $name]
    if {[sat_loads $net] >= 8} {
      continue
    }
    set distance [sat_distance [sat_center [sat_driver $net]] $point]
    if {$distance < $enable_distance} {
      set enable $net
      set enable_distance $distance
    }
  }
  if {$enable eq ""} {
    sat_fail "no scan enable net with room"
  }
  sat_connect $flop SCE $enable
  set members [dict get $::chains $chain]
  dict set ::chains $chain [linsert $members $index [$flop getName]]
  puts [format "sat: %s joins chain %s before %s, %.0f um of scan links, scan enable %s" [$flop getName] $chain \
    [$next getName] $cost [$enable getName]]
}

set chains_946 {}
dict for {chain header} $chain_header {
  if {[lindex $header 0] eq "core_clk" && [lindex $header 1] == 946} {
    lappend chains_946 $chain
  }
}
if {[llength $chains_946] != 2} {
  sat_fail "[llength $chains_946] core_clk chains of 946 flops, 2 expected"
}
set gate [sat_spare $clamp_island buf_1]
sat_connect $gate A $clamp
set clamp_scan [sat_output $gate X sat_clamp_scan]
lassign $chains_946 first_chain second_chain
set straight [expr {[lindex [sat_link $clamp_flop $first_chain] 3] + [lindex [sat_link $sat_flop $second_chain] 3]}]
set crossed [expr {[lindex [sat_link $clamp_flop $second_chain] 3] + [lindex [sat_link $sat_flop $first_chain] 3]}]
if {$crossed < $straight} {
  lassign [list $second_chain $first_chain] first_chain second_chain
}
sat_join $clamp_flop $clamp_scan $first_chain
sat_join $sat_flop $sat $second_chain

# Hold the used gates again, as every spare gate was held
foreach inst $used {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "sat: [llength $used] spares used: [join [lmap inst $used {$inst getName}] { }]"

# Route the changed nets anew, with the tie nets and links that lost a pin
set destroyed 0
foreach net [lsort -unique [concat $touched_nets $cut_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set routed [lsort -unique [concat $touched_nets $cut_nets]]
set tapped [lsort -unique [lmap net $touched_nets {expr {$net in $new_nets ? [continue] : $net}}]]
set cut_only [lsort -unique [lmap net $cut_nets {expr {$net in $touched_nets ? [continue] : $net}}]]
puts "sat: [llength $routed] nets to route, $destroyed of them with wires destroyed: [llength $new_nets] new,\
  [llength $tapped] existing nets with a new pin, [llength $cut_only] that only lose a pin\
  ([join [lmap net $cut_only {$net getName}] { }])"

# State the tie cells that are left with no load
foreach inst [$block getInsts] {
  if {[regexp {^spare_i[0-9]+_tie} [$inst getName]]} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [sat_loads $net] == 0} {
      puts "sat: tie cell [$inst getName] is left with no load"
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/sat_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1
check_placement

# Time the result: the whole design, the paths through the nets that gained a load, and the
# new endpoints
sat_timing after [concat $loaded [lmap net $new_nets {$net getName}]]

# Report the routed length of each new net and of each net that gained a pin
set channel [open $::report a]
foreach net [concat $new_nets $tapped] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set before [expr {[dict exists $length_before [$net getName]] ? [dict get $length_before [$net getName]] : 0.0}]
  set line [format "sat wire %-28s %8.1f um, was %8.1f um, %d loads" [$net getName] $length $before [sat_loads $net]]
  puts $line
  puts $channel $line
}
close $channel

# List the used spares with the net of each signal pin, and hold the list to the committed one
set lines {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set pins {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[regexp {^spare_i[0-9]+_(lo|hi)[0-9]+$} $name]} {
      set name tie
    }
    lappend pins "[$mterm getName]=$name"
  }
  lappend lines "[$inst getName] [join $pins { }]"
}
set listing [open $::env(RESULTS_DIR)/used_spares.txt w]
puts $listing "# Spare cells that release 1.4 uses, with the net of each signal pin"
puts $listing [join $lines "\n"]
close $listing
set committed {}
set committed_file [open $::env(SAT_SPARES)]
foreach line [split [read $committed_file] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend committed [string trim $line]
  }
}
close $committed_file
if {$committed ne $lines} {
  foreach line $lines {
    if {$line ni $committed} {
      puts "sat: built, not in $::env(SAT_SPARES): $line"
    }
  }
  foreach line $committed {
    if {$line ni $lines} {
      puts "sat: in $::env(SAT_SPARES), not built: $line"
    }
  }
  sat_fail "the used spares differ from $::env(SAT_SPARES)"
}
puts "sat: the used spares are those of $::env(SAT_SPARES)"

# Write the chain order with the two new flops
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [lindex [split $chain_text "\n"] 0]
dict for {chain members} $chains {
  puts $chain_file "chain $chain [lindex [dict get $chain_header $chain] 0] [llength $members]"
  foreach flop $members {
    puts $chain_file "  $flop"
  }
}
close $chain_file

# Save the layout as the fill stage of this revision
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "sat: written [llength $used] spares, [llength [lsort -unique $touched_nets]] nets touched, [llength [lsort -unique $cut_nets]] nets cut"
