# TILE CLOCK BALANCE
# A tile's registers see the clock at its pin plus the insertion delay that its Liberty states. The tree
# builder balances that only roughly, so a tile whose registers come early against the mean of the top's
# own registers gets buffers ahead of its clock pin until it lies within the tolerance. Late arrivals at
# the slow corner are compared throughout.
source flow/tcl/port_balance.tcl
set liberty [open $::env(TILE_VIEWS)/desc_tile_SS.lib]
set text [read $liberty]
close $liberty
if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> tile_insertion]} {
  error "clock balance: the tile's Liberty states no clock insertion"
}

# A BUFx stage is put between a tile's clock pin and its net, beside the pin. The cell and net are made
# in odb, since insert_buffer on a single load crashed in this OpenROAD.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count 0
proc delay_clock_pin {pin} {
  global delay_master delay_count
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set name "clock_delay_$delay_count"
  incr delay_count
  set buffer [odb::dbInst_create $block $delay_master $name]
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

set tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "desc_tile"} {
    lappend tile_pins [get_pins [$inst getName]/clk]
  }
}

for {set round 0} {$round < $tile_clock_rounds} {incr round} {
  set mean [register_mean]
  set added 0
  foreach pin $tile_pins {
    set arrival [expr {[get_property $pin arrival_max_rise] + $tile_insertion}]
    if {$mean - $arrival > $tile_clock_tolerance} {
      delay_clock_pin $pin
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

set mean [register_mean]
puts [format "clock balance: top registers %.1f ps at SS, tile insertion %.1f ps" $mean $tile_insertion]
foreach pin $tile_pins {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "clock balance: %s %.1f ps at the pin, registers %+.1f ps from the top's mean" \
    [get_full_name $pin] $arrival [expr {$arrival + $tile_insertion - $mean}]]
}

# PORT REGISTER BALANCE
# Late port register groups are hung on a near tile clock pin through delay buffers, and early port
# registers get delay buffers on their leaf nets (flow/tcl/port_balance.tcl), with parasitics
# estimated from placement after each step.
balance_port_registers port_clock_delay $port_clock_tolerance $port_clock_rounds -placement \
  [expr {[info exists port_clock_late_reach] ? $port_clock_late_reach : 0}]
