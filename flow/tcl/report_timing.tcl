# FUNCTIONAL TIMING BY CORNER
# Figures are taken as sign-off's func mode sees them, with the test controls held at 0.
file mkdir $build/reports
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls

set summary [open $build/reports/${stage}_summary.txt w]
foreach name $corners {
  set scene [sta::find_scene $name]
  set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $name $setup_wns $setup_tns $hold_wns $hold_tns]
  puts [format "$stage %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 10 -digits 1 > $build/reports/${stage}_hold_$name.rpt
  report_clock_skew -scenes $name -digits 1 > $build/reports/${stage}_clock_$name.rpt
  report_clock_latency -scenes $name -digits 1 >> $build/reports/${stage}_clock_$name.rpt
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $summary [format "cells %d\narea_um2 %.1f" $cells $area]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_design_rules.rpt
unset_case_analysis $test_controls
