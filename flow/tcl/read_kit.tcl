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
source $platform/liberty_suppressions.tcl
set libraries $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the thin xp and x1p cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# HARDENED TILE
if {[info exists ::env(TILE_VIEWS)]} {
  read_lef $::env(TILE_VIEWS)/desc_tile.lef
  read_liberty $::env(TILE_VIEWS)/desc_tile_$corner.lib
}
