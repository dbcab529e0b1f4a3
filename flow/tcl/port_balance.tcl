# PORT REGISTER BALANCE
# Port budgets count from the mean clock arrival, and sign-off holds every register on a port path
# within 5% of the period of that mean. The tree builder leaves a register group far from the root
# early (the force queue's head registers above the force pins came 100 ps before the mean in
# top-14b, and force_ready missed their load enables by that much). A delay buffer goes ahead of the
# early port registers on each leaf net, beside them, round by round until they lie within the
# tolerance. Late groups are fed through delay buffers from an earlier net within reach (LATE PORT
# REGISTERS below); raising a whole leaf a level up the tree made it later still (the upper nets lay
# far from it; trial on top-14a's tree).
# The clock tree stage (clock_balance.tcl) balances on placement estimates; the ECO stage (eco.tcl)
# balances again on the routed database's extraction, since routing moved the port registers'
# arrivals by up to 55 ps against the mean (top-14e-pre: 226 of 576 port registers outside sign-off's
# 44.4 ps, 210 of them early).
# Arrivals are the late ones at the slow corner. Sign-off measures midway between early and late, which
# the SDC's derates of 0.95 and 1.05 put at the late arrival divided by 1.05, so offsets here read 5%
# above sign-off's, and the mean here 5% above its mean.

# Mean late arrival of the registers on clk, in ps. Sign-off times the top on the tiles' timing views,
# so its mean, which the port budgets and its port-register check count from, is that of the top's own
# registers (the default here). Flat timing (tools/flat_timing.tcl) reads the tiles' registers too, and
# there they are most of the mean: in top-18's flat timing at SS (its clock means) the tiles' 122,896
# registers came at 684.7 ps and the top's 8,429 at 750.1 ps, midway between early and late, so flat
# timing's port reference was a tile register (u_tile12) and force_ready's hold read 47 to 98 ps worse
# there than in the flow. With with_tiles, each hardened tile adds its
# registers as its clock summary states them (count, and mean arrival after its clock pin; written by
# the tile's views stage, flow/tcl/clock_summary.tcl); the tile clock balance below brings the two
# means together.
proc tile_clock_summary {} {
  global tile_summary
  if {[info exists tile_summary]} {
    return $tile_summary
  }
  set file $::env(TILE_VIEWS)/desc_tile_clock_SS.txt
  if {![file readable $file]} {
    error "register mean: the tile's clock summary $file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {registers (\d+)} $text -> count] || ![regexp {mean_arrival_ps ([-0-9.eE]+)} $text -> mean]} {
    error "register mean: $file states no register count and mean arrival"
  }
  set tile_summary [list $count $mean]
  return $tile_summary
}

# Clock pins (sta) of the hardened tiles.
proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "desc_tile"} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

proc register_mean {{with_tiles 0}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set tile_pins [expr {$with_tiles ? [tile_clock_pins] : {}}]
  if {[llength $tile_pins]} {
    lassign [tile_clock_summary] tile_count tile_mean
    foreach pin $tile_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "register mean: [get_full_name $pin] has no clock arrival"
      }
      set total [expr {$total + $tile_count * ($arrival + $tile_mean)}]
      incr count $tile_count
    }
  }
  return [expr {$total / $count}]
}

# Parasitics after a balance step: the estimate_parasitics option ("-placement"), or an empty word
# where the parasitics come from an extraction, and the new clock nets keep none until they are
# routed. (Estimating the new nets alone, est::estimate_parasitic_net under a placement source, ended
# OpenROAD 26Q2 with signal 11 in computeAverageCutResistance on the tile's routed database.)
proc refresh_balance_parasitics {estimate} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

