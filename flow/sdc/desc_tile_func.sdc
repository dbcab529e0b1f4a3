source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# BROADCAST, LOAD AND RESULT PINS
set outside [at_mean_arrival clk]
set edge_inputs [get_ports {bc_* ld_* res_sel rst_n}]
set_input_delay {*}$outside -max 444 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max 444 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# SCAN PINS
set_input_delay {*}$outside -max 444 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists ::env(TEST_CONTROLS_FREE)]} {
  set_input_delay {*}$outside -max 444 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
