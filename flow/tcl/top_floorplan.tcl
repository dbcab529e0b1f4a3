source flow/tcl/read_kit.tcl
source flow/shehnai_desc/settings.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design shehnai_desc
read_sdc flow/sdc/shehnai_desc_func.sdc

# SLOT PITCH
# The pitch is the smallest multiple of the slot grid that leaves a channel, so every copy lands on rows and tracks.
set tile_master [[ord::get_db] findMaster desc_tile]
set side [expr {[$tile_master getWidth] / 1000.0}]
set pitch [expr {ceil(($side + $channel_min) / $slot_grid) * $slot_grid}]
set channel [expr {$pitch - $side}]
if {$channel > $channel_max} {
  error "floorplan: a $side um tile leaves a $channel um channel at a $pitch um pitch"
}
set tile_offset [expr {round($channel / 2 / $column_grid) * $column_grid}]
puts [format "top: tile %.2f um, slot pitch %.2f um, channel %.2f um, tile offset %.3f um" $side $pitch $channel $tile_offset]

# DIE
# The notch takes the upper-right slots, so the die is an L.
lassign $notch notch_column notch_row
set width [expr {$columns * $pitch}]
set height [expr {$rows * $pitch}]
set notch_x [expr {$notch_column * $pitch}]
set notch_y [expr {$notch_row * $pitch}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set m $core_margin
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TILES
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "desc_tile"} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> tile
  lassign [dict get $tile_slots [scan $tile %d]] column row orientation
  set x [expr {$column * $pitch + $tile_offset}]
  set y [expr {$row * $pitch}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation [dict get {N R0 FN MY} $orientation] -exact
  $inst setPlacementStatus FIRM
}

