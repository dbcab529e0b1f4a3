set block [ord::get_db_block]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# MACRO LEGALITY
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ne "FIRM"} {
    lappend illegal "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
  if {[$box xMin] % $site_width || [$box yMin] % $site_height} {
    lappend illegal "$name is off the row and site grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $illegal]} {
  error "macros: [join $illegal {; }]"
}
puts "macros: [llength $macros] placed legally"
