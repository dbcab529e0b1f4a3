set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner SS
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# LIBERTY
# A stage that sets corners (slow first) loads each of them as a corner of its own; other stages load one.
source $platform/liberty_suppressions.tcl
set libraries $platform/lib/NLDM
if {[info exists corners]} {
  define_corners {*}$corners
  set liberty_corners $corners
} else {
  set liberty_corners [list $corner]
}
foreach liberty_corner $liberty_corners {
  set corner_option [expr {[info exists corners] ? [list -corner $liberty_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_option $libraries/asap7sc7p5t_AO_${vt}_${liberty_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $libraries/asap7sc7p5t_INVBUF_${vt}_${liberty_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $libraries/asap7sc7p5t_OA_${vt}_${liberty_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $libraries/asap7sc7p5t_SIMPLE_${vt}_${liberty_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $libraries/asap7sc7p5t_SEQ_${vt}_${liberty_corner}_nldm_220123.lib
  }
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the thin xp and x1p cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# HARDENED TILE
if {[info exists ::env(TILE_VIEWS)]} {
  read_lef $::env(TILE_VIEWS)/desc_tile.lef
  foreach liberty_corner $liberty_corners {
    set corner_option [expr {[info exists corners] ? [list -corner $liberty_corner] : {}}]
    read_liberty {*}$corner_option $::env(TILE_VIEWS)/desc_tile_$liberty_corner.lib
  }
}
