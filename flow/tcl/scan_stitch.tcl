set block [ord::get_db_block]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Walk back from a pin through buffers, inverters and clock gates to a port or a flop output.
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $inst]
    }
    if {$next eq ""} {
      return [list logic $inst]
    }
    set iterm $next
  }
}

# LINKED CHAINS
# A chain whose scan_in port feeds a register's D (a head register of the RTL) and runs on from it
# through the scan pins of hardened blocks, linked in the RTL, keeps those links: the head is the
# chain's entry, and the stitched part starts at the last block's free scan_out.
proc port_of_chain {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return ""
  }
  return $bterm
}

# Follow a net forward through buffers, inverters and link registers (a scan flop whose D the net
# drives) to a block's scan_in pin, then on from that chain's scan_out; returns the last net, the
# block pins passed, and each link register with the net at its D.
proc follow_links {net} {
  set passed {}
  set links {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend passed [list $inst $index]
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
        break
      }
      if {$pin eq "D" && [$inst findITerm SI] ne "NULL"} {
        lappend links [list $inst $net]
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[$inst findITerm SI] eq "NULL" && [$inst findITerm CLK] eq "NULL" && [single_input $inst] ne ""} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set next [$out getNet]
          }
        }
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list $net $passed $links]
    }
    set net $next
  }
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  lassign [source_of [$inst findITerm CLK]] kind root
  if {$kind ne "port"} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  set domain($inst) $root
}

# SYNCHRONIZERS
# A synchronizer's stages stay together in their own order, so no chain ends on a first stage.
# A first stage takes its D straight from a flop of another domain or from an asynchronous input.
set next_stage [dict create]
set later_stage [dict create]
set first_stage [dict create]
foreach inst $flops {
  lassign [source_of [$inst findITerm D]] kind source
  if {$kind eq "flop" && $domain($source) eq $domain($inst)} {
    dict lappend next_stage $source $inst
  }
}
set units {}
foreach inst $flops {
  lassign [source_of [$inst findITerm D]] kind source
  set crossing [expr {($kind eq "flop" && $domain($source) ne $domain($inst)) || ($kind eq "port" && $source in $asynchronous_inputs)}]
  if {!$crossing || [dict exists $later_stage $inst]} {
    continue
  }
  set stages [list $inst]
  while {[dict exists $next_stage [lindex $stages end]] && [llength [dict get $next_stage [lindex $stages end]]] == 1} {
    set stage [dict get $next_stage [lindex $stages end]]
    if {[dict exists $later_stage $stage]} {
      break
    }
    lappend stages $stage
    dict set later_stage $stage 1
  }
  dict set later_stage $inst 1
  dict set first_stage $inst 1
  lappend units [list $domain($inst) $stages]
}
foreach inst $flops {
  if {![dict exists $later_stage $inst]} {
    lappend units [list $domain($inst) [list $inst]]
  }
}

