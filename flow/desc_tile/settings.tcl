# FLOORPLAN
set utilization 0.60
set tile_grid 0.27                   ;# one row, five sites
set core_margin 1.08                  ;# four rows, twenty sites
set slot_grid 8.64                   ;# rows and M2, M4, M6 pitches in common
set channel_min 6.0
set channel_max 12.0
set pin_edge east
set pin_layers {M4 M6}
set pin_corner 1.0
set pin_length 0.3
set pin_groups {bc_weight bc_bias bc_sched bc_stall res_sel ld_valid ld_kind ld_beat ld_data res_valid res_data clk rst_n scan_en test_mode scan_in scan_out}
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_offset 0.300
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_offset 0.513
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set supply_pin_layer M6

# SCAN
set scan_chains {clk 4}              ;# clock port, chains
set scan_row_height 2.16
set asynchronous_inputs {}

# PLACEMENT
set timing_driven_placement 1
set place_density 0.70
set clock_period 888

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set hold_margin 5                    ;# ps, hold inside a block reads a few ps worse in flat timing

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4
set routing_adjustment 0.25          ;# share of each layer's tracks held back in global routing
set detail_route_iterations 64
set route_setup_margin 5             ;# ps, for the last repair on extracted parasitics

# FINISHING
# Every flavour's fillers, since a gap beside a cell takes a filler of the same implant.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
