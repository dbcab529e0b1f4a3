source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/2_2_power_grid.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CONSTRAINTS
# A constraint that names nothing stops the flow here, since it would silently leave paths unchecked.
sta::redirect_string_begin
read_sdc flow/sdc/${level}_func.sdc
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*not found} $sdc_messages unmatched]} {
  error "constraints: $unmatched"
}

# PLACEMENT FOR STITCHING
# A first placement without timing gives the locations that the chains are ordered by.
global_placement -density $place_density -pad_left 1 -pad_right 1

# HELD CELLS
# Standard cells that the floorplan held in place are released, so that repair can resize them
# and detailed placement can legalize the buffers around them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
source flow/tcl/scan_stitch.tcl

# PORT BUFFERS
# Each port buffer is moved onto its pin, so that the long wire lies inside the die, where
# repair adds repeaters. Left where buffer_ports put it, the nbr_ready buffer drove the whole
# way to its pin alone (290 ps).
buffer_ports
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}

# TIMING-DRIVEN GLOBAL PLACEMENT
# The placer's own design repair is kept, so it also buffers scan_en, resets and the broadcast nets.
# At the top that repair stops on the long port nets (RSZ-2008), so there the first placement stands and repair follows it.
# The wire length limit splits the broadcast nets, which cross the die to sixteen tiles and otherwise get no repeaters.
if {$timing_driven_placement} {
  global_placement -timing_driven -keep_resize_below_overflow 1.0 -density $place_density -pad_left 1 -pad_right 1
} else {
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length

  # Setup repair is judged on the functional paths, as sign-off's func mode sees them, so the
  # test controls are held at 0 for it and set free again for the later stages. Repair aims
  # past zero slack, because the clock tree and routing still take slack that placement
  # parasitics do not show.
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  repair_timing -setup -setup_margin $setup_repair_margin
  unset_case_analysis $test_controls
}
global_connect

# CHECKS
# Unconstrained endpoints, unconnected supplies and illegal macros stop the flow before detailed placement.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
if {[regexp {There (is|are) \d+ unconstrained endpoints?} $setup_messages unconstrained]} {
  error "constraints: $unconstrained"
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
if {[llength $unconnected]} {
  error "supplies: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

source flow/tcl/check_macros.tcl

write_db $build/3_1_global_place.odb
