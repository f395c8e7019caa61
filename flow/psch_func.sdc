# Pinyon-PSCH functional mode

# ctrl_clk is core_clk divided by two outside the block, with rising edges together at the pins,
# so the two are timed against each other as one synchronous pair.
# The period is 8.51 ns (117.5 MHz), or PSCH_CORE_PERIOD from the environment for a speed grade
# (7.40 ns for 135 MHz); ctrl_clk is always core_clk divided by two.
if {[info exists ::env(PSCH_CORE_PERIOD)]} {
    set core_period $::env(PSCH_CORE_PERIOD)
} else {
    set core_period 8.51
}
set ctrl_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

# set uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Widen the uncertainty between the two clocks by the chip-level skew budget of 0.15 ns
# between their pins, so that every path across the clocks carries it both ways.
set_clock_uncertainty -setup 0.40 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 0.40 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Hold scan_en low, so that the flip-flops take their functional data and the clock gates follow
# their enables. A flow that sets ::psch_flow leaves scan_en free, so that repair also sees the scan paths.
if {![info exists ::psch_flow]} {
    set_case_analysis 0 [get_ports scan_en]
}

# set derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# set drivers, loads and fanout
# A timing view for the top leaves the driving cell out, since the view would count it into every arc.
if {![info exists ::psch_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# reference ports to the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# core_clk: samples
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 3.4 $samples
set_input_delay {*}$core_outside -min 0.1 $samples

# core_clk: through bus
set_input_delay {*}$core_outside -max 3.8 [get_ports {thru_in[*]}]
set_input_delay {*}$core_outside -min 0.1 [get_ports {thru_in[*]}]
set_output_delay {*}$core_outside -max 3.8 [get_ports {thru_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {thru_out[*]}]

# core_clk: peak reports
set reports [get_ports {pk_valid pk_data[*]}]
set_input_delay {*}$core_outside -max 4.3 [get_ports pk_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports pk_ready]
set_output_delay {*}$core_outside -max 4.3 $reports
set_output_delay {*}$core_outside -min 0.0 $reports

# ctrl_clk: AXI4-Lite slave
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max 7.7 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0.1 $axi_inputs
set_output_delay {*}$ctrl_outside -max 7.7 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs

# ctrl_clk: interrupt
set_output_delay {*}$ctrl_outside -max 7.7 [get_ports irq]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports irq]

# resets at half of their clock
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min [expr {0.01 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside -max [expr {0.5 * $ctrl_period}] [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min [expr {0.01 * $ctrl_period}] [get_ports ctrl_rst_n]

# Time the scan ports on core_clk, the faster clock. Chain 7 holds the ctrl_clk flops, so its
# scan_in[7] and scan_out[7] are timed as crossings of one core_clk period, which is the stricter budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min [expr {0.01 * $core_period}] $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
