source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that repair buffers their nets and shift paths get hold repair.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
  # Functional mode: scan shift and the test bypasses stay off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, since write_timing_model would add the clock driver to every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# NEIGHBOR FEED
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {nbr_valid nbr_data*}]
set_input_delay {*}$core -min 0 [get_ports {nbr_valid nbr_data*}]
set_output_delay {*}$core -max 400 [get_ports nbr_ready]
set_output_delay {*}$core -min 0 [get_ports nbr_ready]

# DESCRIPTOR AND GRADIENT
set_output_delay {*}$core -max 311 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -max 311 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$core -max 311 [get_ports {grad_valid grad_data*}]
set_input_delay {*}$core -min 0 [get_ports {grad_valid grad_data*}]
set_output_delay {*}$core -max 311 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]

# PAIR FORCE
set_output_delay {*}$core -max 444 [get_ports {force_valid force_data*}]
set_output_delay {*}$core -min 0 [get_ports {force_valid force_data*}]
set_input_delay {*}$core -max 444 [get_ports force_ready]
set_input_delay {*}$core -min 0 [get_ports force_ready]

# REGISTER PORT
set port [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port -max 2000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PINS
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 444 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 444 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$port -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[8]}]
if {[info exists ::env(TEST_CONTROLS_FREE)]} {
  set_input_delay {*}$core -max 444 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}

# CLOCK CROSSINGS
# Request and acknowledge pass through two-flop synchronizers, each reset through a two-flop synchronizer in each clock, and the captured address, write data and read hold register are qualified by the request and acknowledge, so each crossing needs only a bound on its wire delay, not a phase relation.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same crossings in the other direction: the acknowledge, the read hold register and rst_n into reg_clk.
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
