source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# BROADCAST, LOAD AND RESULT PINS
set edge_inputs [get_ports {bc_* ld_* res_sel rst_n}]
set_input_delay {*}$outside -max 2000 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max 2000 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]
