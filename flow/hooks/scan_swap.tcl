# Scan flop swap
#
# Every sg13g2_dfrbpq_* becomes an sg13g2_sdfrbpq_1 here (a flop with Q_N an
# sg13g2_sdfrbp_1), before the grid is built, because scan_replace crashes on
# this kit once the grid exists. SCE goes to scan_en and SCD to the flop's own
# D net, so that the netlist keeps its function whatever scan_en does until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set scan_masters {}
foreach {pattern name} {sg13g2_dfrbpq_* sg13g2_sdfrbpq_1 sg13g2_dfrbp_* sg13g2_sdfrbp_1} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "no $name in the libraries"
  }
  lappend scan_masters $pattern $master
}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 912 "the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

# Swap the flops
#
# swapMaster refuses masters with more pins, so each flop is made anew under
# its own name with its old connections.
set swapped 0
foreach inst [$block getInsts] {
  set scan_master NULL
  foreach {pattern master} $scan_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set scan_master $master
      break
    }
  }
  if {$scan_master eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $connections D]} {
    utl::error FLW 913 "$name has no D net"
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCD] connect [dict get $connections D]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match sg13g2_df* [$master getName]]} {
    utl::error FLW 914 "[$inst getName] is still a [$master getName]"
  }
}
