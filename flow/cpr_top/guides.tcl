source $::env(TOP_SCRIPTS)/die_plan.tcl

global plan guide_of resolved
set block [ord::get_db_block]
set plan [plan_geometry]
lassign [plan_halo] halo_x halo_y

# Port buffers are put in here, not by the flow after this step, so that
# they take guides too. They are held until the guides go, or the flow's
# removal of buffers ahead of global placement would take them out. The flow
# bars its cells only after this hook, so they are barred here first.
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
odb::dbStringProperty_create $block port_buffers $port_buffers
puts "guide: [llength $port_buffers] port buffers"

# Only registers keep their unit's name in the flat netlist. A register of a
# unit takes that unit's guide in PLACE_GUIDES. A register of the top itself
# goes by data flow: into the middle channel if a partition drives or reads
# it, else with the unit that reads it, else beside the port that drives it
# (the core reset's pin register), else into the channel. A gate takes the
# guide of the registers that it feeds, or, where it feeds two guides or
# none, that of the register or port that drives it.
proc guide_of_unit {name} {
  foreach {guide patterns} $::env(PLACE_GUIDES) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $guide
      }
    }
  }
  return ""
}

# ports by the region they stand in
proc guide_of_port {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  lassign [dict get $::plan strip] x1 y1 x2 y2
  expr {$x <= $x2 ? "strip" : "east"}
}

proc is_register {master} {
  expr {[$master isSequential] || [$master isBlock]}
}

# registers, partitions and ports reached from an instance's outputs or
# inputs through gates alone
proc register_ends {inst direction} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set next {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in [list $::env(SCAN_ENABLE_PIN) $::env(SCAN_IN_PIN)]} continue
        if {$direction eq "out"} {
          set others [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        } else {
          set driver [$net getFirstOutput]
          set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq ($direction eq "out" ? "OUTPUT" : "INPUT")} {
            lappend ends [list port $bterm]
          }
        }
        foreach pin $others {
          set other [$pin getInst]
          if {[dict exists $seen [$other getName]]} continue
          dict set seen [$other getName] 1
          if {[is_register [$other getMaster]]} {
            lappend ends [list inst $other]
          } else {
            lappend next $other
          }
        }
      }
    }
    set queue $next
  }
  return $ends
}

proc guide_of_top_register {inst} {
  set loads {}
  foreach direction {out in} {
    foreach end [register_ends $inst $direction] {
      lassign $end kind object
      if {$kind eq "inst" && [[$object getMaster] isBlock]} {
        return channel
      }
      if {$direction eq "out"} {
        lappend loads $end
      }
    }
  }
  set guides {}
  foreach end $loads {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend guides [guide_of_port $object]
    } elseif {[string first . [$object getName]] >= 0} {
      lappend guides [guide_of_unit [$object getName]]
    } elseif {[dict exists $::guide_of [$object getName]]} {
      lappend guides [dict get $::guide_of [$object getName]]
    } else {
      return ""
    }
  }
  set guides [lsort -unique $guides]
  if {[llength $guides] == 1 && $guides ne ""} {
    return $guides
  }
  foreach end [register_ends $inst in] {
    lassign $end kind object
    if {$kind eq "port"} {
      return [guide_of_port $object]
    }
  }
  return channel
}

set guide_of [dict create]
set queues [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend queues channel $inst
    continue
  }
  if {![$master isSequential]} continue
  if {[string first . [$inst getName]] < 0} {
    lappend open $inst
    continue
  }
  set guide [guide_of_unit [$inst getName]]
  if {$guide eq ""} continue
  dict set guide_of [$inst getName] $guide
  dict lappend queues $guide $inst
}

# The top's registers are settled in rounds, as one may read another (the
# core reset's pin register feeds the units' reset registers).
while {[llength $open] > 0} {
  set waiting {}
  foreach inst $open {
    set guide [guide_of_top_register $inst]
    if {$guide eq ""} {
      lappend waiting $inst
      continue
    }
    dict set guide_of [$inst getName] $guide
    dict lappend queues $guide $inst
  }
  if {[llength $waiting] == [llength $open]} {
    puts "guide: registers of the top that read each other go to the channel: [lmap inst $waiting { $inst getName }]"
    foreach inst $waiting {
      dict set guide_of [$inst getName] channel
      dict lappend queues channel $inst
    }
    set waiting {}
  }
  set open $waiting
}

