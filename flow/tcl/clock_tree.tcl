set corners {SS FF}
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/3_2_detail_place.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
read_sdc flow/sdc/${level}_func.sdc

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run, not at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
# CLOCK SUB-TREES
# The registers of each unit that the level's settings name in clock_subtree_units are hung on a buffer
# at their centroid before the tree is built, so that the tree builder gives them a tree of their own
# below that buffer instead of sharing them out over branches that part at the tree's first level.
if {[info exists clock_subtree_units]} {
  source flow/tcl/port_balance.tcl
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set root_master [[ord::get_db] findMaster $clock_root_buffer]
  foreach unit $clock_subtree_units {
    set iterms {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[string match "${unit}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend iterms $iterm
      }
    }
    if {![llength $iterms]} {
      error "clock sub-tree: no register of $unit on the clk net"
    }
    hang_clock_iterms "clksub_[string map {. _} $unit]" $root_master $clock_net $iterms
    puts "clock sub-tree: [llength $iterms] registers of $unit on clksub_[string map {. _} $unit]"
  }
}
set tree_options {}
if {[info exists macro_cluster_size]} {
  lappend tree_options -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets {*}$tree_options

# CONSTRAINTS ON THE TREE
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read once the tree is built (at_mean_arrival). It is read, as sign-off reads it, after the wires
# are estimated, and the wires are estimated again after it, since a port load set after them is not
# seen until then. Read before them, the SDC picked its register on bare clock nets: on top-27's global
# route database the force queue's head register, 948 ps late at SS against the mean's 874 ps, which put
# nbr_data's setup at -129 ps where the register nearest the mean puts it at -55 ps.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/tcl/clock_balance.tcl
}
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
repair_timing -setup -verbose
unset_case_analysis $test_controls

# HOLD REPAIR
# In both test control states, or with them free, as the level's settings ask (flow/tcl/hold_repair.tcl).
source flow/tcl/hold_repair.tcl
repair_hold_modes $hold_margin [expr {[info exists hold_delay_cells] ? $hold_delay_cells : {}}]

detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

set stage cts
estimate_parasitics -placement
source flow/tcl/report_timing.tcl
