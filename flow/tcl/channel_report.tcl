# CHANNEL WIRES
# Each channel between tile rows or columns is cut across at the middle of every tile beside it.
# A net counts at a cut when one of its route guides on a layer that runs along the channel crosses
# the cut inside the channel, and the cut's tracks are those layers' tracks inside the channel.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

if {![llength $tiles]} {
  return
}

proc along_layers {direction} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction} {
      lappend layers $layer
    }
  }
  return $layers
}

# Tracks of one layer whose coordinate lies in [low, high)
proc tracks_between {layer direction low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set positions [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set count 0
  foreach position $positions {
    if {$position >= $low && $position < $high} {
      incr count
    }
  }
  return $count
}

# Channels as {name direction low high from to}: the gap between two rows (or columns) of tiles,
# between low and high across it, over the stretch from..to where tiles border it.
set channels {}
foreach direction {HORIZONTAL VERTICAL} {
  if {$direction eq "HORIZONTAL"} {
    set across {1 3}
    set along {0 2}
  } else {
    set across {0 2}
    set along {1 3}
  }
  set edges {}
  foreach tile $tiles {
    lappend edges [lindex $tile [lindex $across 1]]
  }
  foreach edge [lsort -unique -integer $edges] {
    set next {}
    foreach tile $tiles {
      set start [lindex $tile [lindex $across 0]]
      if {$start > $edge && ($next eq "" || $start < $next)} {
        set next $start
      }
    }
    if {$next eq "" || $next - $edge > 20 * $dbu} {
      continue
    }
    set centres {}
    foreach tile $tiles {
      if {[lindex $tile [lindex $across 1]] == $edge || [lindex $tile [lindex $across 0]] == $next} {
        lappend centres [expr {([lindex $tile [lindex $along 0]] + [lindex $tile [lindex $along 1]]) / 2}]
      }
    }
    set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
    lappend channels [list [format "%s = %.1f" $axis [expr {($edge + $next) / 2.0 / $dbu}]] $direction $edge $next [lsort -unique -integer $centres]]
  }
}

# CUTS
set cuts {}
foreach channel $channels {
  lassign $channel name direction low high centres
  set layers {}
  set tracks 0
  foreach layer [along_layers $direction] {
    lappend layers [$layer getName]
    incr tracks [tracks_between $layer $direction $low $high]
  }
  foreach centre $centres {
    lappend cuts [list $name $direction $low $high $centre $layers $tracks]
  }
}

# NETS AT EACH CUT
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set index 0
    foreach cut $cuts {
      lassign $cut name direction low high centre layers
      if {$layer in $layers} {
        if {$direction eq "HORIZONTAL"} {
          set crosses [expr {$x0 < $centre && $x1 > $centre && $y1 > $low && $y0 < $high}]
        } else {
          set crosses [expr {$y0 < $centre && $y1 > $centre && $x1 > $low && $x0 < $high}]
        }
        if {$crosses} {
          dict set nets $index [$net getId] 1
        }
      }
      incr index
    }
  }
}

file mkdir $build/reports
set report [open $build/reports/channels.txt w]
puts $report [format "%-12s %-10s %8s %6s %6s %6s" channel direction cut_um nets tracks share]
set index 0
foreach cut $cuts {
  lassign $cut name direction low high centre layers tracks
  set count [expr {[dict exists $nets $index] ? [dict size [dict get $nets $index]] : 0}]
  puts $report [format "%-12s %-10s %8.1f %6d %6d %5.0f%%" $name [string tolower $direction] [expr {$centre / double($dbu)}] $count $tracks [expr {100.0 * $count / max($tracks, 1)}]]
  incr index
}
close $report
