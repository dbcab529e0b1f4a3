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

# HOLD ENDPOINTS LEFT
# repair_timing -hold leaves some endpoints that it will not delay (RSZ-0064). In top-18's ECO round
# those were the force queue's head registers, whose data pins take force_ready (hold -47.0 ps, and
# -32.7 ps at FF in its final database) while their setup slack at SS was +73.9 ps (from the queue's
# fill count; force_ready's own setup paths to the queue pointers miss, so delay ahead of its fanout
# is no choice). mend_hold_endpoints gives each register data pin whose hold slack lies below target
# (ps), with the test controls at 0, delay cells of its own one at a time beside the register, until it
# reaches target: of the masters in cells, the first whose setup cost leaves the pin's setup slack at
# setup_margin (ps) or above, and at most max_cells each. A delay cell costs setup at SS two to three
# times what it gains hold at FF (on top-18's final database one HB1xp67 alone left 50 of 117 such pins
# short), so a smaller cell after it serves the last picoseconds.
# The cells and nets are made in odb; their nets carry no parasitics until they are routed.
proc mend_hold_endpoints {cells target setup_margin max_cells} {
  set block [ord::get_db_block]
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "hold mend: no cell $cell"
    }
    lappend masters $master
  }
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set endpoints {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  set added 0
  set mended 0
  set left {}
  set used [dict create]
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins $name]
    set count 0
    while {$count < $max_cells && [get_property $pin slack_min] < $target} {
      set placed 0
      foreach master $masters {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set index $added
        while {[$block findInst hold_mend_$index] ne "NULL" || [$block findNet hold_mend_${index}_net] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $master hold_mend_$index]
        set new [odb::dbNet_create $block hold_mend_${index}_net]
        $iterm disconnect
        $iterm connect $new
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new
        set box [[$iterm getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        if {[get_property $pin slack_max] >= $setup_margin} {
          dict incr used [$master getName]
          set placed 1
          break
        }
        # Too slow for the setup slack left: out again, and the next master is tried.
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new
        $iterm connect $net
      }
      if {!$placed} {
        break
      }
      incr added
      incr count
    }
    if {$count} {
      incr mended
    }
    set hold [get_property $pin slack_min]
    if {$hold < $target} {
      lappend left [format "%s %.1f ps (setup %.1f ps)" $name $hold [get_property $pin slack_max]]
    }
  }
  unset_case_analysis $test_controls
  puts "hold mend: [llength [lsort -unique $endpoints]] endpoints below $target ps, $mended given $added cells ($used)"
  foreach line [lrange $left 0 9] {
    puts "hold mend: left $line"
  }
  puts "hold mend: [llength $left] endpoints left below $target ps"
}