# EDGE ROWS
# Rails on rows that touch a horizontal die edge lose their vias, so those rows are removed.
set keepout [expr {round($edge_row_keepout * 1000)}]
set edges [list [list 0 0 $width] [list $notch_y $notch_x $width] [list $height 0 $notch_x]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach edge $edges {
    lassign $edge y x0 x1
    set y [expr {round($y * 1000)}]
    set overlaps_x [expr {[$box xMax] > round($x0 * 1000) && [$box xMin] < round($x1 * 1000)}]
    if {$overlaps_x && [$box yMin] < $y + $keepout && [$box yMax] > $y - $keepout} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {groups} {
  set names {}
  foreach group $groups {
    set bits {}
    foreach port [get_ports -quiet $group*] {
      if {[regexp "^$group\\\[\\d+\\\]\$|^$group\$" [get_name $port]]} {
        lappend bits [get_name $port]
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# The track of a layer nearest to a coordinate (um) across the layer's direction: y for a horizontal
# layer, x for a vertical one. A pin off its layer's tracks has no on-grid access point (DRT-0421 for the
# clk port and 270 others on top-14f), and the ECO's route left the clk port's pin unconnected there.
proc nearest_track {layer coordinate} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set track [expr {$origin + round(($coordinate * $dbu - $origin) / double($step)) * $step}]
  if {[lsearch -exact -integer -sorted $tracks $track] < 0} {
    error "pins: $track is not a $layer track"
  }
  return [expr {$track / double($dbu)}]
}

# Spread pins evenly along one straight piece of the die edge, alternating two layers, each pin centred
# on a track of its layer. inward is the unit step {dx dy} from the edge into the die.
set pin_tracks [dict create]
proc place_edge_pins {names layers x0 y0 x1 y1 inward length} {
  global pin_tracks
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    lassign $inward dx dy
    set x [expr {$x0 + ($x1 - $x0) * $fraction + $dx * $length / 2}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction + $dy * $length / 2}]
    if {$dx != 0} {
      set size [list $length $width]
      set y [nearest_track $layer $y]
      set key [list $layer $x0 $y]
    } else {
      set size [list $width $length]
      set x [nearest_track $layer $x]
      set key [list $layer $x $y0]
    }
    if {[dict exists $pin_tracks $key]} {
      error "pins: $name and [dict get $pin_tracks $key] fall on one $layer track"
    }
    dict set pin_tracks $key $name
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# Neighbor feed, register port and test pins enter the west edge in the channels between tile rows.
# The feed takes the channel level with the hub's upper edge, where the reset synchronizer that
# closes nbr_ready sits. In the channel below the hub nbr_ready missed its budget by 38 ps.
set feed [port_names {nbr_valid nbr_ready nbr_data}]
set register [port_names {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set test [port_names {scan_en test_mode scan_in scan_out}]
place_edge_pins $register $horizontal_pin_layers 0 [expr {$side + $m}] 0 [expr {$pitch - $m}] {1 0} $pin_length
place_edge_pins $feed $horizontal_pin_layers 0 [expr {$pitch + $side + $m}] 0 [expr {2 * $pitch - $m}] {1 0} $pin_length
place_edge_pins $test $horizontal_pin_layers 0 [expr {2 * $pitch + $side + $m}] 0 [expr {3 * $pitch - $m}] {1 0} $pin_length

# Pair forces leave the south edge at the mouth of the channel under the hub's left edge, which no
# tile's pins face. At the mouth of the next channel east they ran beside the south stage's buses.
set force_x0 [expr {$pitch + $tile_offset + $side + $m}]
set force_x1 [expr {2 * $pitch + $tile_offset - $m}]
place_edge_pins [port_names $south_pins] $vertical_pin_layers $force_x0 0 $force_x1 0 {0 1} $pin_length

# Clock, reset and descriptor pins sit on the notch's lower edge above the hub, clock at the elbow.
place_edge_pins [port_names $notch_lower_pins] $vertical_pin_layers [expr {$notch_x + $m}] $notch_y [expr {$notch_x + $pitch - $m}] $notch_y {0 -1} $pin_length

# Gradient pins sit on the notch's left edge just above the elbow.
place_edge_pins [port_names $notch_left_pins] $horizontal_pin_layers $notch_x [expr {$notch_y + $m}] $notch_x [expr {$notch_y + $pitch - $m}] {-1 0} $pin_length

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no edge, first [lindex $unplaced 0]"
}
# Every pin's centre on a track of its layer, as placed.
set off_track {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set tech_layer [$box getTechLayer]
      set grid [$block findTrackGrid $tech_layer]
      if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
if {[llength $off_track]} {
  error "pins: [llength $off_track] pins lie off their layer's tracks, first [lindex $off_track 0]"
}
puts "pins: [llength [$block getBTerms]] ports, every pin on a track of its layer"

# SCAN FLOPS
source flow/tcl/scan_swap.tcl

# HELD CELLS
# Cells whose names start with prefix, or match pattern if one is given, and do not match exclude,
# are spread evenly over the rows of a box, with a gap
# between neighbours, and held (FIRM) through the first global placement. Boxes are in um.
set dbu [$block getDbUnitsPerMicron]
proc hold_cells {prefix x0 y0 x1 y1 {pattern ""} {exclude ""} {given {}}} {
  global dbu
  set block [ord::get_db_block]
  set cell_gap [expr {round(0.54 * $dbu)}]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]

  set members {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    # Only the unit's own cells: cells of a module kept inside it (a name with '/') are placed freely.
    set name [$inst getName]
    if {[llength $given] > 0} {
      if {[dict exists $given $name]} {
        lappend members $inst
      } elseif {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {($pattern ne "" ? [string match $pattern $name] :
         [string match "$prefix.*" $name] && [string first / $name] < 0) &&
        ($exclude eq "" || ![string match $exclude $name])} {
      lappend members $inst
    } elseif {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $members] == 0} {
    error "held cells: no cell of $prefix found"
  }

  set box_rows {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend box_rows [list [$box yMin] $candidate]
    }
  }
  set box_rows [lsort -integer -index 0 $box_rows]

  # Cells go row by row from the bottom, evenly over the rows.
  set count [llength $members]
  set row_count [llength $box_rows]
  set index 0
  set row_index 0
  set x $x0
  foreach inst $members {
    set wanted [expr {$index * $row_count / $count}]
    if {$wanted > $row_index} {
      set row_index $wanted
      set x $x0
    }
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$row_index >= $row_count} {
        error "held cells: $prefix does not fit between y [expr {$y0 / $dbu}] and [expr {$y1 / $dbu}] um (x $x0 to $x1, $row_count rows)"
      }
      lassign [lindex $box_rows $row_index] y placement_row
      set site [[$placement_row getSite] getWidth]
      set origin [[$placement_row getBBox] xMin]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $width > $x1} {
        incr row_index
        set x $x0
        continue
      }
      set blocked 0
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox1 > $x && $ox0 < $x + $width && $oy1 > $y && $oy0 < $y + [[$inst getMaster] getHeight]} {
          set blocked $ox1
          break
        }
      }
      if {$blocked} {
        set x $blocked
        continue
      }
      break
    }
    $inst setOrient [$placement_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $cell_gap}]
    incr index
  }
  puts [format "held cells %s: %d cells in x %.2f to %.2f um, y %.2f to %.2f um" $prefix $count \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# SCAN HEADS
lassign $scan_head_box x0 y0 x1 y1
hold_cells scan_head $x0 $y0 $x1 $y1 "scan_head*"

# Each link register stands halfway between the head box and the tile scan input that it drives,
# moved out of any tile into the nearest channel, so that both halves of the way fit a cycle: beside
# the first tile, the head to link path of the chain to tile 4 crossed about 900 um and missed by
# 166.8 ps after the tree (top-14c).
proc channel_point {x y size} {
  global dbu macro_halo
  set block [ord::get_db_block]
  set moved 1
  set rounds 0
  while {$moved && $rounds < 4} {
    set moved 0
    incr rounds
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set bx0 [expr {[$box xMin] / double($dbu) - $macro_halo - $size}]
      set by0 [expr {[$box yMin] / double($dbu) - $macro_halo - $size}]
      set bx1 [expr {[$box xMax] / double($dbu) + $macro_halo + $size}]
      set by1 [expr {[$box yMax] / double($dbu) + $macro_halo + $size}]
      if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
        continue
      }
      set best {}
      foreach {cx cy} [list $bx0 $y $bx1 $y $x $by0 $x $by1] {
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $cx $cy]
        }
      }
      lassign $best d x y
      set moved 1
    }
  }
  set die [$block getDieArea]
  set x [expr {max($size, min([$die xMax] / double($dbu) - $size, $x))}]
  set y [expr {max($size, min([$die yMax] / double($dbu) - $size, $y))}]
  return [list $x $y]
}

