set corners {SS FF}
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/4_cts.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
# The router takes its clock nets from the constraints. Read here with ideal clocks, the SDC names no
# reference register; it is read again once the route's wires are estimated (below).
read_sdc flow/sdc/${level}_func.sdc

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

# CONSTRAINTS ON THE ROUTE
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is
# read (at_mean_arrival): read, as sign-off reads it, on the route's estimated wires, which are estimated
# again after it, since a port load set after them is not seen until then (flow/tcl/clock_tree.tcl).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# Not on a route that still overflows: the incremental route after the repair then rips up the
# overflow again with no bound on its rounds (it had not ended after 30 minutes on the top), and the
# parasitics of detours that detailed routing will change are no guide for repair. A trial on top-16
# that repaired here anyway, with the incremental route bounded to this stage's 10 rounds and started
# ahead of the repair, had not finished ten setup repair moves after 28 minutes (657 congested places),
# and was stopped.
if {$overflow} {
  puts "global route: no repair on global-route parasitics, since the route overflows"
} else {
  estimate_parasitics -global_routing
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  repair_timing -setup -verbose
  unset_case_analysis $test_controls
  source flow/tcl/hold_repair.tcl
  repair_hold_modes $hold_margin [expr {[info exists hold_delay_cells] ? $hold_delay_cells : {}}]

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
  check_placement -verbose
  global_connect
}

write_db $build/5_1_global_route.odb

set stage global_route
estimate_parasitics -global_routing
source flow/tcl/report_timing.tcl