set top_registers [dict create]
dict for {name guide} $guide_of {
  if {[string first . $name] < 0} {
    dict lappend top_registers $guide $name
  }
}
dict for {guide names} $top_registers {
  if {$guide eq "channel"} {
    puts "guide: [llength $names] registers of the top in the channel"
  } else {
    puts "guide: registers of the top in $guide: [lsort -dictionary $names]"
  }
}

# feeds
foreach guide [dict keys $queues] {
  set queue [dict get $queues $guide]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[is_register [$source getMaster]]} continue
        set name [$source getName]
        if {[dict exists $guide_of $name]} {
          if {[dict get $guide_of $name] ne $guide} {
            dict set guide_of $name shared
          }
          continue
        }
        dict set guide_of $name $guide
        lappend next $source
      }
    }
    set queue $next
  }
}

# drivers
proc guide_of_source {inst} {
  set name [$inst getName]
  if {[dict exists $::guide_of $name] && [dict get $::guide_of $name] ne "shared"} {
    return [dict get $::guide_of $name]
  }
  if {[dict exists $::resolved $name]} {
    return [dict get $::resolved $name]
  }
  dict set ::resolved $name ""
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set guide channel
  } elseif {[$master isSequential]} {
    set guide [expr {[dict exists $::guide_of $name] ? [dict get $::guide_of $name] : ""}]
  } else {
    set guide ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set guide [guide_of_source [$driver getInst]]
      } elseif {[llength [$net getBTerms]] > 0} {
        set guide [guide_of_port [lindex [$net getBTerms] 0]]
      }
      if {$guide ne ""} break
    }
  }
  dict set ::resolved $name $guide
  return $guide
}

set resolved [dict create]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_register $master]} continue
  set name [$inst getName]
  if {[dict exists $guide_of $name] && [dict get $guide_of $name] ne "shared"} continue
  set guide [guide_of_source $inst]
  if {$guide ne ""} {
    dict set guide_of $name $guide
    incr moved
  }
}

# Port buffers stay on the side of their pin and are moved onto it once the
# guides go (release_guides.tcl), so that repair buffers the wire behind them.
foreach name $port_buffers {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} continue
    dict set guide_of $name [guide_of_port [lindex [$net getBTerms] 0]]
  }
}

# A guide is a region of the plan, less a band along the core's edge that
# stays free for cells that take no guide.
set band [expr {2 * $halo_x}]
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
lassign [dict get $plan strip] x1 y1 x2 y2
set boxes [dict create strip [list [expr {$x1 + $band}] [expr {$y1 + $band}] $x2 [expr {$y2 - $band}]]]
lassign [dict get $plan east] x1 y1 x2 y2
dict set boxes east [list $x1 [expr {$y1 + $band}] [expr {$x2 - $band}] [expr {$y2 - $halo_y}]]
dict set boxes channel [dict get $plan channel]

set groups [dict create]
foreach guide [dict keys $boxes] {
  lassign [dict get $boxes $guide] x1 y1 x2 y2
  set region [odb::dbRegion_create $block guide_$guide]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  dict set groups $guide [odb::dbGroup_create $region guide_$guide]
}
set area [dict create]
set count [dict create]
foreach guide [dict keys $boxes] {
  dict set area $guide 0.0
  dict set count $guide 0
}
dict for {name guide} $guide_of {
  if {![dict exists $groups $guide]} continue
  set inst [$block findInst $name]
  [dict get $groups $guide] addInst $inst
  set master [$inst getMaster]
  dict incr count $guide
  dict set area $guide [expr {[dict get $area $guide] + [$master getWidth] * double([$master getHeight])}]
}
set dbu [plan_dbu]
foreach guide [dict keys $boxes] {
  lassign [dict get $boxes $guide] x1 y1 x2 y2
  set cells [expr {[dict get $area $guide] / $dbu / $dbu}]
  set room [expr {($x2 - $x1) * double($y2 - $y1) / $dbu / $dbu}]
  puts [format "guide %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $guide [dict get $count $guide] \
    $cells $room [expr {100.0 * $cells / $room}]]
}
puts "guide: $moved gates take the guide of their driver, [llength [lsearch -all [dict values $guide_of] shared]] none"