set head_x [expr {([lindex $scan_head_box 0] + [lindex $scan_head_box 2]) / 2.0}]
set head_y [expr {([lindex $scan_head_box 1] + [lindex $scan_head_box 3]) / 2.0}]
foreach inst [$block getInsts] {
  if {![string match "scan_link*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set pin ""
  while {$net ne "NULL" && $pin eq ""} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
        break
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          set next [$out getNet]
        }
      }
    }
    set net $next
  }
  if {$pin eq ""} {
    error "scan links: [$inst getName] reaches no tile"
  }
  lassign [$pin getAvgXY] found px py
  set px [expr {$px / $dbu}]
  set py [expr {$py / $dbu}]
  lassign [channel_point [expr {($head_x + $px) / 2.0}] [expr {($head_y + $py) / 2.0}] 2.5] lx ly
  puts [format "scan links: %s at %.1f %.1f um, for %s at %.1f %.1f um" [$inst getName] $lx $ly \
    [[$pin getInst] getName] $px $py]
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  hold_cells [$inst getName] [expr {$lx - 2.0}] [expr {$ly - 2.0}] [expr {$lx + 2.0}] [expr {$ly + 2.0}] $pattern
}

# STAGE FEEDS
# The hub's broadcast and load registers drive every channel stage on one net each, and such a net's
# tree ran its trunk along the west channel from one stage to the next (230 of the 465 nets across
# that channel beside row 1 on the placed top-11b database). Each listed stage gets its own buffer on
# those nets, held at the hub corner that faces the stage's horizontal channel, so that every feed
# leaves the hub in its own channel. Buffers change no logic.
foreach {stage box} $stage_feeds {
  set master [[ord::get_db] findMaster $stage_feed_buffer]
  if {$master eq "NULL"} {
    error "stage feeds: no cell $stage_feed_buffer"
  }
  set feeds {}
  foreach net [$block getNets] {
    set name [$net getName]
    set listed 0
    foreach pattern $stage_feed_nets {
      if {[string match $pattern $name]} {
        set listed 1
        break
      }
    }
    if {!$listed} {
      continue
    }
    set inside {}
    set outside 0
    foreach iterm [$net getITerms] {
      if {[string match "$stage.*" [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        lappend inside $iterm
      } elseif {[$iterm isInputSignal]} {
        incr outside
      }
    }
    if {[llength $inside] && $outside} {
      lappend feeds [list $net $inside]
    }
  }
  if {![llength $feeds]} {
    error "stage feeds: no shared net reaches $stage"
  }
  set index 0
  foreach feed $feeds {
    lassign $feed net inside
    set buffer [odb::dbInst_create $block $master "${stage}_feed.b$index"]
    set fed [odb::dbNet_create $block "${stage}_feed_n$index"]
    foreach iterm $inside {
      $iterm disconnect
      $iterm connect $fed
    }
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } else {
        $iterm connect $fed
      }
    }
    incr index
  }
  puts "stage feeds: $index buffers for $stage"
  lassign $box x0 y0 x1 y1
  hold_cells ${stage}_feed $x0 $y0 $x1 $y1
}

