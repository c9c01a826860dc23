source $::env(FLOW_SCRIPTS)/pin_plan.tcl
check_pin_plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(CORE_MARGIN)

# each edge from one corner margin to the other
foreach edge {south north west east} {
  set groups [pin_groups $edge]
  if {[llength $groups] == 0} continue
  if {$edge in {south north}} {
    set start [expr {[$die xMin] / double($dbu) + $margin}]
    set length [expr {[$die dx] / double($dbu) - 2 * $margin}]
  } else {
    set start [expr {[$die yMin] / double($dbu) + $margin}]
    set length [expr {[$die dy] / double($dbu) - 2 * $margin}]
  }
  place_pin_groups $edge $groups $start $length
}
