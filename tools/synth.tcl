# Pinyon-PSCH synthesis

# take the output folder, the constraints and the kind of run, then the RTL words after --
set split [lsearch -exact $argv --]
set words [lrange $argv 0 [expr {$split - 1}]]
set rtl_words [lrange $argv [expr {$split + 1}] end]
lassign $words out_dir sdc_file by_unit
file mkdir $out_dir
puts "synth: $by_unit run of [llength $rtl_words] RTL words into $out_dir"

# read libraries, slow corner, macros last
#
# A derivative names its own macros (PSCH_SYNTH_MACROS) and the standard-cell Liberty that its
# layout and sign-off time with (PSCH_SYNTH_CELL_LIB); the releases keep the kit's defaults.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists env(PSCH_SYNTH_MACROS)] && $env(PSCH_SYNTH_MACROS) ne ""} {
    set macros $env(PSCH_SYNTH_MACROS)
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists env(PSCH_SYNTH_CELL_LIB)] && $env(PSCH_SYNTH_CELL_LIB) ne ""} {
    set cell_lib $env(PSCH_SYNTH_CELL_LIB)
}
puts "synth: cells from $cell_lib, macros $macros"
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar every flip-flop but sg13g2_dfrbpq_1, which has the scan twin sg13g2_sdfrbpq_1 that the
# scan swap puts in its place. Scan cells, latches, tri-states and delay cells belong to later steps.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Free the scan clock gate, which the library bars, since the RTL instantiates it.
unset_dont_use sg13g2_slgcp_1

# set rules before linking
set_thread_count 8
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ctrl_rst_n}

# For the count by unit, keep every module but optimise across the borders, so that each cell
# of the flat netlist is named by its module path and the logic matches the flat run.
if {$by_unit eq "units"} {
    set_keep_hierarchy -all -across
    set_flatten_separator /
}

# read design and constraints
set read_words {}
foreach word $rtl_words {
    switch -glob -- $word {
        -I* { lappend read_words -include [string range $word 2 end] }
        -D* { lappend read_words -define [string range $word 2 end] }
        default { lappend read_words $word }
    }
}
read_rtl -top psch {*}$read_words
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, also one whose enable synthesis can prove always on.
# Registers, named with a tag such as $_DFF_P_, are passed over: their ref_name is not a cell yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# synthesize
if {$by_unit eq "units"} {
    synthesize
} else {
    synthesize -stages $out_dir/stages
}
report_results

# write netlist and reports
if {$by_unit eq "units"} {
    write_netlist -flat -paths $out_dir/psch_units.v
} else {
    write_netlist $out_dir/psch.v
    write_register_record $out_dir/registers.tsv
    report_cell_usage > $out_dir/cell_usage.txt
    report_estimate > $out_dir/estimate.txt
    report_memories > $out_dir/memories.txt
    report_self_check > $out_dir/self_check.txt
}