# CHANNEL STAGES
# Each stage of channel registers is held in its box from the settings. A placement region would do
# the same, but global placement diverges on regions this narrow beside the tiles (GPL-0304).
foreach {stage box} $channel_stages {
  lassign $box x0 y0 x1 y1
  if {[dict exists $stage_results $stage]} {
    hold_cells $stage $x0 $y0 $x1 $y1 "" "$stage.group_*"
    lassign [dict get $stage_results $stage] x0 y0 x1 y1
    hold_cells ${stage}_results $x0 $y0 $x1 $y1 "$stage.group_*"
  } else {
    hold_cells $stage $x0 $y0 $x1 $y1
  }
}

# MERGE BLOCKS
# The gates of a kept merge module, held where the merged buses meet.
foreach {unit box} $merge_blocks {
  lassign $box x0 y0 x1 y1
  hold_cells $unit $x0 $y0 $x1 $y1 "$unit/*"
}

# HUB BLOCKS
# The weight store is held in the hub. Left free, its flops spread along the channel toward
# the register port pins, and the read and write selects crossed 250 um of channel twice.
foreach {unit box} $hub_blocks {
  lassign $box x0 y0 x1 y1
  hold_cells $unit [expr {$x0 * $pitch + $macro_halo}] [expr {$y0 * $pitch}] [expr {$x1 * $pitch}] [expr {$y1 * $pitch}] \
    "" "u_result_merge.u_force_queue.head_*"
}

# FORCE QUEUE HEAD
# The head registers leave the queue's hub box for the channel above the force pins.
lassign $force_head_box x0 y0 x1 y1
hold_cells force_head $x0 $y0 $x1 $y1 "u_result_merge.u_force_queue.head_*"

# The gates between force_ready and the registers it reaches stand there too: left free, the placer
# put the head's load enable logic between the pin and the hub, and the path from the pin to the
# head registers took 394 ps of its 324 (top-14c, after the tree).
set cone [dict create]
set frontier [list [[$block findBTerm force_ready] getNet]]
for {set depth 0} {$depth < $force_cone_depth && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
if {[dict size $cone] == 0} {
  error "force cone: no gate behind force_ready"
}
lassign $force_cone_box x0 y0 x1 y1
hold_cells force_cone $x0 $y0 $x1 $y1 "" "" $cone

write_db $build/2_1_floorplan.odb
