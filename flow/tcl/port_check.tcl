# PORT CONNECTIONS
# open_ports returns the signal ports whose net has cells on it but whose routed wire touches none of
# the port's pin shapes: a wire point or segment on the pin's layer inside a pin box, or a via at a
# point inside it with the pin's layer as one of its two layers. The ECO's route on top-14f left the
# clk port's pin unconnected without any router message (sign-off's lvs and parasitics found it).

proc wire_touches_boxes {wire boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer ne $layer} {
          continue
        }
        if {$last eq {}} {
          set segment [list {*}$point {*}$point]
        } else {
          set segment [list {*}$last {*}$point]
        }
        lassign $segment ax ay bx by
        if {max($ax, $bx) >= $x0 && min($ax, $bx) <= $x1 && max($ay, $by) >= $y0 && min($ay, $by) <= $y1} {
          return 1
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {$last ne {}} {
        lassign $last px py
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer in $via_layers && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            return 1
          }
        }
      }
      # The path goes on from the via on its other layer.
      set layer [expr {[lindex $via_layers 0] eq $layer ? [lindex $via_layers 1] : [lindex $via_layers 0]}]
    }
  }
  return 0
}

proc open_ports {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![wire_touches_boxes $wire $boxes]} {
      lappend open [$bterm getName]
    }
  }
  return $open
}
