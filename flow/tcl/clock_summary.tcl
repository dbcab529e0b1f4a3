# CLOCK SUMMARY OF A HARDENED LEVEL
# A Liberty view gives only the earliest and latest clock insertion of a level. The views stage
# therefore writes the count of the level's registers on clk and their mean late arrival from its clock
# pin, in ps at the session's corner, with which the top balances its tiles' clock pins against its own
# registers (balance_tile_clocks in port_balance.tcl) and states the mean over every register, which
# flat timing reads (top-18 at SS: 122,896 tile registers at 684.7 ps against 8,429 of the top's own at
# 750.1 ps, midway between early and late).
proc write_clock_summary {file} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock summary: [get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock summary: no register on clk"
  }
  set handle [open $file w]
  puts $handle "registers $count"
  puts $handle [format "mean_arrival_ps %.2f" [expr {$total / $count}]]
  close $handle
  puts [format "clock summary: %d registers, mean late arrival %.1f ps from the clock pin" $count [expr {$total / $count}]]
}
