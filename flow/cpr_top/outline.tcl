source $::env(TOP_SCRIPTS)/die_plan.tcl

set block [ord::get_db_block]
set dbu [plan_dbu]
set site [plan_site]
set row [$site getHeight]
set column [$site getWidth]
set master [partition_master]
set width [$master getWidth]
set height [$master getHeight]
lassign [plan_halo] halo_x halo_y
plan_partitions

set channel [open $::env(SCAN_TWIN_FILE)]
array set scan_twin [string map {\n " "} [read $channel]]
close $channel

# Side channels hold no cells, and no wire below the partitions' top layer
# runs along them, so they keep only the halos.
set side [expr {2 * $halo_x}]

# The middle channel holds the channel registers, the top's own registers
# outside the units, at the placement density.
set register_area 0.0
set registers 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isSequential] || [$cell isBlock] || [string first . [$inst getName]] >= 0} continue
  if {[info exists scan_twin([$cell getName])]} {
    set cell [[ord::get_db] findMaster $scan_twin([$cell getName])]
  }
  set register_area [expr {$register_area + [$cell getWidth] * double([$cell getHeight])}]
  incr registers
}
set length [expr {4 * $width + 3 * $side}]
set register_rows [expr {int(ceil($register_area / $::env(PLACE_DENSITY) / $length / $row))}]

# It also carries the U-turns of the neighbour links of two partitions side
# by side, north and south, on the horizontal layers above the cells' own.
set links 0
foreach mterm [$master getMTerms] {
  if {[string match $::env(NEIGHBOUR_PINS) [$mterm getName]]} {
    incr links
  }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set tracks_per_dbu 0.0
set link_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $lowest && $level <= $highest && [$layer getDirection] eq "HORIZONTAL"} {
    set tracks_per_dbu [expr {$tracks_per_dbu + 1.0 / [$layer getPitch]}]
    lappend link_layers [$layer getName]
  }
}
set link_width [expr {2 * $links / $tracks_per_dbu}]

# The sum goes to the nearest whole row. Where that is less than half a row
# short, the links take the missing M4 and M6 tracks over the halos, where no
# cell stands and the partitions' pins are on M5. On trial r40, 28 rows for a
# sum of 28.2 routed with no violation, and the global route's overflow was
# that of 29 rows within 1%.
set mid [expr {2 * $halo_y + $register_rows * $row + $link_width}]
set mid [expr {int(round($mid / double($row))) * $row}]
set limit [expr {round($::env(CHANNEL_LIMIT) * $dbu)}]
if {$mid > $limit || $side > $limit} {
  error "channels of [plan_microns $mid] and [plan_microns $side] um, over the limit of $::env(CHANNEL_LIMIT)"
}
puts [format "die plan: middle channel %.2f um (%d channel registers, %.1f um2, in %d rows; %d neighbour wires each side on %s in %.2f um; halos %.2f um)" \
  [plan_microns $mid] $registers [expr {$register_area / $dbu / $dbu}] $register_rows $links $link_layers \
  [plan_microns $link_width] [plan_microns [expr {2 * $halo_y}]]]
puts [format "die plan: side channels %.2f um" [plan_microns $side]]

# The rows of partitions set the core's height; the die is twice as wide as
# tall.
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
if {$margin % $row != 0 || $height % $row != 0 || $margin % $column != 0} {
  error "core margin and partition height must fall on the row grid"
}
set die_height [expr {2 * $height + $mid + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set strip [expr {$die_width * 3 / 4 - 4 * $width - 3 * $side - $halo_x - $margin}]
if {$strip <= 0} {
  error "no room for the west strip"
}

set ::env(DIE_AREA) [list 0 0 [plan_microns $die_width] [plan_microns $die_height]]
set ::env(CORE_AREA) [list [plan_microns $margin] [plan_microns $margin] \
  [plan_microns [expr {$die_width - $margin}]] [plan_microns [expr {$die_height - $margin}]]]
plan_store [dict create mid $mid side $side halo_x $halo_x halo_y $halo_y]

puts [format "die plan: partition %.3f x %.3f um, die %.3f x %.3f um, west strip %.2f um wide, keep-out %.3f x %.3f um" \
  [plan_microns $width] [plan_microns $height] [plan_microns $die_width] [plan_microns $die_height] \
  [plan_microns $strip] [plan_microns [expr {$die_width / 4}]] [plan_microns [expr {$die_height / 3}]]]
