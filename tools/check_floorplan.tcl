set level $::env(LEVEL)
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source flow/$level/settings.tcl
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# TARGETS OF THE SPECIFICATION
if {$level eq "desc_tile"} {
  set target_utilization 0.60
  set target_pin_layers {M4 M6}
  set target_top_layer M6
  set target_supply_layer M6
  set target_chains {clk 4}
} else {
  set target_top_layer M7
  set target_supply_layer M9
  set target_chains {clk 8 reg_clk 1}
  set target_channel 12.0
  set target_slots {
    0 {0 0 R0} 1 {1 0 MY} 2 {2 0 R0} 3 {3 0 MY} 4 {4 0 R0} 5 {5 0 MY}
    6 {0 1 R0} 7 {1 1 MY} 8 {4 1 R0} 9 {5 1 MY}
    10 {0 2 R0} 11 {1 2 MY} 12 {2 2 MY}
    13 {0 3 R0} 14 {1 3 MY} 15 {2 3 MY}
  }
}

# ROUTING LAYERS
result routing_layers [expr {$max_routing_layer eq $target_top_layer}] "flow routes up to $max_routing_layer, target $target_top_layer"
result supply_layer [expr {$supply_pin_layer eq $target_supply_layer}] "supply pins on $supply_pin_layer, target $target_supply_layer"
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[$tech findLayer $target_supply_layer] getRoutingLevel] : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result pin_layers_below_top [expr {![llength $high]}] "[llength $high] pins above their top layer [lrange $high 0 2]"

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

