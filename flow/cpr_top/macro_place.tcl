source $::env(TOP_SCRIPTS)/die_plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [plan_dbu]
set plan [plan_geometry]
set master [partition_master]
set width [dict get $plan width]

# A partition's pins are on its own tracks; the copies are moved west, by
# less than a track, until their pins stand on the top's tracks, R180 too.
set pin_centre ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [$mterm getBBox]
  set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  break
}
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set first_track [lindex $tracks 0]
set step [expr {[lindex $tracks 1] - $first_track}]

# Each polarization's ring takes two columns: 0 north-west, 1 north-east,
# 2 south-east, 3 south-west. The south row is turned, so that every pin
# faces the middle channel.
foreach entry [plan_partitions] {
  lassign $entry inst polarization index
  set column [expr {($polarization eq "y" ? 2 : 0) + ($index in {1 2} ? 1 : 0)}]
  if {$index in {0 1}} {
    set orientation R0
    set y [dict get $plan north]
    set centre [expr {[lindex [dict get $plan columns] $column] + $pin_centre}]
  } else {
    set orientation R180
    set y [dict get $plan south]
    set centre [expr {[lindex [dict get $plan columns] $column] + $width - $pin_centre}]
  }
  set x [expr {[lindex [dict get $plan columns] $column] - ($centre - $first_track) % $step}]
  place_macro -macro_name [$inst getName] -location [list [plan_microns $x] [plan_microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "partition %s at (%.3f %.3f) %s, column %d" [$inst getName] \
    [plan_microns [$box xMin]] [plan_microns [$box yMin]] $orientation [expr {$column + 1}]]
}

# keep-out: no cells, and no wires below the top's power layers
lassign [dict get $plan keepout] x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    lappend blocked [$layer getName]
  }
}
puts [format "keep-out (%.3f %.3f) (%.3f %.3f): placement and %s blocked" \
  [plan_microns $x1] [plan_microns $y1] [plan_microns $x2] [plan_microns $y2] $blocked]

# Rows that reach into the keep-out or its halo end a halo west of it, where
# the grid below the mesh stops too.
lassign [plan_halo] halo_x halo_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 - $halo_y || [$box xMax] <= $x1 - $halo_x} continue
  set site [$row getSite]
  set sites [expr {($x1 - $halo_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient $direction $sites $spacing
  }
}

# Side channels hold no cells: their rows would be too short for taps.
foreach entry [plan_partitions] {
  set box [[lindex $entry 0] getBBox]
  foreach other [plan_partitions] {
    set neighbour [[lindex $other 0] getBBox]
    if {[$neighbour yMin] != [$box yMin] || [$neighbour xMin] <= [$box xMax]} continue
    if {[$neighbour xMin] - [$box xMax] > 2 * [dict get $plan side]} continue
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [$neighbour xMin] [$box yMax]
    puts [format "side channel (%.3f %.3f) (%.3f %.3f), %.3f um" [plan_microns [$box xMax]] [plan_microns [$box yMin]] \
      [plan_microns [$neighbour xMin]] [plan_microns [$box yMax]] [plan_microns [expr {[$neighbour xMin] - [$box xMax]}]]]
  }
}
