set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge $::env(MACRO_EDGE)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# On the east edge the pins on a macro's west side face the logic as it
# stands; on the west edge it is mirrored.
set orientation [expr {$edge eq "east" ? "R0" : "MY"}]

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# hold cell area, for the room kept in front of each macro's pins
set channel [open $::env(HOLD_CELLS_FILE)]
set hold_cells [split [string trim [read $channel]] \n]
close $channel
set hold_area [lindex [lsort -real [lmap name $hold_cells {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}]] 0]

# Macros are stacked from the north-east (or north-west) corner down, flush
# with the core edge, since rows under 14 um beside a macro get no taps.
set top [$core yMax]
foreach inst $macros {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # the pins' offset puts them on the routing tracks of their layer
  set pin_box ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_box [$mterm getBBox]
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
  set tracks [[$block findTrackGrid $pin_layer] getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [expr {$top - $height}]
  set y [expr {$y - (($y + $pin_centre - [lindex $tracks 0]) % $step)}]
  if {$edge eq "east"} {
    set x [expr {[$core xMax] - $width}]
  } else {
    set x [$core xMin]
  }
  if {$y < [$core yMin]} {
    error "macros do not fit on the $edge edge of the core"
  }

  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED

  # Room for the hold buffers of every input, kept free of other cells by a
  # soft blockage that global placement honours and repair may fill.
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set room [expr {$inputs * $::env(HOLD_BUFFERS_PER_MACRO_INPUT) * $hold_area}]
  set depth [expr {round($room / ($height / double($dbu)) / ($::env(OUTLINE_UTILIZATION) / 100.0) * $dbu)}]
  set halo [expr {round($halo_x * $dbu)}]
  if {$edge eq "east"} {
    set x_room [list [expr {$x - $halo - $depth}] [expr {$x - $halo}]]
  } else {
    set x_room [list [expr {$x + $width + $halo}] [expr {$x + $width + $halo + $depth}]]
  }
  if {[lindex $x_room 0] <= [$core xMin] || [lindex $x_room 1] >= [$core xMax]} {
    error "no room for the hold buffers of [$inst getName] in the core"
  }
  set blockage [odb::dbBlockage_create $block [lindex $x_room 0] $y [lindex $x_room 1] [expr {$y + $height}]]
  $blockage setSoft
  puts [format "macro %s at (%.3f %.3f) %s, hold room %.2f um deep for %d inputs" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation [expr {$depth / double($dbu)}] $inputs]

  set top [expr {$y - round(2 * $halo_y * $dbu)}]
}
