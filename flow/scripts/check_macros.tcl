read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]

# every macro fixed in MY on the site grid, inside the core and clear of the others
set faults {}
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "MY"} {
    lappend faults "$name is in [$inst getOrient], not MY"
  }
  if {([$box xMin] - [$core xMin]) % $site} {
    lappend faults "$name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
if {[llength $faults]} {
  error "illegal macros: [join $faults {; }]"
}
puts "macros: [llength $placed] legal in [file tail $::env(STAGE_IN)]"
