# Endpoints that hold repair leaves short of the margin lie on port paths
# whose window is narrower than one hold buffer: a whole buffer more breaks
# their setup. Their data cells are swapped to other flavours and sizes of
# the same function, one at a time, and where that is not enough one hold
# buffer goes in before the register and the path's other cells are sped up
# again for setup. A change stands only if hold and setup through the
# changed cell both end in margin.

# Other sizes change the footprint and need the cell placed and its nets
# routed again; other flavours keep it, so they serve on routed wires too.
proc eco_twins {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> sized]} {
    return {}
  }
  regexp {^(.*)x[0-9p]+f?$} $sized -> function
  set pattern [expr {$::eco_flavours_only ? "${sized}_ASAP7_75t_*" : "${function}x*_ASAP7_75t_*"}]
  set twins {}
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {$name eq $master || [get_property $cell dont_use]} continue
    if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name]} continue
    lappend twins $name
  }
  return [lsort -unique $twins]
}

proc eco_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
  return {}
}

# cells between the start point and the register, both left out
proc eco_data_cells {end_pin {side min}} {
  set path [lindex [find_timing_paths -path_delay $side -to $end_pin] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lappend cells $inst
  }
  return $cells
}

# worst setup and hold through a cell's output and at the endpoint
proc eco_slacks {inst end_pin} {
  set out [eco_output_pin $inst]
  set setup [expr {min([get_property $out slack_max], [get_property $end_pin slack_max])}]
  set hold [expr {min([get_property $out slack_min], [get_property $end_pin slack_min])}]
  list $setup $hold
}

proc eco_swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# best single swap of one cell by a score; the cell is left as it was if none gains
proc eco_best_swap {cells end_pin score} {
  set best {}
  set best_value [eval [list $score] [eco_slacks [lindex $cells end] $end_pin]]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach twin [eco_twins $inst] {
      eco_swap $inst $twin
      set value [eval [list $score] [eco_slacks $inst $end_pin]]
      if {$value > $best_value + 1e-3} {
        set best [list $inst $twin]
        set best_value $value
      }
      eco_swap $inst $master
    }
  }
  if {$best ne {}} {
    eco_swap {*}$best
  }
  return $best
}

proc eco_trim {hold_margin setup_margin buffer_cell} {
  set ::eco_flavours_only 0
  set ::eco_hold_margin $hold_margin
  set ::eco_setup_margin $setup_margin
  proc eco_score {setup hold} {
    expr {min($hold - $::eco_hold_margin, $setup - $::eco_setup_margin)}
  }

  set fixed 0
  set failed {}
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    set cells [eco_data_cells $end_pin]
    if {[llength $cells] == 0} {
      lappend failed $end_name
      continue
    }

    # swaps alone, while they gain
    for {set round 0} {$round < 6} {incr round} {
      lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
      if {$hold >= $hold_margin && $setup >= $setup_margin} break
      if {[eco_best_swap $cells $end_pin eco_score] eq {}} break
    }
    lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
    if {$hold >= $hold_margin && $setup >= $setup_margin} {
      incr fixed
      continue
    }

    # one hold buffer more, then swaps for setup
    incr ::eco_buffers
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $end_pin] \
      -buffer_name eco_hold_$::eco_buffers -net_name eco_hold_net_$::eco_buffers]
    set cells [eco_data_cells $end_pin]
    for {set round 0} {$round < 12} {incr round} {
      lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
      if {$hold >= $hold_margin && $setup >= $setup_margin} break
      if {[eco_best_swap $cells $end_pin eco_score] eq {}} break
    }
    lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
    if {$hold >= $hold_margin && $setup >= $setup_margin} {
      incr fixed
    } else {
      lappend failed [format "%s (setup %.2f, hold %.2f)" $end_name $setup $hold]
    }
  }
  puts "eco: [llength $ends] endpoints below the hold margin, $fixed brought into margin"
  foreach name $failed {
    puts "eco: not in margin: $name"
  }
}

# On routed wires: endpoints out of either margin get other flavours of the
# cells on their worst path, which need no new wires.
proc eco_flavour_trim {hold_margin setup_margin} {
  set ::eco_flavours_only 1
  set ::eco_hold_margin $hold_margin
  set ::eco_setup_margin $setup_margin
  proc eco_score {setup hold} {
    expr {min($hold - $::eco_hold_margin, $setup - $::eco_setup_margin)}
  }

  set fixed 0
  set failed {}
  set ends {}
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_property $end endpoint] $side]
    }
  }
  foreach entry $ends {
    lassign $entry end_pin side
    set cells [eco_data_cells $end_pin $side]
    if {[llength $cells] == 0} {
      lappend failed [get_full_name $end_pin]
      continue
    }
    for {set round 0} {$round < 12} {incr round} {
      lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
      if {$hold >= $hold_margin && $setup >= $setup_margin} break
      if {[eco_best_swap $cells $end_pin eco_score] eq {}} break
    }
    lassign [eco_slacks [lindex $cells end] $end_pin] setup hold
    if {$hold >= $hold_margin && $setup >= $setup_margin} {
      incr fixed
    } else {
      lappend failed [format "%s (setup %.2f, hold %.2f)" [get_full_name $end_pin] $setup $hold]
    }
  }
  puts "eco: [llength $ends] endpoints out of margin on the routed wires, $fixed brought into margin by flavour"
  foreach name $failed {
    puts "eco: not in margin: $name"
  }
}
