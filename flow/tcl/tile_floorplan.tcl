source flow/tcl/read_kit.tcl
source flow/desc_tile/settings.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design desc_tile
read_sdc flow/sdc/desc_tile_func.sdc

# TILE SIZE
# The core starts from the synthesized cell area at the target utilization, on the row grid.
# The tile grows when the slot pitch would otherwise leave a channel wider than the plan allows.
set cell_area 0.0
foreach inst [get_cells *] {
  set cell_area [expr {$cell_area + [get_property [get_lib_cells -of_objects $inst] area]}]
}
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $tile_grid) * $tile_grid}]
set side [expr {$core_side + 2 * $core_margin}]
set pitch [expr {ceil(($side + $channel_min) / $slot_grid) * $slot_grid}]
if {$pitch - $side > $channel_max} {
  set side [expr {ceil(($pitch - $channel_max) / $tile_grid) * $tile_grid}]
}
puts [format "tile: cell area %.1f um2, side %.2f um, slot pitch %.2f um, channel %.2f um" $cell_area $side $pitch [expr {$pitch - $side}]]

set core_top [expr {$side - $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $side $side" -core_area "$core_margin $core_margin $core_top $core_top"
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_utilization [expr {$cell_area / pow($core_top - $core_margin, 2)}]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Every signal pin faces the channel on the east edge, one bus after another in bit order, alternately on M4 and M6.
# An M6 pin that would fall on an M6 supply strap moves to M4.
set pins {}
foreach group $pin_groups {
  set bits {}
  foreach port [get_ports -quiet $group*] {
    if {[regexp "^$group\\\[\\d+\\\]\$|^$group\$" [get_name $port]]} {
      lappend bits [get_name $port]
    }
  }
  lappend pins {*}[lsort -dictionary $bits]
}
if {[llength $pins] != [llength [get_ports *]]} {
  error "pins: [expr {[llength [get_ports *]] - [llength $pins]}] ports are in no pin group"
}

set pin_step [expr {($side - 2 * $pin_corner) / [llength $pins]}]
set strap_band [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set strap_start [expr {$core_margin + $m6_strap_offset - $m6_strap_width / 2}]
set index 0
foreach pin $pins {
  set y [expr {$pin_corner + ($index + 0.5) * $pin_step}]
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set into_strap [expr {fmod($y - $strap_start + 0.1, $strap_pitch) < $strap_band + 0.2}]
  if {$layer eq "M6" && $into_strap} {
    set layer M4
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  place_pin -pin_name $pin -layer $layer -location "$side $y" -pin_size "$pin_length $width" -force_to_die_boundary
  incr index
}

# SCAN FLOPS
source flow/tcl/scan_swap.tcl

write_db $build/2_1_floorplan.odb
