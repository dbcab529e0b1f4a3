source flow/tcl/read_kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/3_1_global_place.odb
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
read_sdc flow/sdc/${level}_func.sdc

# DETAILED PLACEMENT
# Wider than the default window (500 sites, 100 rows): a max-length buffer that global placement's
# repair left 26 um inside a tile found no site within it (DPL-0036 on wire2828, top-14d).
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_2_detail_place.odb

source flow/tcl/report_place.tcl
