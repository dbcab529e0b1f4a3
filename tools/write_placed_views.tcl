source flow/tcl/read_kit.tcl
set build $::env(BUILD_DIR)

read_db $build/3_2_detail_place.odb
source $platform/setRC.tcl

# NETLIST
write_verilog $build/3_2_detail_place.v

# PARASITICS
# Placement estimates stand in for extraction until the levels are routed, and ASAP7 has one RC set for every corner.
estimate_parasitics -placement -spef_file $build/3_2_detail_place.spef
