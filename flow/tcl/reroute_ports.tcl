# ROUTE UNREACHED PORTS AGAIN
# A repair of a routed database whose route left ports unreached (flow/tcl/port_check.tcl): their
# nets lose their wires and the detailed router runs its first two rounds on the database. top-14g is
# top-14f's ECO database after this script (ROUTE_FROM and ROUTE_TO name the databases in BUILD_DIR).
# The route stages now do the same themselves (flow/tcl/detail_route.tcl).
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(ROUTE_FROM).odb
source flow/tcl/port_check.tcl
set open [open_ports]
puts "reroute ports: before, open ports {$open}"
foreach name $open {
  odb::dbWire_destroy [[[[ord::get_db_block] findBTerm $name] getNet] getWire]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $build/reports/$::env(ROUTE_TO)_drc.rpt -droute_end_iter 1 -verbose 1
set open [open_ports]
puts "reroute ports: after, open ports {$open}"
if {[llength $open]} {
  error "reroute ports: [llength $open] ports still open: [join $open {, }]"
}
write_db $build/$::env(ROUTE_TO).odb
