# SLOW-CORNER TIMING
estimate_parasitics -placement
file mkdir $build/reports
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "cells %d\narea_um2 %.1f\nwns_ps %.1f\ntns_ps %.1f" $cells $area [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/place_design_rules.rpt
report_tns > $build/reports/place_tns.rpt
report_wns >> $build/reports/place_tns.rpt
report_design_area >> $build/reports/place_tns.rpt