# TILE CLOCK BALANCE
# A tile's registers see the clock at its pin plus the mean arrival that its clock summary states. A
# tile whose registers come early against the mean of the top's own registers gets buffers
# (clock_delay_buffer) ahead of its clock pin, beside the pin, round by round until it lies within the
# tolerance (ps). Paths between the top and the tiles then see no skew from the tiles' insertion, and
# the mean over every register comes within the tolerance of the top's own. The cell and net
# are made in odb, since insert_buffer on a single load crashed in this OpenROAD.
set delay_count 0
proc delay_clock_pin {pin} {
  global clock_delay_buffer delay_count
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set name "clock_delay_$delay_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    incr delay_count
    set name "clock_delay_$delay_count"
  }
  incr delay_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set clock_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc balance_tile_clocks {tolerance rounds estimate} {
  set tile_pins [tile_clock_pins]
  lassign [tile_clock_summary] tile_count tile_mean
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [register_mean]
    set added 0
    foreach pin $tile_pins {
      set arrival [expr {[get_property $pin arrival_max_rise] + $tile_mean}]
      if {$mean - $arrival > $tolerance} {
        delay_clock_pin $pin
        incr added
      }
    }
    if {!$added} {
      break
    }
    puts "clock balance: round $round, $added tile clock pins delayed"
    refresh_balance_parasitics $estimate
  }
  set mean [register_mean]
  puts [format "clock balance: mean %.1f ps at SS over the top's registers, %.1f ps over all (tile mean arrival %.1f ps after its pin)" \
    $mean [register_mean 1] $tile_mean]
  foreach pin $tile_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock balance: %s %.1f ps at the pin, registers %+.1f ps from the top's mean" \
      [get_full_name $pin] $arrival [expr {$arrival + $tile_mean - $mean}]]
  }
}

# Clock pins of the registers on a path from an input (other than scan_en and test_mode) or to an output.
proc port_register_clock_pins {} {
  set test_controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_controls
  set registers [dict create]
  foreach cell [all_registers -cells -edge_triggered -clock [get_clocks clk]] {
    dict set registers [get_full_name $cell] 1
  }
  set pins {}
  set sources {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend sources $port
    }
  }
  set ends [get_fanout -from $sources -flat -endpoints_only -trace_arcs enabled]
  set starts [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]
  foreach pin [concat [get_pins -quiet $ends] [get_pins -quiet $starts]] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $registers $inst]} {
      continue
    }
    set clock_pin [get_pins -quiet $inst/CLK]
    if {[llength $clock_pin] == 1} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  unset_case_analysis $test_controls
  return [dict values $pins]
}