set heads [dict create]
set linked [dict create]
set link_registers [dict create]
for {set index 0} {[port_of_chain $index] ne ""} {incr index} {
  set found {}
  foreach inst $flops {
    if {[source_of [$inst findITerm D]] eq [list port "scan_in\[$index\]"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    continue
  }
  set head [lindex $found 0]
  set out [[$head findITerm QN] getNet]
  if {$out eq "NULL"} {
    continue
  }
  lassign [follow_links $out] tail passed links
  if {![llength $passed]} {
    continue
  }
  foreach element $passed {
    dict set linked $element 1
  }
  foreach link $links {
    lassign $link register feed
    set into [$register findITerm SI]
    $into disconnect
    $into connect $feed
    dict set link_registers $register 1
  }
  set pin [[lindex $passed end 0] findITerm "scan_out\[[lindex $passed end 1]\]"]
  dict set heads $index [list $head $tail [lrange [$pin getAvgXY] 1 2]]
  puts "scan stitch: chain $index enters at [$head getName] and runs through [llength $links] link registers and [llength $passed] block chains"
}
set kept {}
foreach unit $units {
  set elements [lindex $unit 1]
  if {[llength $elements] == 1 && [llength [lindex $elements 0]] == 1} {
    set inst [lindex $elements 0]
    set is_head [dict exists $link_registers $inst]
    dict for {index entry} $heads {
      if {[lindex $entry 0] eq $inst} {
        set is_head 1
      }
    }
    if {$is_head} {
      continue
    }
  }
  lappend kept $unit
}
set units $kept

# HARDENED BLOCKS
# Each chain of a placed tile that no RTL link reaches is one unit, entered at its scan_in pin and
# left at its scan_out pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [source_of [$inst findITerm clk]] kind root
  set index 0
  while {[$inst findITerm "scan_in\[$index\]"] ne "NULL"} {
    if {![dict exists $linked [list $inst $index]]} {
      lappend units [list $root [list [list $inst $index]]]
    }
    incr index
  }
}

# ORDER AND CONNECT
proc unit_location {unit} {
  set first [lindex $unit 1 0]
  if {[llength $first] == 2} {
    set inst [lindex $first 0]
  } else {
    set inst $first
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc scan_pins {element} {
  if {[llength $element] == 2} {
    lassign $element inst index
    return [list [$inst findITerm "scan_in\[$index\]"] [$inst findITerm "scan_out\[$index\]"]]
  }
  return [list [$element findITerm SI] [$element findITerm QN]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Columns nearest the pin first, walked down and up in turn, the first from the pin's side
proc column_order {members pin width} {
  lassign $pin pin_x pin_y
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int([lindex $member 0] / $width)}] $member
  }
  set keys {}
  foreach column [dict keys $columns] {
    lappend keys [list [expr {abs(($column + 0.5) * $width - $pin_x)}] $column]
  }
  set ordered {}
  set flip -1
  foreach key [lsort -real -index 0 $keys] {
    set column_members [lsort -real -index 1 [dict get $columns [lindex $key 1]]]
    if {$flip < 0} {
      set middle [expr {([lindex $column_members 0 1] + [lindex $column_members end 1]) / 2.0}]
      set flip [expr {$pin_y > $middle}]
    }
    if {$flip} {
      set column_members [lreverse $column_members]
    }
    lappend ordered {*}$column_members
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Single top flop nearest a pin, taken out of the members; synchronizer stages are never taken
proc nearest_flop {members_name pin} {
  upvar $members_name members
  global first_stage
  lassign $pin pin_x pin_y
  set best -1
  set best_distance 0
  set index 0
  foreach member $members {
    lassign $member x y unit
    set elements [lindex $unit 1]
    set element [lindex $elements 0]
    if {[llength $elements] == 1 && [llength $element] == 1 && ![dict exists $first_stage $element]} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "scan stitch: no single flop left for a chain end"
  }
  set member [lindex $members $best]
  set members [lreplace $members $best $best]
  return $member
}

set chain 0
set stitched [dict size $link_registers]
foreach {clock count} $scan_chains {
  set members {}
  foreach unit $units {
    if {[lindex $unit 0] eq $clock} {
      lappend members [concat [unit_location $unit] [list $unit]]
    }
  }
  if {![llength $members]} {
    error "scan stitch: no scan flops on $clock"
  }

  # Where the bands lie a tile row or more from the test pins, as at the top, each chain
  # starts and ends on the single flops nearest its own pins. Band ends in the far channel
  # stages missed the func port budgets by up to 45 ps.
  if {![info exists scan_ends_at_pins]} {
    set scan_ends_at_pins 0
  }
  set entries {}
  set exits {}
  if {$scan_ends_at_pins} {
    for {set c 0} {$c < $count} {incr c} {
      if {[dict exists $heads [expr {$chain + $c}]]} {
        lappend entries {}
      } else {
        lappend entries [nearest_flop members [pin_location [port_net "scan_in\[[expr {$chain + $c}]\]"]]]
      }
      lappend exits [nearest_flop members [pin_location [port_net "scan_out\[[expr {$chain + $c}]\]"]]]
    }
  }

  # A linked chain's stitched part starts where its last block chain leaves; bands go to the
  # chains in the order of their starts from the bottom.
  set starts {}
  for {set c 0} {$c < $count} {incr c} {
    set index [expr {$chain + $c}]
    if {[dict exists $heads $index]} {
      lassign [lindex [dict get $heads $index] 2] x y
      set start [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    } else {
      set start [pin_location [port_net "scan_in\[$index\]"]]
    }
    lappend starts [list $c $start]
  }
  set band_of [dict create]
  set rank 0
  foreach entry [lsort -real -index {1 1} $starts] {
    dict set band_of [lindex $entry 0] $rank
    incr rank
  }
  if {![dict size $heads]} {
    for {set c 0} {$c < $count} {incr c} {
      dict set band_of $c $c
    }
  }

  set members [lsort -real -index 1 $members]
  set per_chain [expr {int(ceil([llength $members] / double($count)))}]
  set bands {}
  for {set c 0} {$c < $count} {incr c} {
    lappend bands [lrange $members [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  }

  # BANDS BY LENGTH
  # A block's chain is one unit but holds block_chain_length flops, so at the top the bands are
  # cut by flop count. Cut by units, three chains held 47,000 flops each and five about 1,000.
  if {[info exists block_chain_length]} {
    set total 0
    foreach member $members {
      foreach element [lindex $member 2 1] {
        incr total [expr {[llength $element] == 2 ? $block_chain_length : 1}]
      }
    }
    set bands {}
    set band {}
    set length 0
    foreach member $members {
      lappend band $member
      foreach element [lindex $member 2 1] {
        incr length [expr {[llength $element] == 2 ? $block_chain_length : 1}]
      }
      if {[llength $bands] < $count - 1 && $length >= $total * ([llength $bands] + 1) / double($count)} {
        lappend bands $band
        set band {}
      }
    }
    lappend bands $band
  }

  for {set c 0} {$c < $count} {incr c} {
    set scan_in [port_net "scan_in\[$chain\]"]
    set scan_out [port_net "scan_out\[$chain\]"]

    # Out through the lower half of the band and back through the upper half, so that both
    # ends of the chain lie next to its ports. Chain ends far from the ports missed the port
    # budgets in func mode.
    set band [lindex $bands [dict get $band_of $c]]
    set half [expr {[llength $band] / 2}]
    set outward [column_order [lrange $band 0 [expr {$half - 1}]] [lindex $starts $c 1] $scan_row_height]
    set inward [column_order [lrange $band $half end] [pin_location $scan_out] $scan_row_height]
    set ordered [concat $outward [lreverse $inward]]
    if {$scan_ends_at_pins} {
      set entry [lindex $entries $c]
      set ordered [concat [expr {$entry eq "" ? {} : [list $entry]}] $ordered [list [lindex $exits $c]]]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    if {[dict exists $heads $chain]} {
      lassign [dict get $heads $chain] head tail
      set into [$head findITerm SI]
      $into disconnect
      $into connect $previous
      set previous $tail
      incr stitched
    }
    foreach member $ordered {
      foreach element [lindex $member 2 1] {
        lassign [scan_pins $element] into out
        $into disconnect
        $into connect $previous
        set previous [output_net $out]
        incr stitched
      }
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts "scan stitch: chain $chain on $clock, [llength $ordered] units"
    incr chain
  }
}
# Tie cells that only held scan pins low drive nothing now.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "scan stitch: $stitched scan elements in $chain chains"
