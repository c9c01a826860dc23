# Ports of one edge, in groups, from PINS_SOUTH, PINS_NORTH, PINS_WEST or
# PINS_EAST, or from another variable: a list of groups, each a list of name
# patterns.
proc pin_groups {edge {variable ""}} {
  if {$variable eq ""} {
    set variable PINS_[string toupper $edge]
  }
  if {![info exists ::env($variable)]} {
    return {}
  }
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set groups {}
  foreach patterns $::env($variable) {
    set group {}
    foreach pattern $patterns {
      set hits [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
      if {[llength $hits] == 0} {
        error "pin pattern $pattern of $variable matches no port"
      }
      lappend group {*}$hits
    }
    lappend groups $group
  }
  return $groups
}

proc pin_layer {edge} {
  if {$edge in {south north}} {
    return [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]
  }
  return [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)]
}

proc pin_pitch {edge} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$::env(PIN_PITCH_TRACKS) * [[pin_layer $edge] getPitch] / double($dbu)}
}

# Least length of the edge: one pitch per pin and an empty pitch between groups.
proc pin_span {edge} {
  set groups [pin_groups $edge]
  if {[llength $groups] == 0} {
    return 0.0
  }
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  expr {($count + [llength $groups] - 1) * [pin_pitch $edge]}
}

# Every signal port has exactly one place.
proc check_pin_plan {{variables {PINS_SOUTH PINS_NORTH PINS_WEST PINS_EAST}}} {
  set placed {}
  foreach variable $variables {
    foreach group [pin_groups "" $variable] {
      lappend placed {*}$group
    }
  }
  set twice [lsort [lmap name $placed { expr {[llength [lsearch -all -exact $placed $name]] > 1 ? $name : [continue]} }]]
  if {[llength $twice] > 0} {
    error "ports on two edges or in two groups: [lsort -unique $twice]"
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "port [$bterm getName] is on no edge"
    }
  }
}

# Groups are spread evenly along a stretch of one edge, from start for
# length um. The last group is laid out from the far end inward, so that the
# neighbour links of two blocks side by side pair pin for pin.
proc place_pin_groups {edge groups start length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [pin_layer $edge]
  set pitch [pin_pitch $edge]
  if {$edge in {south north}} {
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set used 0.0
  foreach group $groups {
    set used [expr {$used + [llength $group] * $pitch}]
  }
  if {$used > $length} {
    error "pins of the $edge edge need [format %.2f $used] um, the stretch has [format %.2f $length]"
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