# A buffer of the given master named NAME, with a new clock net NAME_net that takes over the given
# clock pins (odb iterms), driven from clock_net and placed at the pins' cells' centroid. Made in odb,
# since insert_buffer on a single load crashed in this OpenROAD.
proc hang_clock_iterms {name master clock_net iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set sx 0
  set sy 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    incr sx [$box xMin]
    incr sy [$box yMin]
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One delay buffer (clock_delay_buffer in the level's settings) between a leaf net and the given
# registers' clock pins, at their centroid.
set port_delay_count 0
proc delay_port_registers {prefix clock_net pins} {
  global clock_delay_buffer port_delay_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set name "${prefix}_$port_delay_count"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    incr port_delay_count
    set name "${prefix}_$port_delay_count"
  }
  incr port_delay_count
  set iterms {}
  foreach pin $pins {
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  hang_clock_iterms $name $master $clock_net $iterms
}

# LATE PORT REGISTERS
# A port register group that comes late (the scan head registers at the west edge, 160 ps after the
# mean on top-14e-pre, and the northwest stage's load registers beside the tile pins, 77 ps) is fed
# from the nearest tile clock pin instead, whose net runs about 200 ps ahead of the top's registers
# (the tile's own insertion delay comes after its pin), through a chain of delay buffers at the group.
# Only groups more than twice the tolerance late are moved. The chain's stages stand evenly from the
# pin to the group; it is sized from a first try and cut back where it overshoots, and a group left
# early is then delayed by the early-register rounds. A group farther than reach (um) from a tile clock
# pin is fed from a net higher up its own branch instead, the lowest whose driver stands within reach
# and whose arrival comes at least 60 ps before the mean, for the delay stage and its wire: the force
# queue's head registers, 82 ps after the mean in top-21's second ECO round and 207 to 234 um from the
# nearest tile clock pin, hang below a leaf whose parent comes 8 ps before the mean and whose
# grandparent, 75 um above them, 41 ps before it. On top-18's placement at the tree stage, fed one level
# up from a net 25 to 35 ps before the mean, they came 56 to 60 ps after it (a BUFx2 stage and its
# estimated wire took about 83 ps). A net up the branch serves only where it also comes before the mean
# by late_stage_ps_per_um for each um to the group, since one stage and its wire cost that much: on
# top-27's tree, one stage took 99 ps from a net 118 to 136 um from its groups and 116 ps from one
# 145 um away, whose three groups, 61 ps short of the mean there, stayed 48 to 55 ps late. A group
# with neither is only reported.
set ::late_stage_ps_per_um 0.7
proc tile_clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend taps [list [$iterm getNet] [get_pins [$inst getName]/clk] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

# Taps up the clock branch of a leaf net, lowest first: for each net above the leaf's driver, up to
# levels of them, the net, its driver's output pin and the driver's place, as tile_clock_taps gives them.
proc branch_clock_taps {net levels} {
  set taps {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set above [$net getFirstOutput]
    if {$above eq "NULL"} {
      break
    }
    set box [[$above getInst] getBBox]
    lappend taps [list $net [get_pins [[$above getInst] getName]/[[$above getMTerm] getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

proc chain_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc hang_late_port_registers {prefix tolerance reach estimate} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set mean [register_mean]
  set late [dict create]
  foreach pin [port_register_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival - $mean > 2 * $tolerance} {
      dict lappend late [[sta::sta_to_db_pin $pin] getNet] $pin
    }
  }
  set taps [tile_clock_taps]
  set chains {}
  dict for {net pins} $late {
    set sx 0
    set sy 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set best {}
    set best_distance 0
    foreach tap $taps {
      set distance [expr {abs([lindex $tap 2] - $cx) + abs([lindex $tap 3] - $cy)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    set group_arrival [chain_arrival $pins]
    if {$best eq {} || $best_distance > $reach * $units} {
      set tile_distance $best_distance
      set best {}
      foreach tap [branch_clock_taps $net 6] {
        set distance [expr {abs([lindex $tap 2] - $cx) + abs([lindex $tap 3] - $cy)}]
        set tap_arrival [get_property [lindex $tap 1] arrival_max_rise]
        if {$distance <= $reach * $units && [string is double -strict $tap_arrival] && \
            $mean - $tap_arrival >= max(60.0, $::late_stage_ps_per_um * $distance / $units)} {
          set best $tap
          set best_distance $distance
          break
        }
      }
      if {$best eq {}} {
        puts [format "clock balance: %d late port registers on %s (%+.1f ps) lie %.0f um from the nearest tile clock pin, and no net up their branch serves, left" \
          [llength $pins] [$net getName] [expr {$group_arrival - $mean}] [expr {double($tile_distance) / $units}]]
        continue
      }
    }
    lassign $best tap_net tap_pin tx ty
    set need [expr {$mean - [get_property $tap_pin arrival_max_rise]}]
    # First try at 25 ps a stage; the chain is measured and cut back below.
    set stages [expr {max(1, int(round($need / 25.0)))}]
    set driver_net $tap_net
    set chain {}
    for {set i 0} {$i < $stages} {incr i} {
      set name "${prefix}_late_[$net getId]_$i"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $out
      # Spread from the tap to the group, so that no stage drives a long wire; the last stands at the
      # group, so that the registers' clock pins see a short wire from their delay buffer (a BUFx2), and
      # the tap's own driver takes the first stretch.
      set fraction [expr {($i + 1.0) / $stages}]
      $buffer setLocation [expr {round($tx + $fraction * ($cx - $tx))}] [expr {round($ty + $fraction * ($cy - $ty))}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set driver_net $out
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $driver_net
    }
    lappend chains [list $chain $pins [$net getName] $group_arrival [get_full_name $tap_pin] [list $tx $ty $cx $cy]]
    # A leaf buffer left without loads goes, and so on up the branch.
    set empty $net
    while {[llength [$empty getITerms]] == 1 && [llength [$empty getBTerms]] == 0} {
      set driver [[lindex [$empty getITerms] 0] getInst]
      if {![[$driver getMaster] isCore] || [[$driver getMaster] getType] ne "CORE" || [llength [$driver getITerms]] > 4} {
        break
      }
      set input [[$driver findITerm A] getNet]
      puts "clock balance: [$driver getName] drives no register any more, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $empty
      if {$input eq "NULL"} {
        break
      }
      set empty $input
    }
  }
  if {[llength $chains]} {
    refresh_balance_parasitics $estimate
  }
  # Cut each chain back, a stage a round, while its group comes more than half the tolerance after the
  # mean. The stages left are spread again from the tap to the group: cut from its end alone, the chain
  # left its last stage driving the rest of the way (force queue head registers on top-16's placement,
  # 230 um from the pin: +58 ps after the cut of a chain aimed at the mean). Each stage left then drives
  # a longer wire and takes longer, so the chain is measured again after every cut: on top-27's tree a
  # single cut, aimed at the mean from the stages' delay before it (44 to 66 ps), left five of the
  # force queue's head register groups +48 to +55 ps after the mean, where one stage fewer left their
  # neighbours within 4 ps.
  for {set round 0} {$round < 8} {incr round} {
    set mean [register_mean]
    set cut 0
    set kept {}
    foreach entry $chains {
      lassign $entry chain pins old_net old_arrival tap_name ends
      if {[llength $chain] > 1 && [chain_arrival $pins] - $mean > $tolerance / 2.0} {
        set keep [lrange $chain 0 end-1]
        set new_driver [[[lindex $keep end] findITerm Y] getNet]
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $new_driver
        }
        set buffer [lindex $chain end]
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        set chain $keep
        lassign $ends tx ty cx cy
        set stages [llength $chain]
        for {set i 0} {$i < $stages} {incr i} {
          set fraction [expr {($i + 1.0) / $stages}]
          [lindex $chain $i] setLocation [expr {round($tx + $fraction * ($cx - $tx))}] [expr {round($ty + $fraction * ($cy - $ty))}]
        }
        incr cut
      }
      lappend kept [list $chain $pins $old_net $old_arrival $tap_name $ends]
    }
    set chains $kept
    if {!$cut} {
      break
    }
    puts "clock balance: round $round, $cut late port register chains cut by a stage"
    refresh_balance_parasitics $estimate
  }
  set mean [register_mean]
  foreach entry $chains {
    lassign $entry chain pins old_net old_arrival tap_name ends
    puts [format "clock balance: %d late port registers on %s (%+.1f ps) hung on %s through %d delay buffers, now %+.1f ps from the mean" \
      [llength $pins] $old_net [expr {$old_arrival - $mean}] $tap_name [llength $chain] [expr {[chain_arrival $pins] - $mean}]]
  }
}

# CLOCK PIN SLEW
# Registers whose clock pin sees more slew (ps, late, at the session's corner) than the level's settings
# allow (clock_pin_slew_limit) are hung on a clock buffer (clock_root_buffer) of their own beside them,
# one for each net: the buffer splits the wire, so its driver sees less load. On top-21's final
# database scan_link[4] hung straight from a fanout buffer (clkbuf_6_23__f) that drove 27.3 fF of
# wire to four loads, 87.6 ps at SS and 80.1 ps at TT, where sign-off allows 60 ps. Done last in the
# port balance, which the tree stage and every ECO round of the top run.
proc repair_clock_pin_slew {prefix estimate} {
  global clock_pin_slew_limit clock_root_buffer
  if {![info exists clock_pin_slew_limit]} {
    return
  }
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set slow [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $clock_pin_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict lappend slow [$iterm getNet] $iterm
      puts [format "clock slew: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net iterms} $slow {
    set name "${prefix}_slew_[$net getId]"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      append name _
    }
    hang_clock_iterms $name $master $net $iterms
    incr count [llength $iterms]
  }
  if {$count} {
    refresh_balance_parasitics $estimate
    puts "clock slew: $count register clock pins over $clock_pin_slew_limit ps on [dict size $slow] nets given a buffer each net"
  }
}

# Rounds of delay buffers on the leaf nets of port registers that come more than tolerance (ps)
# before the mean, after the late groups are hung on tile clock pins where reach (um) is above 0.
# estimate is as for refresh_balance_parasitics.
proc balance_port_registers {prefix tolerance rounds estimate {reach 0}} {
  if {$reach > 0} {
    hang_late_port_registers $prefix $tolerance $reach $estimate
  }
  set port_pins [port_register_clock_pins]
  if {[llength $port_pins] == 0} {
    error "clock balance: no register on a port path found"
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [register_mean]
    set early [dict create]
    foreach pin $port_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $mean - $arrival > $tolerance} {
        dict lappend early [[sta::sta_to_db_pin $pin] getNet] $pin
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    set moved 0
    dict for {net pins} $early {
      delay_port_registers $prefix $net $pins
      incr moved [llength $pins]
    }
    puts "clock balance: round $round, $moved early port registers on [dict size $early] leaf nets delayed"
    refresh_balance_parasitics $estimate
  }
  set mean [register_mean]
  set low 0.0
  set high 0.0
  set offsets {}
  set outside 0
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    lappend offsets [list $offset [get_full_name $pin]]
    if {abs($offset) > $tolerance} {
      incr outside
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 9] {
    puts [format "clock balance: latest port register %s %+.1f ps" [lindex $entry 1] [lindex $entry 0]]
  }
  puts [format "clock balance: %d port registers from %+.1f to %+.1f ps of the mean %.1f ps at SS, %d outside %.1f ps" \
    [llength $port_pins] $low $high $mean $outside $tolerance]
  repair_clock_pin_slew $prefix $estimate
}
