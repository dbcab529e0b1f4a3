set corners {SS FF}
source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/5_6_eco.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# EXTRACTION
# The platform's rules hold one process corner, so every corner's SPEF carries the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
  write_spef $build/6_final_$spef_corner.spef
}

# SIGN-OFF CORNERS
# The parasitics come first, then the SDC, then the parasitics again, as sign-off reads them: the SDC
# picks the register nearest the mean clock arrival for the port budgets as it is read (at_mean_arrival),
# and a port load set after the parasitics is not seen until they are read again (flow/tcl/clock_tree.tcl).
foreach scene_corner $corners {
  read_spef -corner $scene_corner $build/6_final_$scene_corner.spef
}
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
foreach scene_corner $corners {
  read_spef -corner $scene_corner $build/6_final_$scene_corner.spef
}

set stage final
source flow/tcl/report_timing.tcl
