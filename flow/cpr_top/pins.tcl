source $::env(FLOW_SCRIPTS)/pin_plan.tcl
source $::env(TOP_SCRIPTS)/die_plan.tcl
check_pin_plan {PINS_WEST PINS_EAST PINS_SOUTH_FABRIC PINS_SOUTH_CORE}

set plan [plan_geometry]
lassign [dict get $plan core] core_x1 core_y1 core_x2 core_y2
set margin [expr {round($::env(CORE_MARGIN) * [plan_dbu])}]
lassign [dict get $plan strip] strip_x1 strip_y1 strip_x2 strip_y2
lassign [dict get $plan keepout] keepout_x1 keepout_y1

place_pin_groups west [pin_groups west PINS_WEST] [plan_microns $core_y1] [plan_microns [expr {$core_y2 - $core_y1}]]
place_pin_groups east [pin_groups east PINS_EAST] [plan_microns $core_y1] \
  [plan_microns [expr {$keepout_y1 - $margin - $core_y1}]]

# Pins on the south edge stand only under the west strip, where no partition
# blocks the layers below the top's own. The AHB-Lite and fabric pins take its
# west half, beside the AHB slave and the configuration handshake in the
# strip; the core's scan inputs end the east half, nearest the first
# partition of the chains.
set half [expr {($strip_x2 - $strip_x1) / 2}]
place_pin_groups south [pin_groups south PINS_SOUTH_FABRIC] [plan_microns $strip_x1] [plan_microns $half]
place_pin_groups south [pin_groups south PINS_SOUTH_CORE] [plan_microns [expr {$strip_x1 + $half}]] \
  [plan_microns [expr {$strip_x2 - $strip_x1 - $half}]]
