set corners {SS FF}
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_cts.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
file mkdir $build/reports
set congestion_report $build/reports/congestion.rpt
file delete $congestion_report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
# A level's settings may bound the rip-up rounds (global_route_rounds); the router's default is 50.
set rounds {}
if {[info exists global_route_rounds]} {
  set rounds [list -congestion_iterations $global_route_rounds]
}
global_route -congestion_report_file $congestion_report -allow_congestion -verbose {*}$rounds
source flow/tcl/channel_report.tcl

# A route that still overflows is kept for inspection but fails the stage, unless the level's
# settings let an overflowing route go on (route_overflow_allowed), which leaves its count here.
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$overflow} {
  write_db $build/5_1_global_route_overflow.odb
  if {![info exists route_overflow_allowed] || !$route_overflow_allowed} {
    error "global route: $overflow congested places, see $congestion_report"
  }
  puts "global route: $overflow congested places left, see $congestion_report; route_overflow_allowed lets the stage go on"
}

# REPAIR ON ROUTED PARASITICS
# On a route that still overflows only where the level's settings ask for it (route_repair_on_overflow),
# with the incremental route's rip-up rounds bounded as this stage's own are: unbounded, it had not
# ended after 30 minutes on the top. The top's clock arrivals move most between the tree and this
# stage (top-15: weight store registers 110 ps later at FF, its clock nets detoured), so hold repaired
# only after the tree, and then in the routed database's ECO, crowded 5,950 buffers into the routed
# crossings (top-14f).
set repair [expr {!$overflow || ([info exists route_repair_on_overflow] && $route_repair_on_overflow)}]
if {!$repair} {
  puts "global route: no repair on global-route parasitics, since the route overflows"
} else {
  set repair_rounds [expr {[info exists global_route_rounds] ? $global_route_rounds : 50}]
  estimate_parasitics -global_routing
  global_route -start_incremental -congestion_iterations $repair_rounds
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  repair_timing -setup -verbose
  unset_case_analysis $test_controls
  source flow/tcl/hold_repair.tcl
  repair_hold_modes $hold_margin
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations $repair_rounds \
    -congestion_report_file $build/reports/congestion_repair.rpt
  check_placement -verbose
  global_connect
  if {[file exists $build/reports/congestion_repair.rpt]} {
    set report [open $build/reports/congestion_repair.rpt]
    set left [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "global route: $left congested places after the repair"
  }
}

write_db $build/5_1_global_route.odb

set stage global_route
estimate_parasitics -global_routing
source flow/tcl/report_timing.tcl
