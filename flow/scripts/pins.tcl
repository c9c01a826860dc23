source $::env(FLOW_SCRIPTS)/pin_plan.tcl
check_pin_plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(CORE_MARGIN)

# Groups are spread evenly along each edge, from one corner margin to the
# other. The last group is laid out from the far corner inward, so that the
# neighbour links of two blocks side by side pair pin for pin.
foreach edge {south north west east} {
  set groups [pin_groups $edge]
  if {[llength $groups] == 0} continue
  set layer [pin_layer $edge]
  set pitch [pin_pitch $edge]

  if {$edge in {south north}} {
    set start [expr {[$die xMin] / double($dbu) + $margin}]
    set length [expr {[$die dx] / double($dbu) - 2 * $margin}]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set start [expr {[$die yMin] / double($dbu) + $margin}]
    set length [expr {[$die dy] / double($dbu) - 2 * $margin}]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set used 0.0
  foreach group $groups {
    set used [expr {$used + [llength $group] * $pitch}]
  }
  if {$used > $length} {
    error "pins of the $edge edge need [format %.2f $used] um, the edge has [format %.2f $length]"
  }
  set gap [expr {[llength $groups] > 1 ? ($length - $used) / ([llength $groups] - 1) : 0.0}]

  set position $start
  set last [lindex $groups end]
  foreach group $groups {
    set places {}
    for {set index 0} {$index < [llength $group]} {incr index} {
      lappend places [expr {$position + ($index + 0.5) * $pitch}]
    }
    if {$group eq $last && [llength $groups] > 1} {
      set places [lreverse $places]
    }
    foreach name $group place $places {
      set coordinate [expr {($first + round(($place * $dbu - $first) / double($step)) * $step) / double($dbu)}]
      switch $edge {
        south { set location [list $coordinate [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $coordinate [expr {[$die yMax] / double($dbu)}]] }
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $coordinate] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $coordinate] }
      }
      place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
    }
    set position [expr {$position + [llength $group] * $pitch + $gap}]
  }
  puts "pins: [llength [concat {*}$groups]] on the $edge edge, [llength $groups] groups"
}
