set corner $::env(CORNER)
set mode $::env(MODE)
set tile_cell desc_tile
set top_cell shehnai_desc
set report_dir $::env(REPORT_DIR)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# A missing input stops the run at once, since nothing after it would mean anything.
proc require {file what} {
  if {![file readable $file]} {
    puts "FAIL $what: $file is missing"
    exit 1
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "$message\n"
  }
  return [list $code $text]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# INPUTS
set tile_netlist $::env(TILE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set tile_spef $::env(TILE_SPEF)
set top_spef $::env(TOP_SPEF)
set sdc flow/sdc/${top_cell}_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
require $tile_netlist "tile netlist"
require $top_netlist "top netlist"
require $top_spef "top parasitics"
require $tile_spef "tile parasitics"
require $sdc "constraints"
# A copy can be given its own parasitics, as a list of instance and file.
set copy_spefs {}
if {[info exists ::env(TILE_SPEF_BY_COPY)]} {
  set copy_spefs $::env(TILE_SPEF_BY_COPY)
}
dict for {copy file} $copy_spefs {
  require $file "parasitics of $copy"
}
file mkdir $report_dir
set start [clock seconds]

# LIBERTY
# Only the kit's cells are read: the tile is timed from its own netlist, never from its timing views.
# The kit's timing groups on output pins are known and harmless (STA-1212).
suppress_msg 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    require $libraries/$file "Liberty"
    read_liberty $libraries/$file
  }
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
lassign [captured {link_design $top_cell}] code text
puts -nonewline $text
if {$code} {
  puts "FAIL link: $top_cell does not link"
  exit 1
}
# Taps, fillers and decaps have no Liberty and are expected as black boxes; any other missing module is a fault.
set missing {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $text] {
  if {![string match TAPCELL_* $module] && ![string match FILLER* $module] && ![string match DECAP* $module]} {
    lappend missing $module
  }
}
if {[llength $missing]} {
  puts "FAIL link: [llength $missing] modules not found: [lrange $missing 0 4]"
  exit 1
}
if {[llength [get_lib_cells -quiet */$tile_cell]]} {
  puts "FAIL link: a Liberty view of $tile_cell is loaded"
  exit 1
}
set copies [get_cells -filter "ref_name == $tile_cell" *]
if {![llength $copies]} {
  puts "FAIL link: $top_cell holds no instance of $tile_cell"
  exit 1
}
set copy_names {}
foreach copy $copies {
  lappend copy_names [get_full_name $copy]
}
set copy_names [lsort -dictionary $copy_names]
dict for {copy file} $copy_spefs {
  if {$copy ni $copy_names} {
    puts "FAIL parasitics: $copy is no copy of $tile_cell"
    exit 1
  }
}
puts "flat: [llength $copies] copies of $tile_cell, linked after [expr {[clock seconds] - $start}] s"

# PARASITICS
# The top's extraction first, then each copy's below its instance, which stitches the nets that cross
# a copy's pins: the top's part from the top's file, the copy's part from the tile's.
proc read_parasitics {} {
  global top_spef tile_spef copy_names copy_spefs
  read_spef $top_spef
  foreach copy $copy_names {
    set file $tile_spef
    if {[dict exists $copy_spefs $copy]} {
      set file [dict get $copy_spefs $copy]
    }
    lassign [captured {read_spef -path $copy $file}] code text
    puts -nonewline $text
    if {$code} {
      fail "parasitics: $file does not read into $copy"
    }
  }
}

# Every loaded driver annotated, none in part. The report of the read named by step is kept.
proc check_annotation {step} {
  global report_dir mode corner
  set before [llength $::failures]
  lassign [captured {report_parasitic_annotation -report_unannotated}] code annotation
  set annotation_file $report_dir/flat_annotation_${mode}_${corner}_$step.rpt
  set stream [open $annotation_file w]
  puts $stream $annotation
  close $stream
  # A driver whose net has no load (an unused product bit, or a clock tree's dummy load cell, about
  # 600 in each routed netlist) has no wire to annotate and is left out. The scan stops at the 1000th
  # driver with a load, since a copy without parasitics has tens of thousands.
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitics ($step): no annotation summary from report_parasitic_annotation"
  } else {
    set loaded {}
    set dangling 0
    foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
      set pin [get_pins [string trim $name]]
      set net [get_nets -quiet -of_objects $pin]
      set loads {}
      if {[llength $net]} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      if {[llength $loads] || ([llength $net] && [llength [get_ports -quiet -of_objects $net]])} {
        lappend loaded [string trim $name]
        if {[llength $loaded] >= 1000} {
          break
        }
      } else {
        incr dangling
      }
    }
    puts "flat: $unannotated unannotated drivers, $dangling of them without a load ($step)"
    if {[llength $loaded]} {
      fail "parasitics ($step): [llength $loaded] loaded drivers (or more) have no parasitics, first [lindex $loaded 0], see $annotation_file"
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitics ($step): no count of partly annotated drivers from report_parasitic_annotation"
  } elseif {$partial > 0} {
    fail "parasitics ($step): $partial drivers are partly annotated, see $annotation_file"
  }
  # Every figure after this point would be wrong for the copies without parasitics.
  if {[llength $::failures] > $before} {
    puts "flat_timing: [llength $::failures] checks failed ($mode $corner)"
    exit 1
  }
}

