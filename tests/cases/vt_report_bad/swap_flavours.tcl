read_db $::env(ODB_IN)
set block [ord::get_db_block]
set from $::env(FROM)                ;# flavour suffix SL, R or L
set to $::env(TO)

# CELLS BY FLAVOUR
# Counted as tools/vt_report.tcl counts them: standard cells by the suffix of their master.
set count [dict create SL 0 R 0 L 0]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|R|L)$} [$master getName] -> stem flavour]} {
    continue
  }
  dict incr count $flavour
  if {$flavour eq $from} {
    lappend candidates [list $inst $stem]
  }
}
set cells [expr {[dict get $count SL] + [dict get $count R] + [dict get $count L]}]
proc shares {count cells} {
  set text {}
  foreach flavour {SL R L} {
    lappend text [format "%s %.1f%%" $flavour [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  return [join $text ", "]
}
puts "before: [shares $count $cells] of $cells cells"

# SWAP
# Cells take the other flavour's master in instance order until the share asked for is reached.
if {[info exists ::env(TO_AT_LEAST)]} {
  set needed [expr {int(ceil($::env(TO_AT_LEAST) / 100.0 * $cells)) - [dict get $count $to]}]
} else {
  set needed [expr {[dict get $count $from] - int(floor($::env(FROM_AT_MOST) / 100.0 * $cells))}]
}
set swapped 0
foreach candidate $candidates {
  if {$swapped >= $needed} {
    break
  }
  lassign $candidate inst stem
  set master [[ord::get_db] findMaster $stem$to]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped < $needed} {
  error "swap_flavours: $swapped of $needed cells changed from $from to $to"
}
dict incr count $from -$swapped
dict incr count $to $swapped
puts "after: [shares $count $cells], $swapped cells changed from $from to $to"

write_db $::env(ODB_OUT)
