source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

set source [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_global_route"}]
set target [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_2_detail_route"}]
read_db $build/$source.odb

# DETAILED ROUTE
file mkdir $build/reports
set drc_report $build/reports/${target}_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# A level may bound this stage's rounds in a file of its own (ROUTE_ITERATIONS_FILE), read in place
# of its settings' detail_route_iterations.
set iterations $detail_route_iterations
if {[info exists ::env(ROUTE_ITERATIONS_FILE)]} {
  set handle [open $::env(ROUTE_ITERATIONS_FILE)]
  set found [regexp -line {^(\d+)} [read $handle] -> iterations]
  close $handle
  if {!$found} {
    error "detailed route: no round count in $::env(ROUTE_ITERATIONS_FILE)"
  }
}
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

# PORT CONNECTIONS
# A port whose pin the route does not reach has its net's wire removed and routed once more; one still
# open fails the stage, with no database kept (flow/tcl/port_check.tcl).
source flow/tcl/port_check.tcl
set open [open_ports]
if {[llength $open]} {
  puts "detailed route: [llength $open] ports not reached by their wires ([join $open {, }]); routing them again"
  foreach name $open {
    odb::dbWire_destroy [[[[ord::get_db_block] findBTerm $name] getNet] getWire]
  }
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  set open [open_ports]
  if {[llength $open]} {
    error "detailed route: [llength $open] ports not reached by their wires: [join $open {, }]"
  }
}
puts "detailed route: every port's pin reached by its wire"

write_db $build/$target.odb

# A database with router violations is kept for inspection but fails the stage.
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  file rename -force $build/$target.odb $build/${target}_violations.odb
  error "detailed route: $violations violations left, see $drc_report"
}
puts "detailed route: no violations"