read_parasitics
check_annotation read
puts "flat: parasitics read after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS
# Only a database with a clock tree is timed with propagated clocks, and the SDC then measures the port reference.
set propagated [expr {![info exists ::env(CLOCKS)] || $::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
lassign [captured {read_sdc $sdc}] code text
puts -nonewline $text
if {$code || [regexp {(Warning|Error)[^\n]*not found} $text unmatched]} {
  fail "constraints: $sdc does not apply cleanly"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Port loads set after the parasitics were read are timed wrongly until the parasitics are read again.
# Every file is read again, in the same order: the top's file read again alone left the nets across
# the copies' pins partly annotated, the clock pins' among them (3,743 drivers on top-19 at SS), and
# put the tiles' registers 45 ps earlier midway between early and late (713.6 against 758.7 ps).
read_parasitics
check_annotation reread

# CONSTRAINED ENDPOINTS
lassign [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}] code checks
puts -nonewline $checks
set stream [open $report_dir/flat_check_setup_${mode}_$corner.rpt w]
puts $stream $checks
close $stream
set unconstrained {}
if {[regexp {There (?:is|are) \d+ unconstrained endpoints?\.?\n(.*)} $checks -> listed]} {
  foreach line [split $listed "\n"] {
    set name [string trim $line]
    if {[regexp {^(Warning|Error)} $name]} {
      break
    }
    if {$name ne ""} {
      lappend unconstrained $name
    }
  }
}
if {[llength $unconstrained]} {
  fail "constrained: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
if {[regexp {There (?:is|are) (\d+) unclocked register} $checks -> count]} {
  fail "constrained: $count registers without a clock"
}
if {[regexp {There (?:is|are) (\d+) combinational loops?} $checks -> count]} {
  fail "constrained: $count combinational loops"
}
puts "flat: constraints checked after [expr {[clock seconds] - $start}] s"

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts "flat: timed after [expr {[clock seconds] - $start}] s"

# CLOCK MEANS
# Mean clock arrival on clk, midway between early and late, over every register and over the top's
# own and the tiles' apart. Here the SDC's port reference is the register nearest the mean over every
# register, while sign-off, which times the top on the tiles' views, and the flow take the top's own;
# the flow balances the tiles against those (top-18, before that balance: the tiles' mean 65.4 ps
# before the top's, and force_ready's hold 47 to 98 ps worse here than in the flow).
set clock_means {}
if {$propagated} {
  set sums [dict create all {0.0 0} top {0.0 0} tiles {0.0 0}]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    set name [get_full_name $pin]
    set part [expr {[lsearch -exact $copy_names [lindex [split $name /] 0]] >= 0 ? "tiles" : "top"}]
    foreach key [list all $part] {
      lassign [dict get $sums $key] total count
      dict set sums $key [list [expr {$total + $arrival}] [expr {$count + 1}]]
    }
  }
  foreach key {all top tiles} {
    lassign [dict get $sums $key] total count
    if {$count == 0} {
      lappend clock_means "clock mean $key: no register with a clock arrival"
      continue
    }
    lappend clock_means [format "clock mean %s: %.1f ps over %d registers" $key [expr {$total / $count}] $count]
  }
  foreach line $clock_means {
    puts "flat: $line"
  }
}

# TILE BOUNDARY
# Paths into a copy cross its input pins and paths out of it its output pins; the clock pin is no data boundary.
set into {}
set out_of {}
foreach pin [get_pins -of_objects $copies] {
  if {[get_property $pin name] eq "clk"} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend into $pin
  } else {
    lappend out_of $pin
  }
}
puts "flat: [llength $into] input and [llength $out_of] output pins on the copies"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# REPORTS
set rows {}
foreach {group pins} [list all {} into_tiles $into out_of_tiles $out_of] {
  foreach {check side} {setup max hold min} {
    if {$group eq "all"} {
      lassign [worst $side] slack from to
    } else {
      lassign [worst $side -through $pins] slack from to
    }
    if {$slack eq ""} {
      fail "boundary: no $check path $group"
      set slack none
    } else {
      set slack [format %.1f $slack]
    }
    set tns ""
    if {$group eq "all"} {
      set tns [ps [sta::total_negative_slack_cmd $side]]
    }
    lappend rows [list $group $check $slack $tns $from $to]
  }
}
set summary_file $report_dir/flat_${mode}_$corner.rpt
set stream [open $summary_file w]
puts $stream "Flat timing of $top_cell with [llength $copies] copies of $tile_cell, mode $mode, corner $corner, [expr {$propagated ? {propagated} : {ideal}}] clocks"
puts $stream "netlists $top_netlist $tile_netlist"
puts $stream "parasitics $top_spef $tile_spef"
# Port delays count from the register that the SDC picked as the mean clock arrival; in a flat
# session that mean includes the tiles' registers.
foreach reference [array names ::clock_arrival::chosen] {
  puts $stream "port reference [join [split $reference ,] { at }]"
}
foreach line $clock_means {
  puts $stream $line
}
puts $stream ""
puts $stream [format "%-13s %-6s %10s %12s  %s" paths check "WNS (ps)" "TNS (ps)" "worst path"]
foreach row $rows {
  lassign $row group check wns tns from to
  puts $stream [format "%-13s %-6s %10s %12s  %s" $group $check $wns $tns [expr {$from eq "" ? "" : "$from -> $to"}]]
}
close $stream
report_checks -path_delay max -group_path_count 20 -format end >> $summary_file
report_checks -path_delay min -group_path_count 20 -format end >> $summary_file
report_checks -path_delay max -through $into -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $summary_file
report_checks -path_delay min -through $into -format full_clock_expanded -digits 1 >> $summary_file
report_checks -path_delay max -through $out_of -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $summary_file
report_checks -path_delay min -through $out_of -format full_clock_expanded -digits 1 >> $summary_file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $summary_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $summary_file

# RESULT
foreach row $rows {
  lassign $row group check wns tns from to
  set total [expr {$tns eq "" ? "" : ", TNS $tns ps"}]
  puts "flat $mode $corner $group $check: WNS $wns ps$total, $from -> $to"
}
if {$setup_wns < 0} {
  fail "slack: setup WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  fail "slack: hold WNS [ps $hold_wns] ps"
}
puts "flat: done after [expr {[clock seconds] - $start}] s, report $summary_file"
if {[llength $failures]} {
  puts "flat_timing: [llength $failures] checks failed ($mode $corner)"
  exit 1
}
puts "flat_timing: passed ($mode $corner)"
