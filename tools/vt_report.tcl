set level $::env(LEVEL)
set odb $::env(ODB)
# CLOSED_ODB names the closed database that ODB was made from by the Vt-mix ECO. Only then are the
# shares judged, because timing is closed first with every flavour.
set closed_odb [expr {[info exists ::env(CLOSED_ODB)] ? $::env(CLOSED_ODB) : ""}]
set database [expr {$closed_odb eq "" ? "closed database" : "Vt-mix ECO database"}]
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
} else {
  set settings flow/$level/settings.tcl
}
source $settings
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

# TYPICAL LIBERTY
# A missing file stops here, since leakage without some of the cells would read low.
set corner TT
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files \
    $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {[info exists ::env(TILE_VIEWS)]} {
  lappend liberty_files $::env(TILE_VIEWS)/desc_tile_$corner.lib
}
foreach file $liberty_files {
  if {![file readable $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}
if {![file readable $odb]} {
  puts "FAIL inputs: the $database $odb is missing"
  exit 1
}

# DATABASE
if {[catch {read_db $odb} message]} {
  puts "FAIL inputs: $odb does not read ($message)"
  exit 1
}
foreach file $liberty_files {
  read_liberty $file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL inputs: $odb holds no design"
  exit 1
}
read_sdc flow/sdc/${level}_func.sdc

# CELLS BY FLAVOUR
# The flavour is the suffix of the master name. Taps, fill, decaps and macros stay out of the
# shares, and fill and decaps out of the utilization too.
set flavours {SL SLVT R RVT L LVT}
foreach name {SLVT RVT LVT tap fill macro} {
  set count($name) 0
  set area($name) 0.0
}
set unknown {}
set no_liberty {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set group tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set group fill
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> suffix]} {
    set group [dict get $flavours $suffix]
  } else {
    lappend unknown $name
    continue
  }
  incr count($group)
  set area($group) [expr {$area($group) + $size}]
  if {$group ni {tap fill} && ![info exists checked($name)]} {
    set checked($name) 1
    if {![llength [get_lib_cells -quiet $name]]} {
      lappend no_liberty $name
    }
  }
}
result liberty [expr {![llength $no_liberty]}] "[llength $no_liberty] masters without a typical Liberty cell [lrange $no_liberty 0 2]"
result flavours [expr {![llength $unknown]}] "[llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 2]"
set cells [expr {$count(SLVT) + $count(RVT) + $count(LVT)}]
set cell_area [expr {$area(SLVT) + $area(RVT) + $area(LVT)}]
if {$cells == 0} {
  puts "FAIL cells: $odb holds no standard cells"
  exit 1
}

# VT SHARES
proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}
set slvt_max 28.0
set rvt_min 35.0
set slvt_share [share $count(SLVT) $cells]
set rvt_share [share $count(RVT) $cells]
if {$closed_odb eq ""} {
  set shares [format "SLVT %.1f%% of cells, RVT %.1f%% (no Vt limit on the closed database)" $slvt_share $rvt_share]
} else {
  set shares [format "SLVT %.2f%% of cells (at most %.0f%%), RVT %.2f%% (at least %.0f%%)" $slvt_share $slvt_max $rvt_share $rvt_min]
  result shares [expr {$slvt_share <= $slvt_max && $rvt_share >= $rvt_min}] $shares
}

# CORE AREA
# The top's core is an L, so its area comes from the core outline. The rows give the area left for
# standard cells, less any macro and its halo where rows run under one.
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0
for {set i 0} {$i < [$points size]} {incr i} {
  set this [$points get $i]
  set next [$points get [expr {($i + 1) % [$points size]}]]
  set twice [expr {$twice + [$this x] * [$next y] - [$next x] * [$this y]}]
}
set core_area [expr {abs($twice) / 2e6}]
set halo [expr {[info exists macro_halo] ? round($macro_halo * 1000) : 0}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      incr covered [expr {$dx * $dy}]
    }
  }
  set free_area [expr {$free_area + ([$box dx] * [$box dy] - $covered) / 1e6}]
}
set measured [expr {($cell_area + $area(tap) + $area(macro)) / $core_area}]
set cell_utilization [expr {($cell_area + $area(tap)) / $free_area}]

