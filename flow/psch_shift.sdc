# Pinyon-PSCH scan shift mode

# create clocks
set shift_period 20.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ctrl_clk -period $shift_period [get_ports ctrl_clk]

# set uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Widen the uncertainty between the two clocks by the chip-level skew budget of 0.15 ns
# between their pins, which the tester's clocks see as well.
set_clock_uncertainty -setup 0.40 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 0.40 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Leave scan_en free and time it as a core_clk input with the shift budget, like the scan data:
# its tree to every flop's scan enable and every clock gate's test enable is then timed at the
# shift period, and with it the change from shift to capture and back. The flip-flops' functional
# paths are timed at the shift period too, since either value of scan_en can stand.

# Leave the resets free and timed, with no case analysis: they act synchronously behind their pin
# registers, and while shifting every flip-flop loads its scan input, which no reset reaches.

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
set port_max [expr {0.4 * $shift_period}]
set input_min [expr {0.005 * $shift_period}]

# core_clk: samples, through bus, peak reports, reset, scan enable and chains 0 to 6
set core_inputs [get_ports {smp_valid smp_i[*] smp_q[*] thru_in[*] pk_ready core_rst_n scan_en scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {thru_out[*] pk_valid pk_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $port_max $core_inputs
set_input_delay {*}$core_outside -min $input_min $core_inputs
set_output_delay {*}$core_outside -max $port_max $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ctrl_clk: AXI4-Lite slave, interrupt, reset and chain 7, which holds the ctrl_clk flops
set ctrl_inputs [get_ports {s_axil_* ctrl_rst_n scan_in[7]} -filter "direction == input"]
set ctrl_outputs [get_ports {s_axil_* irq scan_out[7]} -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max $port_max $ctrl_inputs
set_input_delay {*}$ctrl_outside -min $input_min $ctrl_inputs
set_output_delay {*}$ctrl_outside -max $port_max $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $ctrl_outputs
