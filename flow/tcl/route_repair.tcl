set corners {SS FF}
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/5_2_detail_route.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Routed wires lost about 12 ps against the global-route estimate on the tile, so the last repair
# works on the extraction. Nets that repair changes are estimated from placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route_repair.spef
foreach scene_corner $corners {
  read_spef -corner $scene_corner $build/5_3_route_repair.spef
}

# REPAIR
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $route_setup_margin -verbose
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The few rerouted nets may meet local congestion against the routed wires, which the detailed router clears.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_route_repair.rpt
puts "route repair: [dict size $touched] nets routed again"

set drc_report $build/reports/route_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
global_connect

write_db $build/5_3_route_repair.odb

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  file rename -force $build/5_3_route_repair.odb $build/5_3_route_repair_violations.odb
  error "route repair: $violations violations left, see $drc_report"
}
