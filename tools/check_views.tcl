# VIEW CHECK
# A hardened level's Liberty view against the level's own timing: for every output pin with a
# rising_edge arc on clk, the view's cell_rise at the table's first and last load against the arrival
# that the level's final database, extraction and SDC (without drivers, as the views stage reads them)
# give with that load on every output. Loads are set before the extraction is read again, since
# OpenSTA times a load set after the extraction wrongly until then. A view that write_timing_model
# wrote before any timing query in its session read res_valid 22 to 43 ps early at SS (DR27 in the
# design review). Fails on a pin off by more than TOLERANCE_PS, a missing input or an unparsed view.
# Environment: CORNER, LEVEL, BUILD_DIR (the level's folder), VIEW (the Liberty file), TOLERANCE_PS.
set corner $::env(CORNER)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 20.0}]
foreach file [list $build/6_final.odb $build/6_final_$corner.spef $view flow/sdc/${level}_func.sdc] {
  if {![file readable $file]} {
    puts "FAIL views: $file is missing"
    exit 1
  }
}

# THE VIEW'S TABLES
set stream [open $view]
set text [read $stream]
close $stream
set tables [dict create]
# Each pin's text runs to the next pin (Tcl's regexp takes one greediness for a whole expression, so
# the view is cut at the pins instead).
set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $text]
for {set k 0} {$k < [llength $starts]} {incr k} {
  set from [lindex $starts $k 0]
  set to [expr {$k + 1 < [llength $starts] ? [lindex $starts [expr {$k + 1}] 0] - 1 : [string length $text] - 1}]
  set body [string range $text $from $to]
  if {![regexp {^pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;} $body -> pin]} {
    continue
  }
  if {[regexp {related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*rising_edge\s*;\s*cell_rise\([^)]*\)\s*\{\s*index_1\("([^"]+)"\)\s*;\s*values\("([^"]+)"\)} $body -> index values]} {
    dict set tables $pin [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
}
if {[dict size $tables] == 0} {
  puts "FAIL views: no rising_edge cell_rise table on an output pin in $view"
  exit 1
}
puts "views: [dict size $tables] output pins with a clk-to-output table in $view"

# THE LEVEL'S OWN TIMING
source flow/tcl/read_kit.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final_$corner.spef

# A port by its name; OpenSTA reads a bus bit's brackets as its index.
proc exact_port {name} {
  set port [get_ports -quiet [list $name]]
  if {[llength $port] != 1} {
    puts "FAIL views: no port $name in the database"
    exit 1
  }
  return $port
}

# Arrival at an output port from the end report, in ps.
proc port_arrival {port} {
  sta::redirect_string_begin
  report_checks -rise_to [exact_port $port] -path_delay max -format end -digits 2
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+\(output\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name required actual slack] && $name eq $port} {
      return $actual
    }
  }
  return ""
}

set failures 0
set worst 0.0
set worst_name ""
set compared 0
foreach end {first last} {
  set first_pin [lindex [dict keys $tables] 0]
  set loads [lindex [dict get $tables $first_pin] 0]
  set load [expr {$end eq "first" ? [lindex $loads 0] : [lindex $loads end]}]
  dict for {pin table} $tables {
    set_load $load [exact_port $pin]
  }
  read_spef $build/6_final_$corner.spef
  dict for {pin table} $tables {
    lassign $table index values
    set at [lsearch -exact -real $index $load]
    if {$at < 0} {
      puts "FAIL views: $pin has no column at $load fF"
      incr failures
      continue
    }
    set expected [lindex $values $at]
    set actual [port_arrival $pin]
    if {![string is double -strict $actual]} {
      puts "FAIL views: no arrival at $pin"
      incr failures
      continue
    }
    incr compared
    set error [expr {$expected - $actual}]
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_name "$pin at $load fF"
    }
    if {abs($error) > $tolerance} {
      incr failures
      if {$failures <= 10} {
        puts [format "FAIL views: %s at %s fF reads %.1f ps in the view, %.1f ps timed (%+.1f)" $pin $load $expected $actual $error]
      }
    }
  }
}
puts [format "views: %d pin and load pairs compared, worst %+.1f ps (%s), %d over %.1f ps" $compared $worst $worst_name $failures $tolerance]
if {$failures} {
  exit 1
}
