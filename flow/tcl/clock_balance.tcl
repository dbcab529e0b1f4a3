# TILE CLOCK BALANCE
# A tile's registers see the clock at its pin plus the insertion delay that its Liberty states. The tree
# builder balances that only roughly, so a tile whose registers come early against the mean of the top's
# own registers gets buffers ahead of its clock pin until it lies within the tolerance. Late arrivals at
# the slow corner are compared throughout.
set liberty [open $::env(TILE_VIEWS)/desc_tile_SS.lib]
set text [read $liberty]
close $liberty
if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> tile_insertion]} {
  error "clock balance: the tile's Liberty states no clock insertion"
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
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
# Port budgets count from the mean clock arrival, and sign-off holds every register on a port path
# within 5% of the period of that mean. The tree builder leaves a register group far from the root
# early (the force queue's head registers above the force pins came 100 ps before the mean in
# top-14b, and force_ready missed their load enables by that much). A delay buffer goes ahead of the
# early port registers on each leaf net, beside them, round by round until they lie within the
# tolerance. Registers that come late are reported, not moved: raising them a level up the tree
# made them later still (the upper nets lie far from them; trial on top-14a's tree).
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

set port_delay_count 0
proc delay_port_registers {clock_net pins} {
  global delay_master port_delay_count
  set block [ord::get_db_block]
  set name "port_clock_delay_$port_delay_count"
  incr port_delay_count
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set sx 0
  set sy 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    incr sx [$box xMin]
    incr sy [$box yMin]
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
  $buffer setPlacementStatus PLACED
}

set port_pins [port_register_clock_pins]
if {[llength $port_pins] == 0} {
  error "clock balance: no register on a port path found"
}
for {set round 0} {$round < $port_clock_rounds} {incr round} {
  set mean [register_mean]
  set early [dict create]
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $mean - $arrival > $port_clock_tolerance} {
      dict lappend early [[sta::sta_to_db_pin $pin] getNet] $pin
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  set moved 0
  dict for {net pins} $early {
    delay_port_registers $net $pins
    incr moved [llength $pins]
  }
  puts "clock balance: round $round, $moved early port registers on [dict size $early] leaf nets delayed"
  estimate_parasitics -placement
}
set mean [register_mean]
set low 0.0
set high 0.0
set offsets {}
foreach pin $port_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
  lappend offsets [list $offset [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 9] {
  puts [format "clock balance: latest port register %s %+.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "clock balance: %d port registers from %+.1f to %+.1f ps of the mean %.1f ps at SS" \
  [llength $port_pins] $low $high $mean]
