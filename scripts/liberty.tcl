proc liberty_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

# cell -> {file area inputs outputs functions sequential clocked_on clear preset clock_gate}
proc liberty_read {paths} {
  set cells [dict create]
  foreach path $paths {
    set found 0
    set cell ""
    set pin ""
    foreach line [split [liberty_text $path] \n] {
      if {![regexp {^\s*(cell|pin|bus|direction|area|function|ff|latch|clocked_on|clear|preset|clock_gating_integrated_cell)\s*(\(([^)]*)\)|:\s*"?([^;"]*)"?\s*;)} $line -> key -> group value]} {
        continue
      }
      set group [string trim $group "\" "]
      set value [string trim $value]
      switch -- $key {
        cell {
          set cell $group
          set pin ""
          incr found
          dict set cells $cell [dict create file $path area 0 inputs {} outputs {} functions {} \
            sequential "" clocked_on "" clear "" preset "" clock_gate 0]
        }
        pin - bus {
          if {$cell ne ""} { set pin $group }
        }
        direction {
          if {$cell ne "" && $pin ne ""} {
            if {$value eq "input"} {
              dict with cells $cell { lappend inputs $pin }
            } elseif {$value eq "output"} {
              dict with cells $cell { lappend outputs $pin }
            }
          }
        }
        area {
          if {$cell ne ""} { dict set cells $cell area $value }
        }
        function {
          if {$cell ne "" && $pin ne ""} {
            dict with cells $cell { lappend functions $pin $value }
          }
        }
        ff - latch {
          if {$cell ne ""} { dict set cells $cell sequential $key }
        }
        clocked_on - clear - preset {
          if {$cell ne ""} { dict set cells $cell $key $value }
        }
        clock_gating_integrated_cell {
          if {$cell ne ""} { dict set cells $cell clock_gate 1 }
        }
      }
    }
    if {$found == 0} {
      error "no cells read from $path"
    }
  }
  return $cells
}

# Drive strength from the kit's naming, e.g. BUFx12f -> 12, INVxp67 -> 0.67.
proc cell_drive {cell} {
  if {[regexp {x(\d+)p(\d+)} $cell -> whole fraction]} {
    return "$whole.$fraction"
  }
  if {[regexp {xp(\d+)} $cell -> fraction]} {
    return "0.$fraction"
  }
  if {[regexp {x(\d+)} $cell -> whole]} {
    return $whole
  }
  return 0
}

proc cell_vt {cell} {
  if {![regexp {_([A-Z]+)$} $cell -> tag]} {
    error "no threshold tag in cell name $cell"
  }
  return $tag
}

proc is_buffer {facts} {
  set inputs [dict get $facts inputs]
  set functions [dict get $facts functions]
  return [expr {[llength $inputs] == 1 && [llength $functions] == 2
                && [dict get $facts sequential] eq ""
                && [lindex $functions 1] eq [lindex $inputs 0]}]
}

proc matches_any {cell patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc write_list {path items} {
  set channel [open $path w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

# Options of the generators: -name value pairs, then the Liberty files.
proc parse_arguments {arguments defaults} {
  set options $defaults
  while {[string match -* [lindex $arguments 0]]} {
    set name [string range [lindex $arguments 0] 1 end]
    if {![dict exists $defaults $name]} {
      error "unknown option -$name"
    }
    dict set options $name [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
  }
  if {[llength $arguments] == 0} {
    error "no Liberty files given"
  }
  dict set options libraries $arguments
  return $options
}
