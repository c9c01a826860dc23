# Ports of one edge, in groups, from PINS_SOUTH, PINS_NORTH, PINS_WEST or
# PINS_EAST: a list of groups, each a list of name patterns.
proc pin_groups {edge} {
  set variable PINS_[string toupper $edge]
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
        error "pin pattern $pattern on the $edge edge matches no port"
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
proc check_pin_plan {} {
  set placed {}
  foreach edge {south north west east} {
    foreach group [pin_groups $edge] {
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
