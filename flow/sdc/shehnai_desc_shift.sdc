source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# Shift mode: scan enable high at every scan flop. The constant goes on the flops' SE pins, not on
# the port, because a clock gate whose SE pin is held at 1 passes no clock edge in OpenSTA and would
# leave every register behind it unclocked. The gates' SE pins stay free and their checks timed.
# The synthesized netlist has no scan flops yet.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SCAN PINS
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 2000 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 2000 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$port -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[8]}]

# CORE INTERFACES
set core_inputs [get_ports {nbr_valid nbr_data* desc_ready grad_valid grad_data* force_ready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {nbr_ready desc_valid desc_data* grad_ready force_valid force_data*}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port -max 2000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata*}]

# CLOCK CROSSINGS
# Both scan clocks run at 10 ns but stay unrelated, as in functional mode: the synchronized and qualified crossings get a wire delay bound only.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same crossings from clk into reg_clk.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# Both resets assert at any time and enter only reset synchronizers, so they get a delay bound instead of a budget.
# Their input delays name the clock without a reference register. Once the tree is built a reference pin would add
# the tree's insertion to the launch, which -ignore_clock_latency does not take off again.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