# UTILIZATION AGAINST THE FLOORPLAN
# The tile starts at its floorplan utilization, 5 points below it at most where it grew to the
# channel limit, and repair may fill it up to the placement density. The top has no utilization
# target of its own: its cells must fit the rows beside the tiles at the placement density.
if {[info exists utilization]} {
  set low [expr {$utilization - 0.05}]
  set high $place_density
  set figure $measured
  set band [format "floorplan %.2f, band %.2f to %.2f" $utilization $low $high]
} else {
  set low 0.0
  set high $place_density
  set figure $cell_utilization
  set band [format "cells beside the macros, at most the placement density %.2f" $high]
}
result utilization [expr {$figure >= $low && $figure <= $high}] [format "%.3f (%s)" $figure $band]

# TYPICAL LEAKAGE
# Leakage depends on the state of each cell. Every input is set to a duty of 0.5 and 0.1 transitions
# a cycle, and the tool carries that through the logic and the registers, in functional mode.
set_power_activity -input -activity 0.1 -duty 0.5
sta::redirect_string_begin
report_power
set power [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  puts $power
  puts "FAIL leakage: no total in the power report"
  exit 1
}
set macro_leakage 0.0
regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macro_leakage
set own_leakage [expr {$leakage - $macro_leakage}]

# REPORT
set lines {}
lappend lines "Cell mix and typical leakage of the $database $odb"
lappend lines ""
lappend lines [format "%-8s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach name {SLVT RVT LVT} {
  lappend lines [format "%-8s %8d %7.1f%% %12.1f %7.1f%%" $name $count($name) [share $count($name) $cells] $area($name) [share $area($name) $cell_area]]
}
lappend lines [format "%-8s %8d %8s %12.1f" total $cells "" $cell_area]
lappend lines [format "%-8s %8d %8s %12.1f" taps $count(tap) "" $area(tap)]
foreach {name label} {fill "fill" macro macros} {
  if {$count($name)} {
    lappend lines [format "%-8s %8d %8s %12.1f" $label $count($name) "" $area($name)]
  }
}
lappend lines ""
lappend lines [format "core area %.1f um2, utilization %.3f with taps%s" $core_area $measured [expr {$count(macro) ? " and macros" : ""}]]
if {$count(macro)} {
  lappend lines [format "rows beside the macros and their halos %.1f um2, filled %.3f by cells and taps" $free_area $cell_utilization]
}
lappend lines "utilization band: $band"
lappend lines $shares
lappend lines [format "leakage at TT %.1f uW of its own cells" [expr {$own_leakage * 1e6}]]
if {$count(macro)} {
  lappend lines [format "leakage at TT %.1f uW in the macros' views" [expr {$macro_leakage * 1e6}]]
}
lappend lines "leakage assumes a duty of 0.5 and 0.1 transitions a cycle at every input, functional mode"
set report_name vt_[file rootname [file tail $odb]].txt

# The tile views carry no leakage, so the block's total is the top's own plus every copy's from the tile's report.
if {$count(macro) && [info exists ::env(TILE_VIEWS)]} {
  set tile_report $::env(TILE_VIEWS)/reports/$report_name
  if {[file readable $tile_report]} {
    set stream [open $tile_report r]
    set tile_text [read $stream]
    close $stream
    if {[regexp {leakage at TT (\S+) uW of its own cells} $tile_text -> tile_leakage]} {
      lappend lines [format "block leakage at TT %.1f uW, with %d copies at %.1f uW from %s" [expr {$own_leakage * 1e6 + $count(macro) * $tile_leakage}] $count(macro) $tile_leakage $tile_report]
    }
  } else {
    lappend lines "block leakage not summed: $tile_report is missing"
  }
}

# LEAKAGE AGAINST THE CLOSED DATABASE
if {$closed_odb ne ""} {
  set closed_report [file dirname $closed_odb]/reports/vt_[file rootname [file tail $closed_odb]].txt
  if {[file readable $closed_report]} {
    set stream [open $closed_report r]
    set closed_text [read $stream]
    close $stream
    foreach pattern {{^SLVT \S+% of cells.*} {^leakage at TT .* of its own cells} {^block leakage at TT \S+ uW}} {
      if {[regexp -line $pattern $closed_text closed_line]} {
        lappend lines "closed database: $closed_line"
      }
    }
  } else {
    lappend lines "closed database not compared: $closed_report is missing"
  }
}

set report_file [file dirname $odb]/reports/$report_name
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "report $report_file"

if {$failures} {
  puts "vt_report: $failures checks failed"
  exit 1
}
puts "vt_report: all checks passed"
