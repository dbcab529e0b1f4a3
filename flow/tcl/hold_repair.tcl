# HOLD REPAIR
# repair_hold_modes runs repair_timing -hold on the loaded database. With the level's settings'
# hold_repair_by_mode, it runs once with the test controls held at 0 and once held at 1, as sign-off's
# func and shift modes hold them: with scan_en free, the path from the scan_en port into the scan
# enables of registers clocked late (the scan link registers, fed from a tile clock pin) missed hold by
# 153 ps after the tree on top-15, a miss that neither mode has, and the repair stopped on it after 58
# buffers. Otherwise it runs once with the controls free, so that shift paths get repair too.
# Where the settings give macro_hold_derate, that early cell derate replaces the SDC's on the hardened
# blocks for the repair, and the SDC's (sdc_early_derate) is put back afterwards: a block's timing view
# holds one clock-to-output table, from its late path, and its clock pin as a lumped load, so its early
# outputs read too late in the view (flow/shehnai_desc/settings.tcl).
# The delay cells given (the settings' hold_delay_cells at the tree stage: the kit's delay cells, which
# the platform's *xp* pattern bars) are free for the repair only, and barred again afterwards.

proc hardened_blocks {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [get_cells [$inst getName]]
    }
  }
  return $blocks
}

proc repair_hold_modes {margin {delay_cell_names {}}} {
  set blocks {}
  if {[info exists ::macro_hold_derate]} {
    set blocks [hardened_blocks]
    if {[llength $blocks]} {
      set_timing_derate -early -cell_delay $::macro_hold_derate $blocks
      puts "hold repair: early cell derate $::macro_hold_derate on [llength $blocks] blocks"
    }
  }
  if {[llength $delay_cell_names]} {
    set delay_cells [get_lib_cells $delay_cell_names]
    unset_dont_use $delay_cells
    puts "hold repair: [llength $delay_cells] delay cells free"
  }
  set test_controls [get_ports {scan_en test_mode}]
  if {[info exists ::hold_repair_by_mode] && $::hold_repair_by_mode} {
    foreach value {0 1} {
      set_case_analysis $value $test_controls
      puts "hold repair: test controls at $value"
      repair_timing -hold -hold_margin $margin -verbose
      unset_case_analysis $test_controls
    }
  } else {
    repair_timing -hold -hold_margin $margin -verbose
  }
  if {[llength $blocks]} {
    set_timing_derate -early -cell_delay $::sdc_early_derate $blocks
  }
  if {[llength $delay_cell_names]} {
    set_dont_use $delay_cells
  }
}
