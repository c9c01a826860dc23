read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# keep-out, from the routing obstructions that the floorplan left in the block
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $corners
  } elseif {$corners ne $keepout} {
    error "routing obstructions at $keepout and $corners: expected the keep-out alone"
  }
}
if {$keepout eq ""} {
  error "the block has no keep-out"
}
lassign $keepout keepout_x keepout_y keepout_right keepout_top
if {$keepout_right != [$die xMax] || $keepout_top != [$die yMax]} {
  error "the keep-out $keepout is not in the north-east corner of the die"
}

# The abstract closes every layer in use over the whole die. Layers below
# the mesh are then opened over the keep-out, where the chip places its
# process monitor.
set full $::env(VIEW_LEF).full
write_abstract_lef -bloat_occupied_layers $full
set channel [open $full]
set lines [split [read $channel] \n]
close $channel

set open_below [[$tech findLayer $::env(VIEW_OPEN_BELOW)] getNumber]
set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set south_band "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns $keepout_y]"
set west_band "[microns [$die xMin]] [microns $keepout_y] [microns $keepout_x] [microns [$die yMax]]"

set written {}
set opened {}
set layer ""
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
    set section ""
  } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
    set layer [$tech findLayer [lindex $words 1]]
    if {$layer eq "NULL"} {
      error "abstract obstruction on an unknown layer: $line"
    }
  } elseif {$section eq "obs" && [lindex $words 0] eq "RECT" && [$layer getNumber] < $open_below} {
    set corners [lrange $words 1 4]
    foreach value $corners reference $die_microns {
      if {abs($value - $reference) > 1.0 / $dbu} {
        error "[$layer getName] is obstructed at $corners, not over the whole die"
      }
    }
    regexp {^\s*} $line indent
    lappend written "${indent}RECT  $south_band ;" "${indent}RECT  $west_band ;"
    lappend opened [$layer getName]
    continue
  }
  lappend written $line
}
if {![llength $opened]} {
  error "the abstract obstructs no layer below $::env(VIEW_OPEN_BELOW)"
}

set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel [join $written \n]
close $channel
file delete $full
puts [format "abstract: keep-out (%s %s) to (%s %s) um left open on %s" [microns $keepout_x] [microns $keepout_y] \
  [microns $keepout_right] [microns $keepout_top] [join $opened { }]]