if {$level eq "desc_tile"} {
  # UTILIZATION
  result utilization_setting [expr {abs($utilization - $target_utilization) < 1e-6}] "floorplan at $utilization, target $target_utilization"
  set property [odb::dbDoubleProperty_find $block synthesized_utilization]
  if {$property eq "NULL"} {
    result utilization 0 "the database records no synthesized utilization"
  } else {
    set value [$property getValue]
    result utilization [expr {$value <= $target_utilization && $value > $target_utilization - 0.05}] [format "synthesized cells fill %.3f of the core" $value]
  }

  # GRID
  set core [$block getCoreArea]
  result square [expr {[$die dx] == [$die dy]}] "die $width x $height um"
  result side_on_grid [expr {[on_grid $width 0.27] && [on_grid $width 0.054]}] "side $width um on the row and site grid"
  result core_on_rows [expr {[on_grid [um [$core xMin]] 0.054] && [on_grid [um [$core yMin]] 0.27]}] "core origin [um [$core xMin]], [um [$core yMin]] um"

  # KEEP-OUTS
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  result core_keepout [expr {$outside == 0}] "$outside cells outside the core"

  # PIN SIDES AND ORDER
  result pin_layer_setting [expr {$pin_layers eq $target_pin_layers}] "pins on $pin_layers, target $target_pin_layers"
  set wrong {}
  set layers_used {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set layers_used $layer 1
    if {[$box xMax] != [$die xMax] || $layer ni $target_pin_layers} {
      lappend wrong [$bterm getName]
    }
    set position([$bterm getName]) [$box yMin]
  }
  result pin_side [expr {![llength $wrong]}] "[llength $wrong] signal pins off the east edge or its layers [lrange $wrong 0 2]"
  result pin_layers_used [expr {[lsort [dict keys $layers_used]] eq [lsort $target_pin_layers]}] "pins use [lsort [dict keys $layers_used]]"
  set unordered {}
  foreach group $pin_groups {
    set last -1
    foreach name [lsort -dictionary [array names position -regexp "^$group\\\[\\d+\\\]\$"]] {
      if {$position($name) <= $last} {
        lappend unordered $name
      }
      set last $position($name)
    }
  }
  result pin_order [expr {![llength $unordered]}] "[llength $unordered] bus bits out of order [lrange $unordered 0 2]"
} else {
  # SLOT GRID AND CHANNELS
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {(\d+)} [$inst getName] -> tile
      dict set tiles [scan $tile %d] $inst
    }
  }
  result tile_count [expr {[dict size $tiles] == 16}] "[dict size $tiles] tiles"
  set side [um [[[lindex [dict values $tiles] 0] getMaster] getWidth]]
  set origin0 [[dict get $tiles 0] getBBox]
  set origin1 [[dict get $tiles 1] getBBox]
  set pitch [um [expr {[$origin1 xMin] - [$origin0 xMin]}]]
  set channel [expr {$pitch - $side}]
  result pitch_on_grid [on_grid $pitch 8.64] "slot pitch $pitch um"
  result channel_width [expr {$channel > 0 && $channel <= $target_channel}] [format "channel %.2f um, at most %.1f" $channel $target_channel]
  set offset [um [$origin0 xMin]]

  # ORIENTATION AND PLACE OF EACH TILE
  set misplaced {}
  dict for {tile slot} $target_slots {
    lassign $slot column row orient
    set inst [dict get $tiles $tile]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set expected_x [expr {$column * $pitch + $offset}]
    set expected_y [expr {$row * $pitch}]
    if {abs($x - $expected_x) > 1e-6 || abs($y - $expected_y) > 1e-6 || [$inst getOrient] ne $orient} {
      lappend misplaced "T$tile at $x $y [$inst getOrient]"
    }
    if {![on_grid $x 1.728] || ![on_grid $y 8.64]} {
      lappend misplaced "T$tile off the track grid at $x $y"
    }
  }
  result tile_slots [expr {![llength $misplaced]}] "[llength $misplaced] tiles off their slot or orientation [lrange $misplaced 0 2]"
  set table_mismatch {}
  dict for {tile slot} $target_slots {
    lassign [dict get $tile_slots $tile] column row orientation
    if {[list $column $row [dict get {N R0 FN MY} $orientation]] ne $slot} {
      lappend table_mismatch T$tile
    }
  }
  result tile_table [expr {![llength $table_mismatch]}] "flow table differs for [llength $table_mismatch] tiles [lrange $table_mismatch 0 2]"

  # KEEP-OUTS
  set halo [expr {round($macro_halo * 1000)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict for {tile macro} $tiles {
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  result macro_halo [expr {$intruders == 0}] "$intruders cells inside a tile or its $macro_halo um halo"

  # PIN SIDES
  lassign $notch notch_column notch_row
  set notch_x [expr {$notch_column * $pitch}]
  set notch_y [expr {$notch_row * $pitch}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    regexp {^([a-z_]+?)(_|$)} $name -> prefix
    if {[regexp {^(nbr|reg|scan|test)} $name]} {
      set ok [expr {$x0 == 0}]
    } elseif {[regexp {^force} $name]} {
      set ok [expr {$y0 == 0}]
    } elseif {[regexp {^(desc|clk$|rst_n$)} $name]} {
      set ok [expr {abs($y1 - $notch_y) < 1e-6 && $x0 >= $notch_x}]
    } elseif {[regexp {^grad} $name]} {
      set ok [expr {abs($x1 - $notch_x) < 1e-6 && $y0 >= $notch_y}]
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  result pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their planned edge [lrange $wrong 0 2]"
}

# SCAN CHAINS
result chain_setting [expr {$scan_chains eq $target_chains}] "chains $scan_chains, target $target_chains"

proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm clk]
    }
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
}

# Follow each chain from its scan_in port through SI and QN, repeaters and tile chains, to a scan_out port.
# Repair may have split a chain net into a buffer tree, so each link is searched for through buffers and inverters.
proc next_link {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [regexp {^scan_in\[\d+\]$} $pin]} {
        return [list element $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set visited 0
set chain 0
set chain_faults {}
foreach {clock count} $target_chains {
  for {set c 0} {$c < $count} {incr c} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set domains {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
      lassign [next_link $net "scan_out\[$chain\]"] kind found
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind ne "element"} {
        break
      }
      set inst [$found getInst]
      set pin [[$found getMTerm] getName]
      if {$pin eq "SI"} {
        dict set domains [clock_root [$inst findITerm CLK]] 1
        set net [[$inst findITerm QN] getNet]
        set last $inst
      } else {
        regexp {^scan_in\[(\d+)\]$} $pin -> index
        dict set domains [clock_root [$inst findITerm clk]] 1
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set last ""
      }
      incr length
    }
    incr visited $length
    if {!$ended} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict keys $domains] ne [list $clock]} {
      lappend chain_faults "chain $chain runs on [dict keys $domains], not $clock"
    }
    if {$last ne ""} {
      set source [[[$last findITerm D] getNet] getFirstOutput]
      if {$source ne "NULL" && [[$source getInst] findITerm SI] ne "NULL"} {
        if {[clock_root [[$source getInst] findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
          lappend chain_faults "chain $chain ends on a synchronizer's first stage"
        }
      }
    }
    incr chain
  }
}
set tile_chains [expr {$level eq "shehnai_desc" ? 64 : 0}]
result chains [expr {![llength $chain_faults]}] "$chain chains [join [lrange $chain_faults 0 2] {; }]"
result chain_coverage [expr {$visited == $scan_flops + $tile_chains}] "$visited of [expr {$scan_flops + $tile_chains}] scan elements on a chain"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
