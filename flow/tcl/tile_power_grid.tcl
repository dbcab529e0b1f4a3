source flow/tcl/read_kit.tcl
source flow/desc_tile/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The M6 straps are the tile's supply pins, where the top's M7 straps land.
define_pdn_grid -name tile -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_2_power_grid.odb
