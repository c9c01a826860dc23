source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, an average over all layers.
# The tree is routed on the upper layers of the level, so it is estimated on them.
set tech [ord::get_db_tech]
set clock_layers {}
lassign $::env(CLOCK_WIRE_LAYERS) lowest highest
set first [[$tech findLayer $lowest] getRoutingLevel]
set last [[$tech findLayer $highest] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last} {
    lappend clock_layers [$layer getName]
  }
}
set_wire_rc -clock -layers $clock_layers
